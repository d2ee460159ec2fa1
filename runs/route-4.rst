Route 4: the merged RTL on the revised floorplan, from a clean build
=====================================================================

Route 4 is the first run of the whole flow on the RTL changed after freeze, the revised floorplan, the own clock
trees, the repair after global routing and the ECO stage together. It started from an empty build folder with
``make global-route`` at commit 3786b1d, at eight threads (``NUM_CORES = 8``), and continued from the clock tree
stage at commit 3687ade after the fix below. Every stage was built by make, and no stage hash was renewed by hand.

Synthesis to placement
----------------------

Synthesis gave 41,933 cells with the ten SRAMs, as in the synthesis 2 record. The floorplan's ``repair_timing``
now ends at once (``flow/pre_floorplan.tcl``), and the floorplan stage took 44 s instead of being stopped after
five minutes. Placement buffered the ports and the high-fanout nets and repaired 3,349 slew and 391 capacitance
misses, which left 52,210 cells. ``make timing`` on the placed database, ideal clocks and placement parasitics at
ss::

    group             period  setup_wns   setup_tns endpoints   hold_wns    goal below_goal
    clk_net           12.800      0.209       0.000         0      0.296   0.640         10
    clk_vid           13.468      2.694       0.000         0      0.591   0.673          0
    clk_vid2          26.936      2.290       0.000         0      0.775   1.347          0
    clk_vid4          53.872      3.658       0.000         0      0.733   2.694          0

Every clock is positive, and ten clk_net endpoints lie under the goal of 5% of the period. They are two cones of
25 to 28 cells, ``u_slice_write.partial`` into ``u_slice_write.pair`` (0.209 ns) and
``u_config.u_reply_queue.send_slot`` into ``st_data`` (0.425 ns). The pipe branch placed the same netlist at
+0.803 ns on the three-row floorplan, where the slice write side sat next to its banks.

Clock trees
-----------

The first attempt of the tree stage was stopped after 75 minutes in ``flow/clock_padding_plan.tcl``. The flow's
SDC had gained a false path through the 13,000 scan data pins under the functional clocks (commit 3786b1d), and
the timer writes the whole exception into the tag of every path that starts on those clocks. The latency procs
read each register's tags, which took 0.1 s a register, so each pass over the registers took about 20 minutes.
The plan now removes that exception in its own session (``unset_path_exceptions``), and 200 registers take
65 ms instead of 20 s. The whole stage then took 8 min 11 s::

    clock_padding: clk_net  skew at ss 1.856 ns before balancing, 0.442 after, 59 cells
    clock_padding: clk_vid  skew at ss 0.380 ns before balancing, 0.380 after, 0 cells
    clock_padding: clk_vid2 skew at ss 0.204 ns before balancing, 0.204 after, 0 cells
    clock_padding: clk_vid4 skew at ss 0.420 ns before balancing, 0.420 after, 0 cells
    clock_padding: clk_net  mean at ss 3.405 ns before, 3.541 after, target 3.500, padding clkbuf_2
    clock_padding: clk_vid  mean at ss 2.123 ns before, 3.883 after, target 3.800, padding clkdlybuf4s50_2 clkdlybuf4s25_2 clkbuf_2 clkbuf_2 clkbuf_2
    clock_padding: clk_vid2 mean at ss 3.087 ns before, 3.827 after, target 3.800, padding clkdlybuf4s25_2 clkbuf_2 clkbuf_2
    clock_padding: clk_vid4 mean at ss 3.723 ns before, 3.855 after, target 3.800, padding clkbuf_2

The repair after the tree fixed three setup endpoints and inserted 194 hold buffers for 216 hold endpoints.

Global routing
--------------

Global routing at the platform's layer adjustment of 0.2 on met1 to met4 ended without overflow after 17 of its
60 extra rounds, in 2 min 37 s after 3 min of pin access::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1           1032084        284109           27.53%             0 /  0 /  0
    met2            925956        252762           27.30%             0 /  0 /  0
    met3            700890        181444           25.89%             0 /  0 /  0
    met4            436794         52196           11.95%             0 /  0 /  0
    Total          3095724        770511           24.89%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6666959 um

The repair on the global routes' parasitics (``flow/post_global_route.tcl``, both corners loaded) then gave:

.. list-table::
   :header-rows: 1

   * - Global-route parasitics
     - Before repair
     - After repair
   * - Slew misses, ss and ff
     - 2,680 and 25
     - 13 and 2
   * - Capacitance misses, ss and ff
     - 87 and 87
     - 15 and 15
   * - Worst setup slack (ns), TNS (ns)
     - -1.327, -31.906
     - -0.102, -0.113
   * - Worst hold slack (ns)
     - -0.043
     - 0.051

