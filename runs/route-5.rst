Route 5: the flow on the sign-off's wire RC
===========================================

Route 5 is the whole flow again on the RTL and floorplan of route 4, with one change at its root: every stage now
estimates wires with the RC that the sign-off extracts at each corner, in place of the platform's single typical
values. It started from an empty build folder at commit ce03316 with ``make route`` at the flow's eight threads,
and every stage was built by make.

Wire RC
-------

Route 4's sign-off misses at ss (setup on the reply queue cone, 211 pins over the slew limit, and clock skew)
all came from nets and trees that the flow had sized, repaired or balanced and that the sign-off then found
slower. The flow estimated every corner with the platform's ``setRC.tcl``, while the sign-off extracts ss with
the kit's maximum RC rules and ff with its minimum rules.

``scripts/layer_rc_nets.tcl`` wrote, for each of the 54,878 routed signal and clock nets of route 4's final
database (ECO c), the resistance and wire capacitance from the sign-off's SPEF, with the wire length on each
layer and the cut count, one corner a session. ``scripts/layer_rc_fit.py`` fitted the per-layer values by least
squares over the 54,251 nets routed on met1 to met4 alone::

    layer_rc_fit: slow: 54251 nets, total capacitance 1059.7 pF (fit -1.32%, rms per net 15.0%), total resistance 6.92 Mohm (fit -0.57%)
    layer_rc_fit: slow: met1  0.1913 fF/um 1.6873 ohm/um
    layer_rc_fit: slow: met2  0.1721 fF/um 1.6861 ohm/um
    layer_rc_fit: slow: met3  0.2186 fF/um 0.2390 ohm/um
    layer_rc_fit: slow: met4  0.1943 fF/um 0.2357 ohm/um
    layer_rc_fit: fast: 54251 nets, total capacitance 868.7 pF (fit -0.81%, rms per net 13.4%), total resistance 3.89 Mohm (fit -0.57%)
    layer_rc_fit: fast: met1  0.1616 fF/um 0.9494 ohm/um
    layer_rc_fit: fast: met2  0.1354 fF/um 0.9488 ohm/um
    layer_rc_fit: fast: met3  0.1814 fF/um 0.1308 ohm/um
    layer_rc_fit: fast: met4  0.1659 fF/um 0.1289 ohm/um

The platform gives met1 and met2 0.893 ohm/um and met3 and met4 0.157 ohm/um at every corner, so the slow
corner's wires carry 1.9 and 1.5 times the resistance that the flow had assumed, and about 11% more
capacitance. The fast corner is close to the platform's values. The fit is ``flow/layer_rc.tcl``, applied by
``flow/set_layer_rc.tcl`` in every stage (``LAYER_PARASITICS_FILE``), in the padding plan, in the ECO and in
the estimate branches of the reports. The placed database reads, at ss with ideal clocks (``make timing``):

.. list-table::
   :header-rows: 1

   * - Wire RC
     - clk_net setup (ns)
     - Endpoints under the 5% goal
     - Worst cones
   * - Platform (route 4)
     - +0.209
     - 10
     - ``partial`` to ``pair`` +0.209, reply queue +0.425
   * - Fitted (route 5)
     - -0.159
     - 26
     - ``partial`` to ``pair`` -0.159, reply queue +0.047

The video clocks stay positive with margin (clk_vid +2.319, clk_vid2 +1.964, clk_vid4 +3.645 ns). The placement
was the same at four and eight threads (the same database, byte for byte).

Trials at placement
-------------------

Three changes for the reply queue cone were placed with the fitted RC at four threads, each in a build folder
of its own, and judged by ``make timing``:

.. list-table::
   :header-rows: 1

   * - Trial
     - clk_net setup (ns)
     - Endpoints below 0
     - What it showed
   * - A: fitted RC alone
     - -0.159
     - 3
     - the reply cone at +0.047 ns, ``partial`` to ``pair`` at -0.159 ns
   * - B: A and the registered reply bank (the retime branch)
     - -1.976
     - 240
     - the reply cone still starts at ``send_slot`` (+0.253 ns), since the slot select is not registered; the
       slice write side's ``pair_step`` to ``clear_*`` cones came out of synthesis 36 to 40 cells deep, against
       26 in A, and fell to -1.976 ns
   * - C: B and a fence for the reply queue at the west end of the central region
     - -2.251
     - 49
     - the reply cone leaves the list, but the capture cone from ``u_config.command_a`` into the slot registers,
       47 cells deep, falls to -1.484 ns, as the slot registers move 1 mm from the configuration registers
       that they capture

