Route 1: scan, clock trees and the first global routes
=======================================================

The design with eight stitched scan chains was taken from global placement through clock tree synthesis to
global routing three times. The first two attempts did not converge in global routing and were stopped. Each
change below was judged at clock tree synthesis or global routing before the next run.

Clock trees
-----------

The first tree, built by the stock step on the placed database of placement 3, had these mean insertion delays
at ss, read with one corner loaded:

.. list-table::
   :header-rows: 1

   * - Clock
     - Stock tree (ns)
     - Roots at the pins (ns)
     - Padded (ns)
     - Target (ns)
   * - clk_net
     - 6.550
     - 6.391
     - 4.326
     - 3.5
   * - clk_vid
     - 5.066
     - 3.888
     - 4.579
     - 3.8
   * - clk_vid2
     - 8.138
     - 5.278
     - 4.591
     - 3.8
   * - clk_vid4
     - 10.524
     - 7.066
     - 4.645
     - 3.8

Three causes stood out in the paths. The tree builder moves a clock mux to the middle of its sinks, so the
clk_net port drove 1.5 mm of wire from a ``buf_2`` (1.875 ns at ss) and the mux another 1.4 ns. On the net from
the clk_vid port buffer it built one subtree for the video mux and one for the two divider flops, and balanced them
with 13 ``delaybuf_*_clk_vid`` cells ahead of the divider, which put clk_vid4 2 ns behind clk_vid at ff. Third, the
flow's session holds the slow and the fast corner, and there the divided clocks' mean at ss read 1.4 ns lower than
in a session at ss alone.

The muxes, the clk_vid port buffer and the divider with its input logic are now put at their pins after global
placement and held FIRM through the tree step, the tree builder works only on the mux outputs and ``scan_clk``,
and a ``clkbuf_16`` at each mux drives the wire to its tree. The padding is worked out at ss alone by
``flow/clock_padding_plan.tcl`` and repeated in the flow's session. clk_vid4 could not be brought below
4.65 ns, so it sets the target of all three video clocks. Neither insertion target is met.

In shift mode ``scan_clk`` reached the clk_vid2 and clk_vid4 muxes 1.3 ns earlier, relative to the functional
clock, than the clk_net mux, because it misses the divider. Delay cells ahead of each mux's scan input now bring
those lags within 0.1 ns of each other (3.779 to 3.812 ns in route 1c).

Hold repair
-----------

After the tree the flow repaired hold at 3,047 to 3,189 endpoints and inserted 3,652 to 4,217 buffers, most of
them in the read strip, where the cell density rose to 80 to 90%. Sessions at ff alone, with or without the slow
corner, found 315 to 522 endpoints within the 0.05 ns margin on the same database. The cause of the difference was
not found. A false path for hold between different video clocks in the flow's SDC, and the scan clock balance,
did not change the flow's count. It is open.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Placement density
     - Adjustment met1, met2, met3, met4
     - Overflow after 5, 10, 15, 20, 25 rounds
   * - route 1a
     - 0.50
     - 0.45, 0.35, 0.10, 0.10
     - 73,561, 29,397, 52,673, stopped
   * - route 1b
     - 0.40
     - 0.35, 0.20, 0.10, 0.10
     - 41,765, 25,229, 8,366, 6,070, 5,760
   * - trial on 1b
     - 0.40
     - 0.20, 0.05, 0.05, 0.05
     - 18,372, 18,568, 3,796, 1,902, 1,611
   * - trial on 1b
     - 0.40
     - 0.20, 0.00, 0.00, 0.00
     - 9,352, 3,889, 2,119, 729

In route 1a the congestion lay in the write and read strips, where placement at a density of 0.5 and the hold
buffers packed the cells to 70 to 90%. At 0.4 the strips stayed under 60%, and the overflow left after 25 rounds
was vertical, over the middle macro row (x 1,000 to 2,600 um, y 850 to 1,270 um), where only met4 crosses a macro.
The nets there are the north row's read data and read address on their way to the play-out in the read strip,
which the floorplan of three rows implies, and ``u_slice_write`` slot and head registers that the placer put in the
read strip, whose enables come from the write strip::

    net4467   wire4468 (1413, 840)  ->  _50111_ (1420, 1297)
    _32108_   _69190_ (1939, 1281)  ->  _69191_ (1810, 753)
    net8493   wire8494 (1996, 1281) ->  u_slice_write.slot[2][393] SCD (1992, 827)

Global routing now gets the full capacity of met2 to met4, and any overflow left after 30 rounds is handed to
detailed routing (``-allow_congestion``), which departs from the rule of routing only without overflow. Keeping
the write side's registers out of the read strip, and a fourth strip for the north row's reads, are the causes
to remove in the next floorplan.