``repair_design`` resized 1,738 cells and inserted 895 buffers, and ``repair_timing`` left one endpoint under
zero, ``u_slice_write.pair[6]`` at -0.085 ns, on the cone that placement had left closest to zero. Neither
incremental route reported congestion. The antenna repair left three nets over the ratio with its 30% margin, and
the stage ended with 59,671 cells. It took 25 minutes.

Of the slew misses at ss, two are the scan clock port and the input of the tree's root buffer, at 3.70 ns. The
tree builder placed that buffer among the four scan clock muxes, and the port drives the 2.6 mm of wire to it
alone. The ECO stage now puts three clock buffers on that wire (``flow/eco.tcl``). The others are clock tree
inputs at 0.77 to 1.00 ns and two data pins at 0.85 ns. The capacitance misses are the scan clock port and SRAM
``dout1`` pins, up to 0.13 pF against 0.03 pF on ``u_bank6.u_sram/dout1[13]``, whose buffer sits at the macro
edge with seven antenna diodes on the net.

.. image:: route-4.png

(The placement picture of the routed database, drawn by ``scripts/layout_picture.py``, which shows cells and
macros and no wires.)

The congestion map is drawn by ``scripts/layout_picture.py --guides`` from the route guides, as the usage of each
routing cell against its derated tracks. 1,873 of 72,302 used cells lie above their derated tracks, with 1.09 the
fullest, where the guides of the clk_net logic's west half meet their pins. The guides overstate use at pins, and
the router's own count has no overflow.

.. image:: route-4-congestion.png

Clock report on the global routes
---------------------------------

``scripts/clock_report.tcl`` was run on the global-route database at ss, tt and ff, one corner a session, with
the wires estimated from the global routes (no SPEF), as an early look before detailed routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ss
     - tt
     - ff
   * - clk_net mean, skew (ns)
     - 3.5 within 5%, 0.6
     - 3.585, 0.599
     - 0.355 skew
     - 0.334 skew
   * - clk_vid mean, skew (ns)
     - 3.8 within 5%, 0.6
     - **4.033**, 0.491
     - 0.225 skew
     - 0.131 skew
   * - clk_vid2 mean, skew (ns)
     - 3.8 within 5%, 0.6
     - 3.912, 0.292
     - 0.120 skew
     - 0.053 skew
   * - clk_vid4 mean, skew (ns)
     - 3.8 within 5%, 0.6
     - 3.890, 0.422
     - 0.285 skew
     - 0.233 skew
   * - West port registers from the clk_net mean (ns)
     - 0.3
     - 0.165
     - 0.093
     - 0.069
   * - Video crossing skew over 1,659 flop pairs (ns)
     - 0.6
     - 0.493
     - 0.276
     - 0.180

Every figure but the clk_vid mean at ss meets its target. The padding plan put clk_vid at 3.883 ns on placement
parasitics, because its last ``clkbuf_2`` overshot the target by 0.083 ns, and the global routes add about
0.15 ns. The ECO stage now takes clk_vid padding cells off while the mean at ss lies more than 3% over 3.8 ns. On
the global routes, with both corners loaded, that takes off one ``clkbuf_2`` and moves the mean from 4.013 to
3.836 ns in the flow's view. The plan's stopping rule itself is left for a later run, since a change of the tree
stage's inputs rebuilds every stage after it.

Detailed routing
----------------

Detailed routing started on that global route and reached zero violations in its 18th round (round 17), about an hour after
it started, at eight threads. The violations per round were::

    64821 39938 36462 7288 1621 840 595 489 414 326 224 92 49 15 15 15 1 1 0

Round 0 counted 34,673 shorts and 9,414 spacing violations on met1. From round 10 on the rest sat in a few
clusters of ``a222oi_1`` cells and buffers of the clk_net logic's west half, around x = 810 um, y = 890 um, where
the congestion map is darkest. The last 15 took three rounds at the stubborn-tile settings to clear.

On the clean route the antenna loop of ``flow/detail_route.tcl`` ran all five of its rounds, each with a detailed
route of what the diodes moved:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets over the ratio
     - Diodes inserted
     - Router violations at its first round, at its end
   * - 1
     - 173
     - 337
     - 11,818, 0
   * - 2
     - 22
     - 73
     - 1,916, 0
   * - 3
     - 8
     - 33
     - 353, 0
   * - 4
     - 4
     - 16
     - 382, 0
   * - 5
     - 3
     - 13
     - 233, 0

