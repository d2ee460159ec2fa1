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
session stopped on the same pin.

Routing the ECO
---------------

The recipe that worked takes the failing net's wires off and routes the database again in a new session. A test
that caught the error in the same session, took the wires of ``net1603`` off and called ``detailed_route`` again
got past the pin but counted 14,800 violations at half of round 0 and 43,623 at 80%, so the router cannot go on
in the session where it stopped. The ECO is therefore split in two:

- ``flow/eco.tcl`` extracts, repairs and legalizes, takes the wires off every changed net, and writes
  ``5_4_eco.odb``.
- ``flow/eco_route.tcl`` reads it in a session of its own, takes off the wires of the nets listed in
  ``5_5_eco_route_nets.txt`` as well, and routes. On DRT-1231 it appends the pin's net to that list and stops,
  and make starts it again, up to seven times. The list belongs to the routed database and is cleared only when
  the route stage runs again.

The first route stopped on ``net1603`` and the second, 50% into round 0, on ``net1561`` (RESET_B of
``u_config.g_counter[10].g_lost.u_counter.value[13]``). Both are reset nets driven by ``buf_12`` gain buffers.
The third attempt routed to zero violations in seven rounds. Every later ECO run read the list and routed at
its first attempt.

ECO runs
--------

Four ECO runs followed, each from the route stage's database. Each fixed the cause that the one before showed.

- ECO a routed, but its repair had no parasitics on the nets that it changed, since the resizer estimates a
  changed net only from a source that ``estimate_parasitics`` has set, and reads it as bare wire otherwise. Its
  own view had shown +0.007 ns. After the route it read -1.190 ns and 565 slew misses at ss, among them
  ``wire11552``, which it had added to drive the chip selects of banks 0 and 5 at 5.24 ns. The repair session now
  sets the placement estimate before it reads the extraction.
- ECO b repaired on that estimate. Its own view after the route read -0.486 ns and 55 slew misses, but it used
  the platform's extraction rules for both corners, and the sign-off run on its database (below) counted 237
  pins over the slew limit at ss, 4 SRAM ``dout1`` pins over their capacitance limit and 7 antenna nets.
- ECO c extracts each corner with the kit's rules for its RC corner, the maximum at ss and the minimum at ff,
  with the kit's cut resistances, as the sign-off does (``flow/eco_extract.tcl``). It buffers each SRAM
  ``dout1`` pin over its capacitance limit at the pin, because those nets took a detour round the pin row
  (``u_bank6.read_data[8]`` carried 0.105 pF, a third of it coupling, to loads 27 um away). After three diode
  rounds it buffers each SRAM input whose antenna ratio the diodes cannot bring down, at the pin, and routes
  again. The seven such nets were long met4 runs into ``addr1`` pins of banks 0 and 5, which count only the
  0.06 um2 of gate area of the SRAM's run-time LEF.
- ECO d raised the repair margins from 10% to 30%, since ECO c's changed nets still read up to 1.14 ns at ss
  after the route.

.. list-table:: ECO runs on route 4, own extraction at ss and ff after the ECO's route
   :header-rows: 1

   * - Run
     - Setup at ss (ns)
     - Endpoints below 0
     - Slew misses at ss
     - Capacitance misses at ss
     - Antenna nets
     - Hold at ff (ns)
   * - before any ECO (platform rules)
     - -0.522
     - 10
     - 220
     - 5
     - 2
     - -0.006
   * - ECO a (platform rules)
     - -1.190
     - 18
     - 565
     - 6
     - 8
     - +0.047
   * - ECO b (platform rules)
     - -0.486
     - 9
     - 55
     - 4
     - 7
     - +0.045
   * - before ECO c (sign-off rules)
     - -0.765
     - 20
     - 558
     - 5
     - 2
     - +0.032
   * - ECO c (sign-off rules)
     - -0.649
     - 20
     - 211
     - 0
     - 0
     - +0.050
   * - ECO d (sign-off rules, 30% margins)
     - -1.690
     - 35
     - 1,270
     - 8
     - 2
     - +0.051
   * - ECO e (ECO c, then a second round)
     - -1.037
     - 17
     - 173
     - 0
     - 0
     - +0.051
The worst setup path is the same in every run, ``u_config.u_reply_queue.send_slot[0]`` to ``st_data[23]``. It
forms the bank of the next word from ``slot_start[send_slot] + send_index``, takes it 600 um east to the
16-word mux of the reply slots at x = 1,340 um, and brings the word back 1,260 um west to the ``st_data``
registers by the status port. No ECO repair reaches it: ECO c's ``repair_timing`` read +0.001 ns after 13
resizes, on estimates, and the route gave back the loss. The fix is in the RTL (below).