The reply queue's slot registers have deep logic on both sides, the capture of the read words and the word mux
to the status port, so a fence only moves the miss from one side to the other. B and C change the synthesized
netlist of the slice write side as well, since ABC maps the flat design as a whole. Neither is kept; the fence is
on the branch ``trialC`` of this repository. Route 5 takes A and leaves the reply cone to the repair after global
routing, which now has the sign-off's RC and a setup margin.

Setup margin after global routing
---------------------------------

On route 4 the worst setup slack went from -0.102 ns after the repair on the global routes to -0.522 ns on the
routed extraction, both with the platform's RC. The repair after global routing now keeps a setup margin of
0.3 ns (``SDIGW_GRT_SETUP_MARGIN``). Trial A went on to global routing at four threads without the margin, and
route 5 with it:

.. list-table::
   :header-rows: 1

   * - Global-route parasitics, fitted RC
     - Before repair
     - After repair, no margin (trial A)
     - After repair, 0.3 ns margin (route 5)
   * - Slew misses at ss, ff
     - 3,499, 42
     - 67, 2
     - 63, 2
   * - Capacitance misses at ss, ff
     - 70, 23
     - 11, 11
     - 11, 11
   * - Worst setup (ns), TNS (ns)
     - -1.727, -103.713
     - -0.040, -0.065
     - +0.236, 0.000
   * - Worst hold (ns)
     - -0.041
     - +0.052
     - +0.052

Before repair the fitted RC reads 3,499 slew misses and -1.727 ns, against 2,680 and -1.327 ns on route 4 with
the platform's. The misses left after the repair are the scan clock port (4.12 ns, which the ECO buffers), the
clock strip nets into SRAM pin buffers (``clk_net_tree_pin10/A`` at 1.53 ns, ``clk_vid4_tree_pin10`` to ``15``
at 0.86 to 0.93 ns), which repair_design does not touch, scan enable pins of one counter (1.01 ns) and a few
data pins behind long ``buf_16`` wires; the capacitance misses are SRAM ``dout1`` pins and the scan clock port.

The clock tree stage gave::

    clock_padding: clk_net  skew at ss 1.920 ns before balancing, 0.440 after, 66 cells
    clock_padding: clk_vid  skew at ss 0.382 ns before balancing, 0.382 after, 0 cells
    clock_padding: clk_vid2 skew at ss 0.203 ns before balancing, 0.203 after, 0 cells
    clock_padding: clk_vid4 skew at ss 0.459 ns before balancing, 0.375 after, 1 cells
    clock_padding: clk_net  mean at ss 3.469 ns before, 3.469 after, target 3.500, padding none
    clock_padding: clk_vid  mean at ss 2.143 ns before, 3.903 after, target 3.800, padding clkdlybuf4s50_2 clkdlybuf4s25_2 clkbuf_2 clkbuf_2 clkbuf_2
    clock_padding: clk_vid2 mean at ss 3.108 ns before, 3.849 after, target 3.800, padding clkdlybuf4s25_2 clkbuf_2 clkbuf_2
    clock_padding: clk_vid4 mean at ss 3.762 ns before, 3.894 after, target 3.800, padding clkbuf_2

and 203 hold buffers after the tree. Global routing ended without overflow (met1 27.72%, met2 27.36%, met3
25.89%, met4 12.21%, 6.70 m), and its antenna repair left four nets over the ratio with its 30% margin.

The congestion map of route 5's global routes, drawn by ``scripts/layout_picture.py --guides`` as for route 4:
1,814 of 72,575 used routing cells above their derated tracks, the fullest at 1.09, in the clk_net logic's west
half.

.. image:: route-5-congestion.png

