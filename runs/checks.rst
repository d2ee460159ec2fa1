Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input, and failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_floorplan.py``
     - a copy of the floorplan with ``u_bank4.u_sram`` turned to R90
     - exit 1, "19 passed, 6 failed" (orientation, rows, columns, rows inside the keep-out)
   * - ``scripts/check_floorplan.py``
     - placement 1, with the port registers far inland
     - 185 port registers reported over 50 um from their pins
   * - ``model/murphi/run.sh``
     - ``rumur`` taken off the PATH, a 3-second time limit, an unknown check name, and a model copy in which a
       rule that must fail behaves otherwise
     - "0 passed, 23 failed", "time-out after 3 s", "no such check", and FAIL on the wrong assertion
   * - SRAM model collision assertion
     - a same-address port 0 write and port 1 read in a throw-away bench, and the RTL before the clearing
       pass-over in run ``late_start``
     - ``$error`` in both
   * - bench run ``window_edges``
     - the test packets moved by one step (9 clk_net cycles) either way
     - 297 and 281 errors
   * - bench directed cases for the mutants
     - a hand-made copy of each surviving mutant
     - every copy failed its new case
   * - case generator
     - a model with the guard set to 5 steps
     - refuses to write ``window_edges``