ECO d made things worse. With 30% margins ``repair_design`` found 2,292 slew and 26 capacitance violations
(255 and 4 at 10%), resized 1,597 cells and put 594 buffers in 746 nets, and 5,979 nets were routed again.
Round 0 of that route counted 36,293 violations and the first check 138 antenna nets. After the route its own
view read::

    eco.tcl: after, slow: 1270 max_slew misses
    eco.tcl: after, slow: 8 max_capacitance misses
    eco.tcl: after, slow: worst max slack -1.690 ns at u_config.u_reply_queue.st_data[25]$_DFFE_PN0P_/D
    eco.tcl: after: 35 setup and 0 hold endpoints below zero

The worst slews, up to 4.79 ns, are on the enable nets of the reply queue's slot registers
(``u_config.u_reply_queue.block[2][*]/DE``), which the repair had rebuilt on placement estimates. The margins
are back at 10%. ECO d was not signed off.

ECO e ran ECO c as its first round and then a second round of ``flow/eco.tcl`` on the extraction of the first
round's route, followed by its own route. Its repair found 103 slew and 4 capacitance violations, resized 13
cells and put in 8 buffers, and 96 nets were routed again. The slew misses at ss fell from 211 to 173 and the
setup TNS from -6.457 to -5.550 ns, but the second round's setup repair resized cells on the reply queue cone on
estimated parasitics, and the worst slack fell from -0.649 to -1.037 ns. A second round with the slew repair and
hold repair alone is the next thing to try. The two rounds are kept on the branch ``eco-rounds`` of this
repository and not in main, ECO e was not signed off, and ECO c stays the best ECO of route 4. Its final
database is the one that the sign-off judged.

Sign-off
--------

``make signoff`` ran the final stage and the sign-off command on the databases of ECO b and ECO c. The ECO b run
was the first sign-off of the revised floorplan, and gave SIGNOFF FAIL with these failures that were not stale
pending rows:

- slack: setup -0.707 ns at ss on ``st_data``, 21 endpoints,
- electrical: 236 pins over 0.75 ns at ss, worst at antenna diodes 1.06 ns, and 4 SRAM ``dout1`` pins over
  27.56 fF (105.1 fF worst),
- antenna: 7 nets, all into SRAM ``addr1`` pins on met4.

Routing, DRC and LVS passed on it, as did gatesim on the final netlist (every run), rtl with registers matched by
name, hold and output hold in both modes, and clocks. Eleven pending rows no longer failed and were reported as
stale.

The ECO c run, at commit ae04b34, gave::

    FAIL  slack        41 of 44 items passed, 249 s
            fail setup/func/ss_100C_1v60: -0.64875 ns (at least 0), u_config.u_reply_queue.send_slot[0]$_DFFE_PN0P_/Q
            to u_config.u_reply_queue.st_data[23]$_DFFE_PN0P_/D; 20 of 34396 endpoints miss, by 6.457 ns in all
    FAIL  electrical   17 of 20 items passed, 247 s
            fail slew/func/ss_100C_1v60: 211 pins over; worst _42454_/A1 1.142 ns (at most 0.75)
    SIGNOFF FAIL sdigw (not signed off): 20 passed; failed: gatesim, rtl, routing, antenna, drc, lvs, slack,
    clocks, electrical

Every other failure in that line is a stale pending row (``nothing fails under the pending row``). The antenna
and capacitance checks now pass, and routing, DRC (1,639 s), LVS, gatesim, rtl, hold in both modes, clocks,
IR drop, power, crossings, equivalence and the rest pass as on ECO b. Setup at ss misses on the reply queue
cone alone, and the slew misses are at ss only, on nets that the ECO changed or that took diodes after its
repair (worst ``_42454_/A1`` with ``ANTENNA_162``). The output ``rx_ready`` has +2.799 ns of setup and +0.982 ns
of hold at ss against its port budget, which closes review finding F1 as wrong.

Own checks on the final database of ECO c
-----------------------------------------

``make signoff`` ran the own checks on the same database after the sign-off command:

- ``scripts/scan_shift.py``: all eight chains shift exactly their length (6 x 1,929 or 1,930 and 2 x 712 flops),
  and the 20 SRAM chip selects stay high at every one of 2,186 scan clock edges. PASS.
- ``scripts/reset_x.py``: no control output is X after reset, ``st_data`` is known from the second edge after
  the net release, and the SDI words stay 0. PASS.
- ``scripts/check_floorplan.py`` on the final database: 47 of 47. It failed eight chain checks on ECO b's
  database first, because it followed the clock trees through buffers only and the trees of
  ``flow/clock_trunks.tcl`` have inverter levels. It now follows inverter pairs, and it fails every clk_net
  chain on a copy with one tree inverter bypassed.
- ``scripts/video_pairs.tcl``: all nine pairs positive at ss and ff, worst setup +2.110 ns (clk_vid to clk_vid2
  at ss) and worst hold +0.095 ns (clk_vid2 to clk_vid at ff). PASS. The table follows the list.
- ``scripts/clock_report.tcl`` on the sign-off's parasitics: FAIL at ss, PASS at tt and ff.