``scripts/clock_report.tcl`` on trial A's global-route database at ss, wires estimated with the fitted RC (no
SPEF), as an early look: clk_net mean 3.496 ns and skew 0.556 ns, clk_vid 4.037 and 0.499, clk_vid2 3.925 and
0.292, clk_vid4 3.943 and 0.385, west port registers within 0.115 ns of the mean, video crossing skew 0.487 ns.
Only the clk_vid mean misses (over 3.8 ns by 6.2%); the ECO takes clk_vid padding off while its mean at ss lies
more than 3% over the target. On route 4 the same early look had read a clk_net skew of 0.599 ns, and the
sign-off's parasitics then 0.852 ns.

Detailed routing
----------------

Detailed routing took 34 minutes at eight threads and did not converge: it stopped at its 20th round with four
violations, two shorts on met1 and two spacing violations on met2 between ``_24684_`` and ``net3614`` around
x = 825 um, y = 871 um, in the clk_net logic's west half where route 4's last violations had been too. The
violations per round were::

    64433 38599 36140 7218 1694 767 457 387 327 257 159 95 47 41 36 34 33 129 44 6 4

Since the route was not clean, the antenna loop of ``flow/detail_route.tcl`` did not run, and the route ended
with 193 nets (269 pins) over the antenna ratio, 5.49 m of wire (met1 2.020 m, met2 1.852 m, met3 1.261 m,
met4 0.357 m) and 551,036 vias. The ECO now routes again every net that the route's DRC report names, and its own
route runs the antenna rounds.

ECO trials on route 4's database
--------------------------------

While route 5 ran, the ECO was tried on route 4's routed database with the fitted RC, at four and three threads,
each in a copy of route 4's build folder, by the ECO's own scripts run outside make (the earlier stages' hashes
changed with the RC, so make would have rebuilt them). Own extraction with the sign-off's rules after each
ECO route:

