Placement 1: first full-size placement
======================================

The RTL of the working tree (``TRACKER_ENTRIES`` 16) was taken through synthesis, floorplan and placement
with ``make place`` on 8 threads, and timed with ``make timing`` (``scripts/report_timing.tcl``): the
functional mode's constraints with their derates and uncertainties, the slow corner alone, parasitics
estimated from placement and ideal clocks. Hold is reported at the same corner and means little before the
clock tree is built.

.. image:: placement-1.png

Stalled global placement
------------------------

The first attempt did not finish. Global placement reached its timing-driven repair and stayed there for
40 minutes with no repaired net, so it was stopped::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     49191

A stack taken from the running process was deep in ``sta::ReduceToPiElmore::reduceElmoreDfs``. The scan
replacement at the floorplan connects ``scan_en`` to all 12,916 scan flops (12,962 pins with the RTL's own
loads), and the placer's buffer removal had merged the synthesized fanout buffers of the synchronized
resets. The resizer estimates such a net again whenever it resizes one of its loads, so its work grew with
the square of the fanout.

We now buffer the ports and split the high-fanout nets into trees at the end of the floorplan stage
(``repair_design -pre_placement`` in ``flow/post_floorplan.tcl``), and the placer keeps them
(``GPL_TIMING_DRIVEN = 0``, ``DONT_BUFFER_PORTS = 1``). The largest remaining nets are the clock roots.

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - global placement (3_3)
     - stopped after 40 min in repair
     - 2 min 41 s, final overflow 0.099
   * - repair_design (3_4)
     - not reached
     - 8 min 26 s, 5,133 buffers in 3,702 nets
   * - detailed placement (3_5)
     - not reached
     - 53 s, no violation

Timing after placement
----------------------

Every clock meets setup at the slow corner with margin, well inside the goal of 5% of each period:

.. list-table::
   :header-rows: 1

   * - Group
     - Period (ns)
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - clk_net
     - 12.800
     - 1.936
     - 0
     - 0.285
   * - clk_vid
     - 13.468
     - 4.003
     - 0
     - 0.735
   * - clk_vid2
     - 26.936
     - 7.550
     - 0
     - 0.781
   * - clk_vid4
     - 53.872
     - 4.500
     - 0
     - 0.728
   * - asynchronous (recovery)
     -
     - 8.398
     - 0
     - 0.302
   * - path delay (crossings)
     -
     - 9.308
     - 0
     -

The worst paths, for the RTL:

* clk_net: ``u_realigner.beat[9]`` to ``u_realigner.beat[126]``, 24 cells with buffers, and
  ``u_slice_write.pair[11]`` to the enables of ``u_slice_write.head[*]``, 23 cells. These are the deepest
  paths at this clock and the first to watch once the tree and wires are real.
* clk_vid: ``ref_frame_sync`` to ``u_reference.sync_captured``, 8 cells after the 5.4 ns input budget.
* clk_vid2: ``u_clocking.first_half`` to ``u_framer*.pair[*]``, 9 to 10 cells.
* clk_vid4: ``u_reference.sync_held`` (clk_vid) to ``u_playout.position[16]``, 20 cells, launched on
  clk_vid three cycles before the clk_vid4 edge, so it has one clk_vid period.

Port registers far from their pins
----------------------------------

The plan puts the capture and ``rx_ready`` flops and the SDI output registers within 50 um of their pins.
Nothing in the flow holds them there yet, and the placer put them far inland:

.. list-table::
   :header-rows: 1

   * - Port
     - Register
     - Distance to the pin (um)
   * - ``rx_data[5]``
     - ``u_ingress.beat_data[5]``
     - 363
   * - ``rx_ready``
     - ``u_ingress.rx_ready``
     - 517
   * - ``st_data[0]``
     - ``u_config.u_reply_queue.st_data[0]``
     - 652
   * - ``sdi0_word[3]``
     - ``u_link_mux0.sdi_word[3]``
     - 1,590
   * - ``ref_media_time[3]``
     - ``u_reference.media_time[3]``
     - 2,510

The port budgets still close with ideal clocks, but the tree cannot meet the port skew targets from there.
Placement 2 moves these registers to their pins.

Not checked
-----------

* No clock tree, routing, DRC, antenna or extraction. Hold at the fast corner was not looked at.
* The SRAMs' address pins see slews up to 0.72 ns, inside the SDC's 0.75 ns but far beyond the 0.04 ns
  that the macro's Liberty was characterized for, so SRAM timing here is an extrapolation of a
  typical-only view and an estimate.
* The scan chains are not stitched, so ``scan_in`` is unread and ``scan_out`` constant. The structure check
  lists both.
* ``signoff run --early`` on the global placement gave SIGNOFF PARTIAL with lock, constrained, exceptions,
  sdc and taps passing. ``scripts/check_floorplan.py`` passed its 29 checks on the placed database. The
  distance of the port registers was added to it afterwards, and on this database it fails 185 of the 217
  ``rx_*`` and ``sdi*`` registers.
