Route 16: clock tree repair in the ECO on route 15's routed database (commit 0755844)
====================================================================================

What was run: every trial below started from route 15's detailed route (runs/route-15.rst), in a copy of its build
folder, so the RTL and the stages up to the detailed route are route 15's and their content hashes matched. Only
the ECO's inputs changed, so each trial reran the ECO, the final stage, and, where it got that far, the sign-off
command and the own checks.

Cause and fix
-------------

Route 15 failed the sign-off on five pins of a repeater net in the clk_vid4 tree and the clock report on skew
(clk_net 0.847 ns, clk_vid4 1.362 ns at ss). Both come from the clock trees as the route left them and as the
ECO's first round changed them. We read the tree on route 15's final database with the sign-off's parasitics at
ss, driver by driver:

- clk_vid4: on the route stage's database the flops arrived within 0.22 ns of each other, and the root net read
  0.785 ns at its two southern loads. The ECO's repeater took three loads to the south and
  ``clk_vid4_tree_mid1_4`` in the north, a stage later and 1,553 um away. The branches behind it came 0.7 to 1.1
  ns after those left on the root.
- clk_net: the latest third of the sinks hang from ``clk_net_tree_trunk2_7``, a ``clkinv_16`` whose loads read
  0.727 ns, and the latest 108 of them from two ``clkinv_8`` mids under it whose loads read 0.66 and 0.71 ns.
  Sized up on the final database (``replace_cell``, with the sign-off's parasitics), the two mids alone took the
  latest sink from 4.314 to 4.134 ns. Sizing the other mids under the trunk made the trunk's own slew worse.

The ECO's first round now mends each tree net whose loads read more than 0.65 ns at ss
(``flow/eco_edits.tcl``, Clock nets):

- a ``clkinv_8`` mid is sized up to ``clkinv_16``;
- a driver of the largest size with loads on both sides of it gets a second driver of its master beside it, fed
  from its input net, which takes the loads on the side of the farthest one (``split_driver`` in
  ``flow/eco_common.tcl``), so that every sink keeps its stage count;
- a driver whose loads all lie on one side gets a repeater as before, where a load is over the limit. A load
  now moves to a repeater only beyond half the reach and nearer to the repeater than to the driver.

The second round reads the first round's route and adds three things (``flow/eco.tcl``):

- a clk_net port register more than 0.28 ns before the mean gets the balance cell ahead of its mid swapped for
  ``clkbuf_1``;
- signal nets are read against 0.72 ns instead of the 0.75 ns limit for the long-net repeaters;
- a clock net over the limit gets its driver sized up.

Trials
------

Each trial is named by its commit on branch ``eco-clock-split``. All ran at eight threads except 16a.

========  =========  ===============================================================================
Trial     Commit     What ran
========  =========  ===============================================================================
16a       76af6b6    The repeater rule alone. ``make signoff NUM_CORES=7``, stopped at the start of
                     the ECO's second round, once 16b's first round read better.
16b       b11b305    The first round's tree rules. ``make signoff``, stopped in the sign-off command,
                     because its second round is the same as 16c's without the port register swap.
16c       d84c3e3    The port register swap in the second round, run as round 2 alone on 16b's
                     first-round route (see Reproducibility), then ``make signoff``.
16        0755844    The long-net bar and the clock driver rule in the second round, which sized the
                     mux up to ``mux2_4``, again on 16b's first-round route, then ``make signoff
                     SIGNOFF_FLAGS=--record``. This is the result.
16e       55f8f29    As 16, with a ``clkbuf_16`` beside the mux in place of the larger mux, again on
                     16b's first-round route, then ``make signoff``. Not kept, and not on main.
========  =========  ===============================================================================

The clock report at ss on the ECO's own extraction of each trial's first-round route (``scripts/clock_report.tcl``
with ``SDIGW_SPEF`` set to ``5_5_eco_after_slow.spef``), beside route 15's final figures. On route 15's ECO result
this extraction gave the same figures as the sign-off's, to the picosecond.

==========================  ==========  ==========  ==========
Figure at ss                 route 15    16a          16b
==========================  ==========  ==========  ==========
clk_net mean                 3.558       3.559       3.575
clk_net skew                 0.847       0.859       0.558
clk_vid4 mean                3.701       3.717       3.911
clk_vid4 skew                1.362       0.661       0.276
clk_net port registers       0.297       0.297       0.317
video crossing skew          0.533       0.283       0.354
==========================  ==========  ==========  ==========

The repeater rule alone (16a) keeps ``clk_vid4_tree_mid1_4`` on the root, but the southern loads still get a
stage more than the rest, so clk_vid4's skew is 0.661 ns. In 16b the first round split ``clk_net_tree_trunk2_7``
(5 of 10 loads), ``clk_vid4_tree_root`` (4 of 7) and ``clk_vid4_tree_macro_root`` (2 of 4), sized up
``clk_net_tree_mid1_55`` and ``clk_net_tree_mid1_61``, and kept the series repeater on ``clk_net_tree_strip0_net``,
whose loads all lie east of it::

    eco.tcl: clk_net_tree_trunk2_7_net: clk_net_tree_trunk2_7_split drives clk_net_tree_trunk2_7_split_net, 5 of 10 loads
    eco.tcl: clk_vid4_tree_root_net: clk_vid4_tree_root_split drives clk_vid4_tree_root_split_net, 4 of 7 loads

The skews are met, but the earliest branch of clk_net, which holds the reply queue's ``st_*`` registers, now
lies 0.317 ns before the mean. That led to the second round's port register swap: on a copy of 16b's
first-round route, ``clk_net_tree_mid1_0_balance_011471`` as ``clkbuf_1`` left every port register within
0.267 ns.

16c then failed the sign-off on ``electrical`` alone, with seven pins over the limit at ss::

    fail slew/func/ss_100C_1v60: 7 pins over; worst clk_vid4_tree_macro_root_split/A 0.8071 ns (at most 0.75),
        clk_vid4_tree_macro_root/A 0.8071 ns (at most 0.75)

Five are the clk_vid4 scan clock mux's net, which now drives two ``clkinv_16`` and two ``clkbuf_16`` inputs, and
two are the net of ``_43095_/Y`` (0.755 ns), which read 0.744 ns before the second round and which its route
pushed over. The ECO's own report after the round listed the same seven. Route 16 adds the two rules of the
second round for them.

Reproducibility
---------------

16c, 16, and 16e ran the ECO's second round alone, on a copy of 16b's build folder in which
``5_route.odb`` was 16b's first-round route, with the same commands as the Makefile's ECO rule, and then
``make signoff``. Their first round is in code the same as 16b's (the later commits touch only the second round),
and runs at a fixed thread count have repeated byte for byte (routes 8 and 9), so a ``make signoff`` of 0755844
on route 15's route database is expected to give route 16's databases. That was not run.

Stages of route 16
------------------

=====================  ===========  ==============================================================
Stage                   Elapsed      Result
=====================  ===========  ==============================================================
ECO round 1 (16b)       1 h 22 min   10:28 to 11:50; edits 14 min, route with antenna rounds and SRAM
                                     input buffers 68 min, 0 violations
ECO round 2             49 min       12:59 to 13:48; edits 9 min, route with antenna rounds and the
                                     extraction after it 40 min, 0 violations, 0 antenna nets, and 0
                                     slew and 0 capacitance misses on its extraction
final                   7 min
sign-off command        59 min       13:55 to 14:54
own checks              13 min       14:54 to 15:07
=====================  ===========  ==============================================================

The second round's edits::

    eco.tcl: u_config.u_reply_queue.st_data[9]$_DFFE_PN0P_/CLK -0.317 ns from the clk_net mean, under clk_net_tree_mid1_0
    eco.tcl: clk_net_tree_mid1_0_balance_011471 swapped for clkbuf_1
    eco.tcl: _18235_: _18235__repeater13054 at 661.02 753.44 for 1 of 1 loads, farthest 143 um
    eco.tcl: clock net clk_vid4_root over the limit, u_clocking.u_vid4_mux.u_cell sized up to sky130_fd_sc_hd__mux2_4

Sign-off and own checks
-----------------------

``SIGNOFF PASS sdigw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. Lines of its report::

    pass setup/func/ss_100C_1v60: 0.49791 ns (at least 0), u_config.u_reply_queue.send_slot[0]$_DFFE_PN0P_/Q
        to u_config.u_reply_queue.st_data[24]$_DFFE_PN0P_/D
    pass hold/shift/ff_n40C_1v95: 0.0597 ns (at least 0), u_parser.line_data[7][15]$_DFF_P_/Q
        to u_parser.line_data[8][15]$_DFF_P_/D
    pass slew/func/ss_100C_1v60: 0 pins over; worst u_bank2.u_sram/addr0[4] 0.7012 ns (at most 0.75)
    pass port_skew/func/ss_100C_1v60/clk_net: 0.25219 ns (at most 0.5), u_ingress.rx_ready$_DFF_PN0_/CLK at 3.322,
        mean 3.574; 0 of 182 port registers over

Scan shift (all 8 chains), reset X, video pairs (every pair positive at ss and ff) and the floorplan check (47 of
47) pass. The clock report passes at tt and ff and fails at ss on two figures:

==========================  ==========  ==========  ==========  ==========  ==========
Figure                       route 15    16c         route 16    route 16    route 16
                             at ss       at ss       at ss       at tt       at ff
==========================  ==========  ==========  ==========  ==========  ==========
clk_net mean                 3.558       3.575       3.574       2.003       1.337
clk_net skew                 0.847       0.492       0.492       0.292       0.190
clk_vid4 mean                3.701       3.911       **3.538**   1.903       1.252
clk_vid4 skew                1.362       0.276       0.272       0.188       0.114
clk_net port registers       0.297       0.252       0.252       0.151       0.101
video crossing skew          0.533       0.354       **0.729**   0.337       0.188
==========================  ==========  ==========  ==========  ==========  ==========

The ``mux2_4`` in place of the ``mux2_2`` took 0.37 ns off every clk_vid4 sink, which puts the clk_vid4 mean
under the 3.61 ns that 3.8 ns within 5% allows. The crossing skew of 0.729 ns is the one flop pair from clk_vid2
to clk_vid4, the scan chain's step from lockup latch ``scan_lockup_6_0`` to ``u_playout.link_words[103]``, whose
setup and hold slacks at ss are +8.175 and +15.678 ns. The 165 functional crossings from clk_vid4 to clk_vid2 read
0.460 ns. 16c met both figures, with the mux's net at 0.807 ns of slew.

Other figures: 42,003 cells after synthesis (39,398 without buffers and ties), cell area 862,276 um2, power 177.5
mW at tt, static IR drop 0.043%, 0 DRC violations. ``--record`` wrote runs/signoff.csv.

Layout of the final database (``scripts/layout_picture.py``):

.. image:: route-16-final.png

Trial 16e
---------

16e kept the ``mux2_2`` and put a ``clkbuf_16`` beside it for its four loads (commit 55f8f29, on branch
``eco-clock-split`` only). Its round read 0 slew misses on its own extraction, but the clock report at ss on that
extraction gave a clk_vid4 mean of 3.438 ns, a clk_vid4 skew of 0.504 ns and a video crossing skew of 0.833
ns. The lightly loaded mux and the buffer together are faster than the ``mux2_4``, not slower as expected.
Its sign-off was stopped ten minutes in, since its clock figures were worse than route 16's. Not kept.

Not done
--------

- A fix that keeps the clk_vid4 mean and the crossing skew of 16c with the mux's slew under the limit. A buffer
  with delay cells ahead of it, added until the mean is back at that of the first round's route, is the next
  trial. The clk_vid mean loop of ``flow/eco_edits.tcl`` already measures a mean inside the ECO.
- ``signoff run --release``, and the hand-off views, integration notes, crossing report and pin orders, which
  still come from route 15's final database.
- A ``make signoff`` of 0755844 from route 15's route database, with both ECO rounds in one call.