.. list-table::
   :header-rows: 1

   * - Run on route 4's database
     - Setup at ss (ns)
     - Endpoints below 0
     - Slew misses at ss
     - Hold at ff (ns)
   * - ECO c (platform RC for the repair's estimates; the signed-off run of route 4)
     - -0.649
     - 20
     - 211
     - +0.050
   * - ECO with the fitted RC (trial E)
     - -0.767
     - 21
     - 179
     - +0.049
   * - trial E and a second round of slew, capacitance and hold repair (trial E3)
     - -0.771
     - 21
     - 118
     - +0.050
   * - trial E with a repeater on each clock strip net over the slew limit (trial E2, one round)
     - -0.747
     - 21
     - 156
     - +0.049

The fitted RC alone took the slew misses from 211 to 179; the misses left were mostly on nets whose wires the
ECO route had moved around its edits in the congested west half (``_41729_/X`` at 1.45 ns, a ``buf_4`` whose
net the ECO had not changed), and on the antenna diodes of long nets. The second round found 81 slew, 3
capacitance and 3 fanout violations at its start, resized 19 cells, put 16 buffers in 74 nets and one hold
buffer, and routed 94 nets again; it took the slew misses to 118 without moving setup or hold. Both rounds
are now the ECO stage. In trial E2 the repeaters went on ``clk_net_tree_strip0_net`` (all 12 loads, 2,195 um
away, at 1,269 um, 574.5 um, above the south row) and ``clk_vid4_tree_strip1_net`` (3 of 11 loads); no clock
strip pin was over the limit after its route, against ``clk_net_tree_pin10/A`` at 1.30 ns in trial E. Route 4's setup miss stays in these trials, since its trees and repairs were built on
the platform's RC; route 5 no longer has it (below).

ECO
---

``make signoff`` at commit b0e124a ran the ECO stage in its two rounds on route 5's routed database. Round 1's
extraction with the sign-off's rules, before any edit, read::

    eco.tcl: before, slow: 135 max_slew misses
    eco.tcl: before, slow: 5 max_capacitance misses
    eco.tcl: before, slow: worst max slack 0.180 ns at u_config.u_reply_queue.st_data[26]$_DFFE_PN0P_/D
    eco.tcl: before, fast: worst min slack -0.013 ns at u_config_crossing.u_acknowledge_sync.stage1$_DFF_PN0_/D
    eco.tcl: before: 0 setup and 3 hold endpoints below zero

Route 4 had read -0.765 ns and 558 slew misses at the same point. The reply queue cone, which no ECO of route 4
reached, is positive as routed, since the repair after global routing now sees the sign-off's RC.

Round 1 put the three scan clock buffers in, left the clk_vid padding (mean 3.754 ns at ss in its view),
buffered four SRAM ``dout1`` pins, put repeaters on ``clk_vid4_tree_strip1_net`` (10 of 11 loads) and
``clk_vid4_tree_strip0_net`` (2 of 3 loads), and took the wires off the two nets of the route's four
violations. ``repair_design`` found 38 slew, 7 capacitance and 2 fanout violations (13 resized, 12 buffers in
39 nets), ``repair_timing`` found no setup violation and put in 36 hold buffers, and 152 nets were routed again.
Its route reached zero violations in seven rounds, and its antenna rounds took the antenna nets from 199 to 36,
11 and 7; buffers at seven SRAM inputs (``addr1`` of banks 5 and 6, ``csb1`` of bank 1, ``wmask0`` of bank 7)
and two more rounds brought them to zero.

Round 2 read the extraction of round 1's route: 113 slew misses at ss, setup +0.181 ns and hold +0.046 ns.
``repair_design`` found 24 slew, 7 capacitance and 2 fanout violations (2 resized, 8 buffers in 31 nets), hold
repair put in 4 buffers, and 30 nets were routed again, with one more SRAM input buffer for an antenna.
Own extraction with the sign-off's rules after round 2::

    eco.tcl: after, slow: 45 max_slew misses
    eco.tcl: after, slow: 0 max_capacitance misses
    eco.tcl: after, slow: worst max slack 0.181 ns at u_config.u_reply_queue.st_data[26]$_DFFE_PN0P_/D
    eco.tcl: after, fast: worst min slack 0.044 ns at u_frame_crossing.frame_timestamp[4]$_DFFE_PP_/D
    eco.tcl: after: 0 setup and 0 hold endpoints below zero

The 45 pins left are the same pins in both rounds: the loads of seven signal nets behind strong drivers
(``net4699``, driven by a ``buf_16`` that the repair had put in, with ``_52892_/B1`` at 1.16 ns, the scan enable
pins of one counter at 1.03 ns, three ``gain`` buffer inputs at 0.93 ns), their antenna diodes, one clock trunk
input (``clk_net_tree_trunk3_1/A``, 0.86 ns) and ``u_bank2.u_sram/addr0[4]`` at 0.76 ns. ``repair_design``
buffers on a Steiner estimate of each net and leaves a net whose slew is over the limit only on its routed
wire.

Sign-off
--------

``make signoff`` then ran the final stage and the sign-off command on route 5's final database::

    FAIL  electrical   11 of 19 items passed, 434 s
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_bank5.u_sram/dout1[19] 28.18 fF (at most 27.56)
            fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_bank5.u_sram/dout1[19] 27.59 fF (at most 27.56)
            fail slew/func/ss_100C_1v60: 45 pins over; worst _52892_/B1 1.156 ns (at most 0.75), ANTENNA_640/DIODE 1.156 ns (at most 0.75)
            fail slew/func/tt_025C_1v80: 7 pins over; worst _52892_/B1 0.7664 ns (at most 0.75), ANTENNA_640/DIODE 0.7664 ns (at most 0.75)
    FAIL  slack        42 of 43 items passed, 437 s
            fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row sdigw:slack:setup/func/ss_100C_1v60: remove the row
    FAIL  record       16 of 19 items passed, 0 s
            fail cell_area_um2: 8.5888e+05, recorded as 8.4013e+05 (within 1.68e+04)
            fail excepted_endpoints: 230, recorded as 240 (within 0.02)
            fail setup_slack_ns: 0.18085, recorded as -0.64875 (within 0.256)
    SIGNOFF FAIL sdigw (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

(The same lines for the mode ``shift`` are left out.) The real misses are electrical: the slew pins of the ECO's
last extraction, the same 45 at ss, and one SRAM output 2% over its capacitance limit, which the ECO's own
extraction also read at 28.18 fF but its ``report_check_types`` did not list. The setup miss of route 4 is gone:
setup is +0.181 ns at ss in ``func`` and hold +0.044 ns at ff in ``shift``. The slack group failed only on the
pending row for that miss, which is now removed; the record group compares against route 4's figures.
Routing (5.485 m, 555,037 vias), DRC (1,881 s), LVS, antennas, gatesim on the final netlist, rtl, hold in both
modes, clocks (port registers 0.300 ns from the clk_net mean at ss against 0.5, clock slew 126 ps at tt),
IR drop (0.043%), power (177.4 mW), crossings, equivalence, bench, coverage and mutants passed. The final
database has 60,809 placed cells with 858,879 um2 of cell area (51.5% of the core with the macros).

Own checks on the final database
--------------------------------

- ``scripts/scan_shift.py``: all eight chains shift exactly their length, and the 20 SRAM chip selects stay high
  at every one of 2,186 scan clock edges. PASS.
- ``scripts/reset_x.py``: PASS.
- ``scripts/check_floorplan.py``: 47 of 47.
- ``scripts/video_pairs.tcl``: all nine pairs positive at ss and ff, least setup +1.897 ns (clk_vid to clk_vid2
  at ss), least hold +0.092 ns (clk_vid4 to clk_vid4 at ff). PASS. The table is in the README.
- ``scripts/clock_report.tcl`` on the sign-off's parasitics: FAIL at ss and tt, PASS at ff.

.. list-table:: Clock report, route 5, sign-off parasitics
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
     - Target
   * - clk_net mean insertion
     - 3.622
     - not judged
     - not judged
     - 3.5 within 5%
   * - clk_vid, clk_vid2, clk_vid4 mean insertion
     - 3.772, 3.852, 3.864
     - not judged
     - not judged
     - 3.8 within 5%
   * - clk_net skew
     - **0.974**
     - **0.718**
     - 0.487
     - 0.6
   * - clk_vid, clk_vid2, clk_vid4 skew
     - 0.390, 0.310, **0.932**
     - 0.161, 0.124, 0.583
     - 0.071, 0.053, 0.393
     - 0.6
   * - west port registers from the mean
     - 0.300
     - 0.191
     - 0.122
     - 0.3
   * - video crossing skew
     - 0.415
     - 0.194
     - 0.129
     - 0.6

The clock report now prints the three earliest and latest sinks of each clock. At ss::

    clk_net   earliest u_ingress.beat_data[20]$_DFF_P_/CLK 3.322, u_ingress.beat_data[18]$_DFF_P_/CLK 3.322, u_ingress.beat_data[21]$_DFF_P_/CLK 3.322
    clk_net   latest   u_frame_crossing.frame_valid$_DFF_PN0_/CLK 4.296, u_frame_crossing.frame_base[1]$_DFFE_PP_/CLK 4.296, u_frame_crossing.frame_base[10]$_DFFE_PP_/CLK 4.296
    clk_vid4  earliest u_bank1.u_sram/clk1 3.549, u_bank4.u_sram/clk1 3.657, u_playout.read_address_high[2]$_DFFE_PP_/CLK 3.671
    clk_vid4  latest   u_bank0.u_sram/clk1 4.182, u_bank7.u_sram/clk1 4.417, u_bank2.u_sram/clk1 4.481

The skew is worse than route 4's (0.852 and 0.658 ns at ss). The fitted RC did not reach the clock: the trees
were built and padded on placement estimates, and two things lie outside them. The clk_vid4 strips run 2.2 mm
from the east column to the western banks' clock pins along the macro rows, round the macros, so the padding
plan's estimate of them was short, and the ECO's repeaters on them (10 of 11 loads on the north strip) added a
buffer's delay to pins that were already the latest. The clk_net spread runs from the ingress port registers
at the west edge to ``u_frame_crossing``. Both belong in the tree stage: strips driven from their middle with
repeaters placed before the padding, and the long branches balanced on routed estimates. The ECO's strip
repeaters should then no longer be needed.

ECO trial after the sign-off
----------------------------

A second-round ECO with the halfway buffers on long signal nets (commit b1f6751's approach, in an earlier form
that found the nets by pattern instead of by ``sta::find_net``, and without the SRAM output step) ran once more
on route 5's final state, at four threads, outside make, in a copy of the build folder. It put buffers on seven
nets (``net4803``, ``net4699``, ``net12427``, ``net650``, ``net4285``, ``net11729`` and ``net11852``, 409 to 761 um
to their farthest loads), and its own extraction after the route read::

    eco.tcl: after, slow: 2 max_slew misses
    eco.tcl: after, slow: 0 max_capacitance misses
    eco.tcl: after, slow: worst max slack 0.183 ns at u_config.u_reply_queue.st_data[26]$_DFFE_PN0P_/D
    eco.tcl: after, fast: worst min slack 0.051 ns at u_realigner.beat_slot[0][124]$_DFFE_PP_/SCD

The two pins left are ``clk_net_tree_trunk3_1/A`` at 0.86 ns and its antenna diode, on a clock net that the
step leaves to the tree. The committed step also buffers SRAM outputs over 95% of their capacitance limit; run
alone on route 5's final extraction it picked ``u_bank5.u_sram/dout1[19]`` (28.18 fF) and no other pin. The
sign-off has not run on either, and neither has run in a whole flow.

Hand-off views
--------------

From route 5's final database and the sign-off's parasitics, ``make views``, ``make check-views``, ``make
crossing-report`` and ``make pin-orders`` passed. The crossing report lists 113 paths in 19 groups, the worst at
8.825 ns of slack against its 12.8 ns bound (a frame-start message path from clk_vid4 to clk_net); the pin orders
are those of route 4, offset for offset. The handed-off netlist, SPEF and ``func`` SDC, read into OpenSTA at ss
with the clocks propagated and the sign-off's derates, gave setup +0.181 ns and hold +0.416 ns, the sign-off's
figures; without those two settings they read +0.151 ns and +0.705 ns (doc/integration.rst).

.. image:: route-5-final.png

(The placement picture of the final database, drawn by ``scripts/layout_picture.py``.)

Reproducibility
---------------

A clean clone of commit 3d260e9 in a new folder, with an empty build folder, ran ``make signoff`` at the flow's
eight threads (started 03:23, its sign-off run ended at 06:23). Every stage matched route 5: placement, global
route and ECO logs gave the same figures, the final netlist (``6_final.v``) and DEF are byte for byte those of
route 5, and the GDS has the same size with 2,376 bytes different (GDS records a time stamp in each structure's
header; that these are the only differences was not checked). Its sign-off run gave the same failures, items and
figures: 45 slew pins at ss and 7 at tt (worst ``_52892_/B1`` 1.156 ns), ``u_bank5.u_sram/dout1[19]`` at 28.18 fF,
the stale setup row and the record, with DRC (1,874 s) and LVS passing::

    SIGNOFF FAIL sdigw (not signed off): 26 passed; failed: slack, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

The lock check was not applicable there, since the clone's folder has no locked limits beside it to compare
with; in route 5's own run it passed. Its own checks gave the same results as route 5's: scan shift, reset X,
the floorplan check (47 of 47) and the video pairs pass, and the clock report fails on the same skews, its
output and the video pair table identical line for line. ``make views`` then ran in the clone; its netlist,
abstract, SDCs and ss model equal route 5's views apart from their header and comment lines. This run is the
release run of release 1.0 (README).

Not run
-------

- The committed ECO of commit b1f6751 (halfway buffers on long signal nets, SRAM outputs from 95% of their limit,
  repeaters by ``insert_buffer``) as a whole stage, and the sign-off on any database it made. Its parts ran only
  as the trials above.
- ``signoff run --record``: runs/signoff.csv still holds route 4's figures.
- The tree stage changes that the clock report calls for.
- The sign-off command on the trial databases of route 4 (trials E, E2, E3) and of route 5 (the third ECO round).
