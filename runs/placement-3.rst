Placement 3: the tracker at 8 entries and the final clearing pointer
====================================================================

The RTL with ``TRACKER_ENTRIES`` at 8 (runs/synthesis-1.rst), the window-order clearing pointer and its pass-over
of rows past their upper edge was taken through ``make place`` with the settings of placement 2, and timed with
``make timing`` at ss with ideal clocks and estimated parasitics.

.. image:: placement-3.png

Synthesis gave 50,834 cells (SRAMs included). After placement the block has 59,543 standard cells and macros, with
5,700 buffers from ``repair_design`` and the tap cells, and 753,000 um2 of standard-cell area. Global placement
ended at an overflow of 0.099.

.. list-table::
   :header-rows: 1

   * - Group
     - Placement 2 setup WNS (ns)
     - Placement 3 setup WNS (ns)
     - Placement 3 hold WNS at ss (ns)
   * - clk_net
     - 1.924
     - 1.031
     - 0.286
   * - clk_vid
     - 5.754
     - 5.546
     - 0.597
   * - clk_vid2
     - 7.526
     - 7.533
     - 0.737
   * - clk_vid4
     - 4.472
     - 5.688
     - 0.728
   * - recovery
     - 8.371
     - 7.716
     - 0.314
   * - crossings
     - 9.321
     - 9.355
     -

No endpoint fails. clk_net lost 0.9 ns to the clearing pointer's upper-edge compare, which now leads the worst
path into the port 0 data register::

    1.031     26  u_slice_write.pair[7]$_DFF_PN0_/Q -> u_slice_write.write_data[262]$_SDFFCE_PN0P_/DE

That path is the first to watch once the clock tree and extraction are in. Clock trees, routing and hold at the
fast corner were not run.
