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
   * - ``scripts/check_floorplan.py`` (revised floorplan)
     - a copy of the route 3 placement with ``u_bank0`` moved into the central region in MX, level with the
       middle pair
     - exit 1, "39 passed, 8 failed" (rows of 3, 3 and 4, pair 0/5 not side by side)
   * - bench reserved-code assertion
     - run ``genlock`` with the stream stopped at line 41
     - "link 1 line 42 sample 0 is fffff, a reserved code in active video"
   * - bench segment word count
     - a case file that claims five more words than it lists
     - "segment 0 word 19826 has no expected word"
   * - scan-shift SRAM select check
     - the route 2 netlist, whose chip selects follow the shifted state
     - ``csb0`` low at 398 and unknown at 1,384 of 2,175 ``scan_clk`` edges, fail
   * - bench directed cases for the counter and clearing rules
     - the RTL with each rule undone in a scratch copy
     - ``sequence`` and ``net_reset`` fail without the skip count, ``genlock`` reads 512 lost rows without the
       re-lock rule, ``late_start`` gives 256 errors without the catch-up black
   * - ``scripts/video_pairs.tcl``
     - a copy of the functional SDC with a false path from clk_vid2 to clk_vid4
     - "no timed setup/hold path", exit 1
   * - ``scripts/crossing_report.tcl``
     - a copy of the route 2 netlist with the first stage of ``u_frame_crossing.u_request_sync`` bypassed
     - 76 crossings without a scheme, exit 1, no report written
   * - ``scripts/pin_orders.tcl``
     - a copy of the floorplan with ``sdi0_word[0]`` moved to the north edge
     - "FAIL sdi0_word[0] is on the north edge, planned east", exit 1
   * - ``scripts/check_views.tcl``
     - a view folder whose functional SDC names ``carry_data[200]``
     - STA-0363 and STA-0130, exit 2
   * - bench directed cases for the survivors of the second draw
     - scratch copies with mutant 102 (realigner cursor) and mutant 105 (``position_step[16]``) applied by hand,
       and one with the configuration request synchronizer cut to one flop
     - ``parser_errors`` 7 errors, ``late_start`` 59 errors (STATUS 0x03 where 0x07 is expected),
       ``video_phase`` 11 errors. Each copy passes the case as it was before.
   * - bench run ``late_start``, ``COUNT_ROW_LOST`` against the range of outcomes that the model gives
     - a scratch copy of the RTL in which the clearing pointer keeps its upper edge at step 274 where it
       should wrap to step 0 at row 4 of a line pair, so that rows 4 to 239 reach their upper edge 274 steps
       late and the pointer clears slots that it must pass over
     - "reply 5 word 14 is 00000595, expected 00000477 to 0000049e", one error; the RTL as it stands reads
       0x489 and passes
   * - case generator, P past 2^16 in ``late_start``
     - the first sync 620 steps earlier
     - refuses to write ``late_start``, "P from 64641 to 64659 at the frame base and from 65181 to 65198 at the
       release does not pass 2^16"