Two nets were still over the ratio after the fifth round (``ANT-0002 Found 2 net violations``), and the route
ended with zero router violations, 5.465 m of wire (met1 2.024 m, met2 1.842 m, met3 1.249 m, met4 0.349 m) and
549,344 vias. The stage took 1 h 47 min.

ECO
---

``make final`` then ran the ECO stage (``flow/eco.tcl``) on the routed database. Its extraction with the kit's
rules, read into both corners, with the flow's SDC read again on it, gave::

    eco.tcl: before, slow: 220 max_slew misses
    eco.tcl: before, slow: 5 max_capacitance misses
    eco.tcl: before, slow: 4 max_fanout misses
    eco.tcl: before, slow: worst max slack -0.522 ns at u_config.u_reply_queue.st_data[23]$_DFFE_PN0P_/D
    eco.tcl: before, fast: worst min slack -0.006 ns at u_position_crossing.u_sync.stage1[3]$_DFF_PN0_/D
    eco.tcl: before: 10 setup and 1 hold endpoints below zero

The setup TNS was -3.406 ns. The worst slew misses are the scan clock port net at 3.10 ns, then SRAM ``addr1``
pins of bank 5 at up to 1.05 ns and play-out link nets. The capacitance misses are the scan clock port and four
SRAM ``dout1`` pins (up to 0.11 pF against 0.03 pF), and the fanout misses are ``dout1`` nets that carry antenna
diodes besides their buffer. The ECO then put the three buffers on the scan clock wire, left the clk_vid padding
alone (mean 3.699 ns at ss in its view, under the 3% bar), and repaired:

- ``repair_design``: 118 slew, 9 capacitance and 4 fanout violations found, 52 cells resized and 43 buffers in
  91 nets,
- ``repair_timing``: 11 setup endpoints, worst slack +0.007 ns after 28 resizes and 3 pin swaps, and 27 hold
  buffers for 28 hold endpoints, worst +0.051 ns, in the resizer's view with no parasitics on the new nets,
- 117,186 cells before and 117,259 after, 60,081 locked during legalization, 365 nets with their wires taken off.

Detailed routing of the ECO did not run to its end, in two attempts.

The first attempt stopped in round 0 on 137 errors of the kind::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3407.91, 700.23) end=(3419.87, 700.57), layer met1 on net net1100

``net1100`` is a reset net of the link muxes. None of its cells had changed or moved, its wire had not been taken
off, and a decoder of its wire found no diagonal segment before or after the incremental global route. A session
that read the route stage's database, ran ``extract_parasitics`` and then ``detailed_route`` stopped with the same
139 errors, without any edit, while the route stage itself had read the same wires five times for the antenna
rounds. Extraction reorders the database's wires, and the router then reads some of them as diagonal. The ECO now
extracts in a session of its own on a copy of the database (``flow/eco_extract.tcl``), which took 34 s.

The second attempt gave the same figures up to the router, reached round 0 without DRT-1010, and stopped on::

    [ERROR DRT-1231] Pin u_slice_write.current_timestamp\[25\]$_DFFE_PN0P_/RESET_B does not have access point

A session that repeated the ECO up to the incremental global route found the flop unchanged, in its place, with
no new, resized or moved cell within 3 um of it, and its reset net ``net1603`` untouched and still wired. So the
ECO's edits did not move this pin or cover it. A second session read the route stage's database, ran the ECO's
layer settings, the first global route and an empty incremental round, and then ``detailed_route``, with no
edit at all, and stopped on the same DRT-1231 at the same pin. The error therefore comes from routing the
routed database again in a new session, not from the ECO's edits. Whether the global routes play a part was not
tested. With ``-no_pin_access``, so that the router takes the access points stored in the database, the same
session stopped on the same pin. The route stage's session routed that net, so the access point it used was not
kept. Routing the ECO's changes in the session that made the wires, at the end of the route stage, avoids a
second session and is the next thing to try. The route stage's own antenna rounds, in the session that made the wires, computed pin
access five times without it. The ECO stage has not yet produced a routed database. ``make final`` therefore stopped, and no GDS or
final netlist exists for route 4.

Not run
-------

- The ECO's detailed route, antenna rounds and extraction after the repair, the final stage and its GDS.
- The sign-off command on any database of route 4. The misses that sign-off listed on route 2 stay in the pending
  list with their route 2 figures.
- ``scripts/video_pairs.tcl``, the scan shift and reset X simulations and the floorplan check on the final
  database. The clock report ran on the global routes only.
- Gate-level simulation of the final netlist. The sign-off's gatesim passed every run on the synthesized netlist of
  this run (11 of 11) and could not judge the final netlist, which does not exist.