.. list-table:: Worst slack of each ordered pair of video clocks (ns), ECO c, sign-off parasitics
   :header-rows: 1

   * - Launch
     - Capture
     - Setup at ss
     - Hold at ss
     - Setup at ff
     - Hold at ff
   * - clk_vid
     - clk_vid
     - 2.436
     - 0.634
     - 5.829
     - 0.144
   * - clk_vid
     - clk_vid2
     - 2.110
     - 0.896
     - 5.036
     - 0.308
   * - clk_vid
     - clk_vid4
     - 3.214
     - 0.676
     - 9.248
     - 0.200
   * - clk_vid2
     - clk_vid
     - 3.382
     - 0.702
     - 6.199
     - 0.095
   * - clk_vid2
     - clk_vid2
     - 12.190
     - 0.767
     - 12.475
     - 0.180
   * - clk_vid2
     - clk_vid4
     - 8.351
     - 15.394
     - 10.783
     - 14.074
   * - clk_vid4
     - clk_vid
     - 3.593
     - 3.099
     - 6.366
     - 1.002
   * - clk_vid4
     - clk_vid2
     - 20.228
     - 0.896
     - 24.212
     - 0.236
   * - clk_vid4
     - clk_vid4
     - 17.533
     - 0.539
     - 22.465
     - 0.106

.. list-table:: Clock report, ECO c, sign-off parasitics
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
     - Target
   * - clk_net mean insertion
     - 3.630
     - not judged
     - not judged
     - 3.5 within 5%
   * - clk_vid, clk_vid2, clk_vid4 mean insertion
     - 3.779, 3.887, 3.935
     - not judged
     - not judged
     - 3.8 within 5%
   * - clk_net skew
     - 0.852
     - 0.557
     - 0.401
     - 0.6
   * - clk_vid, clk_vid2, clk_vid4 skew
     - 0.408, 0.301, 0.658
     - 0.172, 0.119, 0.413
     - 0.074, 0.051, 0.292
     - 0.6
   * - west port registers from the mean
     - 0.288
     - 0.175
     - 0.127
     - 0.3
   * - video crossing skew
     - 0.399
     - 0.197
     - 0.129
     - 0.6

On ECO b's database, whose trees are the same, the clk_net sinks spread from 3.341 ns (counter flops under
``clk_net_tree_leaf0_11``) to 4.162 ns (``u_slice_write.arrived`` under ``clk_net_tree_leaf0_551``) at ss, with
244 sinks under 3.4 ns and 172 over 4.0 ns. The trees were built and padded on the platform's wire RC, and the maximum RC corner of the sign-off
stretches the long branches more than the short ones. The clk_vid4 spread is the SRAM clock pin of bank 4 at
3.503 ns against play-out flops at 4.149 ns. ``clk_net_tree_strip0`` drives one SRAM pin buffer over 2.2 mm
with eleven diodes on the net. Both belong to the tree stage: build and pad the trees on the sign-off's RC at
ss, and give the strip nets repeaters.

RTL change tried after this run
-------------------------------

On the branch ``retime``, ``sdigw_reply_queue`` registers the bank of the next word, formed from the next send
state, and takes the start of a slot that is captured in the same cycle. The register always equals
``slot_start[send_slot] + send_index[3:0]``, so the ports see no change. The bench passes every run, coverage
and mutants pass (29 of 30, the same survivor), and a run with a temporary check that the register equals the
sum whenever a word is sent passed every bench run. The same check stopped four runs at their first reply when
the bypass for a slot captured in the same cycle was taken out. A bounded equivalence run of the old against the
new module in Yosys (24 cycles) was stopped after about eight minutes at 14 GB of memory and decided nothing.

Placed at the flow's eight threads, the changed RTL put the reply cone at +0.638 ns against +0.425 ns, but the
placement moved, and the slice write side's cones from ``pair_step`` into the ``clear_*`` registers fell to
-2.058 ns (56 endpoints below zero, 367 under the 5% goal). The change is therefore not in main. It is the
first candidate for the next full run, together with a register stage in those clear cones.

Reproducibility
---------------

A clean clone at commit add9035, built from an empty build folder by ``make signoff``, gave the same placed
slack as route 4 (clk_net +0.209 ns with 10 endpoints under the goal, clk_vid +2.694, clk_vid2 +2.290, clk_vid4
+3.658 ns). That run was still in detailed routing when this record was written, so nothing after the clock
tree stage has been compared.

Not run
-------

- A whole clean-checkout ``make signoff``. The clean clone's run had reached detailed routing when this record
  was written. Route 4 itself was built stage by stage in one build folder, and its ECO stage ran seven times
  as its scripts changed (two stopped in routing, then ECO a to e), each time by make from the route stage's
  database.
- The sign-off command on ECO d and ECO e.
- The clock tree fixes (repeaters on the SRAM strip trunks, trees built and padded on the sign-off's RC at ss,
  the scan clock's root buffer near its pin), because any change in the tree stage rebuilds every later stage.
