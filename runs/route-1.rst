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

On the database after the tree of route 1b, with parasitics estimated from placement, ``scripts/clock_report.tcl``
at ss gave:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks (SRAM pins)
     - Mean (ns)
     - Min (ns)
     - Max (ns)
     - Skew (ns)
   * - clk_net
     - 11,520 (10)
     - 4.393
     - 2.370
     - 4.637
     - 2.267
   * - clk_vid
     - 374 (0)
     - 4.863
     - 0.277
     - 4.976
     - 4.699
   * - clk_vid2
     - 472 (0)
     - 4.956
     - 4.853
     - 5.097
     - 0.244
   * - clk_vid4
     - 581 (10)
     - 4.917
     - 3.777
     - 5.096
     - 1.318

The west port registers lie within 0.280 ns of the clk_net mean (limit 0.3) and the worst skew at the 1,650 video
crossing flop pairs is 0.242 ns (limit 0.6), both passes. The SRAM clock pins, which the tree builder clocks
early on their own subtree, set the skew of clk_net and clk_vid4, and one clk_vid sink at 0.277 ns sets that of
clk_vid. Neither was looked into further in this run. Timing on the same database, one corner a session with
estimated parasitics: setup WNS +0.739 ns at ss in ``func`` (``u_slice_write.head[328]``), hold +0.303 ns at ss
and +0.050 ns at ff in ``func``, and hold -0.349 ns at ss and -0.138 ns at ff in ``shift``
(``u_reference.media_time[31]`` enable and ``u_config_crossing.u_request_sync.stage1``). The scan-shift
simulation passed on all eight chains and the four-state reset simulation on all three output groups, both on
a netlist written from that database.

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

Global routing now gets the full capacity of met2 to met4, and the clock nets' double-spaced rules are dropped
before it (31 nets). Global routing itself drops them one net per 30 rounds once it is congested, which in route
1c had started a third set of 30 rounds. Without the rules, route 1d reached these figures:

.. list-table::
   :header-rows: 1

   * - Rounds
     - 5
     - 10
     - 15
     - 20
     - 25
     - final, after layer assignment
   * - Overflow
     - 8,475
     - 1,392
     - 156
     - 49
     - 19
     - 271 (met2 4, met3 242, met4 25)

The overflow that layer assignment leaves stopped every later step. The flow's global routing step reroutes
incrementally after repair and after power recovery without ``-allow_congestion``, and failed there twice
(``GRT-0116``), once after 38 minutes of ``repair_design`` on global-route parasitics that found 1,165 slew and
112 capacitance violations. ``flow/global_route.tcl`` now routes once, with ``-allow_congestion``, and repairs
antennas (five rounds, 269 violations down to 11 nets, 2,700 diodes). The flow's detailed routing step then
refused the result (no global routes read back from the database), and ``flow/detail_route.tcl``, which reads the
guides directly, stopped at once::

    [ERROR DRT-0352] Input route guides are congested.

So detailed routing starts only without overflow, as the tool itself enforces. Two global routes with 60 rounds
were then run side by side. With met1 at 0.2 (route 1e) the overflow fell to 15 after 30 rounds and to none in
the final report, and antenna repair left 6 nets over the ratio with its 30% margin. With met1 at 0.5 it stood
at 930 after 20 rounds and was stopped. Route 1e ran at 6 threads in a scratch folder with the committed
settings and was copied into the flow's folder, so a rebuild at the flow's 8 threads can differ in detail.
Detailed routing of route 1e was started from it with ``flow/detail_route.tcl`` at 8 threads. Its first pass
took 24 minutes and left 118,917 violations, most of them shorts on met1 to met3::

    [INFO DRT-0199]   Number of violations = 118917.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   met4
    Metal Spacing        0      0  11091      0   5821      0   4968     17
    Short                0     11  51664    113  19222      8  15343    916

The run was still in its second pass when this record was written. Its outcome, the GDS and the sign-off run
are not part of this record. A first pass with that many shorts on the lower layers points at local crowding
as much as at the crossings, which the cell densities of 60% and more in the strips agree with.

In ``runs/runs.csv`` the overflow of the route rows is global routing's count of overflowing resources, where the
placement rows give the placer's density overflow. WNS and hold there are the estimates above.

.. image:: route-1.png

The picture is the database after the tree. Cells crowd the west region, the west half of the write strip and
the middle of the read strip, while the east half of both strips, the top and bottom strips and the east region
stay nearly empty.

The causes to remove in the next floorplan are the write side's registers in the read strip and the north row's
read data crossing the middle row. A fourth strip for the north row's reads, or the play-out split between the
top and read strips, would take that bus off the middle row.
