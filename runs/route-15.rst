Route 15: the corrected RTL through sign-off (commit 2efba4f), one slew miss on a clock net
===========================================================================================

What was run: ``git clone`` of commit 8c52e65 into a new folder, with ``build`` linked to route 14's build
folder (runs/route-14.rst), and one call of ``make signoff SIGNOFF_FLAGS=--record`` at eight threads from 03:32
on 2026-12-25. Route 14 had written its stages up to the global route from a clean clone of 81ed8c0. Between
81ed8c0 and 8c52e65 only ``flow/detail_route.tcl`` among the flow's inputs changed, so the content hashes of the
synthesis to global-route stages matched and the run started at the detailed route. Runs at a fixed thread count
have repeated byte for byte (routes 8 and 9), so a run of 8c52e65 from an empty folder is expected to give the
same databases. That was not run.

When the flow reached the sign-off command, the call was stopped and the same target was called in a clone of
2efba4f, with ``build`` linked to the same folder. Its flow inputs are those of 8c52e65 (the later commits change
the bench cases, the testbench, the model and documents), so every stage was up to date and only the sign-off
command was to run there, with the own checks after it (see below for where they ran). The sign-off thus judged the bench of 2efba4f, with the scan capture phase
and the arrival window groups.

Cause and fix
-------------

Route 14's antenna loop ran the same round again once it stopped gaining: rounds 3 and 4 found the same 6 nets and
put in 37 diodes each, about 22 minutes a round. The loop in ``flow/detail_route.tcl`` now starts a round only
while the count of nets in violation falls. Here round 3 left the same 6 nets, so the loop stopped after it:

.. code-block:: text

   detail_route.tcl: antenna round 1, 166 nets in violation
   detail_route.tcl: antenna round 2, 31 nets in violation
   detail_route.tcl: antenna round 3, 6 nets in violation
   [INFO ANT-0002] Found 6 net violations.

Five of the six nets end on SRAM address inputs (``u_bank0``, ``u_bank5`` and ``u_bank6``), which the ECO
buffers at the pin, and one on a ``mux2_1`` input. The ECO's own antenna rounds removed all six.

Stages
------

=====================  ===========  ==============================================================
Stage                   Elapsed      Result
=====================  ===========  ==============================================================
synthesis to global     (route 14)   42,013 cells; global route without overflow, +0.340 ns setup and
route                                +0.051 ns hold at ss and ff
detailed route          2 h 23 min   0 violations, as route 14, then antenna rounds of 166, 31 and
                                     6 nets with 352, 98 and 37 diodes, each routed to 0 violations
ECO                     1 h 50 min   two rounds (05:55 to 07:45); the first round's route session
                                     was started again once, for a pin without an access point
final                   5 min
sign-off command        55 min       07:51 to 08:46, of which DRC took 43 min on one thread
own checks              7 min        08:45 to 08:52, in a third clone of 2efba4f (see below)
=====================  ===========  ==============================================================

Lines of the ECO's log, first round before its repairs and second round at its start:

.. code-block:: text

   eco.tcl: before, slow: worst max slack 0.415 ns at u_config.u_reply_queue.st_data[24]$_DFFE_PN0P_/D
   eco.tcl: before, fast: worst min slack 0.030 ns at u_frame_crossing.frame_timestamp[26]$_DFFE_PP_/D
   eco.tcl: before, slow: worst max slack 0.412 ns at u_config.u_reply_queue.st_data[24]$_DFFE_PN0P_/D
   eco.tcl: before, fast: worst min slack 0.034 ns at u_frame_crossing.frame_position[3]$_DFFE_PP_/D

The second round's setup sizing did nothing, since the worst slack on the first round's extraction was above
its 0.1 ns margin.

The slew miss
-------------

The sign-off fails on one check, ``electrical``, in both modes at ss: five pins of one clk_vid4 tree net are over
the 0.75 ns slew limit. Lines of its report::

    fail slew/func/ss_100C_1v60: 5 pins over; worst clk_vid4_tree_mid1_4/A 0.8766 ns (at most 0.75),
        clk_vid4_tree_mid1_0_balance_011579/A 0.8571 ns (at most 0.75)

    clk_vid4_tree_mid1_4/A                  0.750000    0.876585   -0.126585 (VIOLATED)
    clk_vid4_tree_mid1_0_balance_011579/A    0.750000    0.857127   -0.107127 (VIOLATED)
    ANTENNA_2727/DIODE                      0.750000    0.857122   -0.107122 (VIOLATED)
    clk_vid4_tree_mid1_1_balance_011580/A    0.750000    0.856526   -0.106526 (VIOLATED)
    clk_vid4_tree_root_repeater12963/X      0.750000    0.855570   -0.105570 (VIOLATED)

The net is the output of a repeater that the ECO's first round put on ``clk_vid4_tree_root_net``::

    eco.tcl: clk_vid4_tree_root_net: clk_vid4_tree_root_repeater12963 at 3059.46 609.28 for 4 of 7 loads,
        farthest 1673 um

The repeater rule (``add_repeater`` in ``flow/eco_common.tcl``) puts a buffer halfway from the driver to the
farthest load and moves to it every load beyond half that distance, whatever its direction. Here the root inverter
is at (3417, 1088) um, the farthest load ``clk_vid4_tree_mid1_0_balance_011579`` at (2703, 131) to the south-west,
and the repeater halfway, at (3059, 609). Three loads moved to it: the two to the south, and
``clk_vid4_tree_mid1_4`` at (2918, 2021) in the north, 1,432 um from the root but 1,553 um from the repeater. The
repeater's net thus runs both south and north, with a diode on it, and reads 0.86 to 0.88 ns at ss on the
route. The ECO's second round reads the slew on the first round's extraction, but leaves clock nets to the
first round's edits, so nothing repaired it. The ECO's own report after the second round gives the same five
pins.

The fix for the next run is in the repeater rule: a load moves to the repeater only when it is nearer the
repeater than the driver. That leaves ``clk_vid4_tree_mid1_4`` on the root net, whose slew must then be read
again. The same rule serves the signal nets of the second round. The clock report judges what a moved load does
to the clk_vid4 arrival and skew.

Sign-off and own checks
-----------------------

``SIGNOFF FAIL sdigw (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels,
faults, record``. Every other group passes, among them setup and hold in both modes at every corner, routing
with 0 violations, antenna, DRC, LVS, gate-level simulation, the RTL-to-netlist match, and the bench, coverage
and mutants of 2efba4f (30 of 30 and 20 of 20). Lines of its report::

    pass setup/func/ss_100C_1v60: 0.41634 ns (at least 0), u_config.u_reply_queue.send_slot[0]$_DFFE_PN0P_/Q
        to u_config.u_reply_queue.st_data[24]$_DFFE_PN0P_/D
    pass hold/shift/ff_n40C_1v95: 0.048704 ns (at least 0), u_frame_crossing.request$_DFFE_PN0P_/Q
        to u_frame_crossing.u_request_sync.stage1$_DFF_PN0_/D
    pass port_skew/func/ss_100C_1v60/clk_net: 0.29691 ns (at most 0.5); 0 of 182 port registers over

The own checks were run with ``make -k -j5 scan-shift reset-x clock-report video-pairs final-floorplan`` and
``CHECKS`` pointed at a scratch folder, because the call in the sign-off clone was stopped by mistake just as
the sign-off command ended. Scan shift, reset X, video pairs and the floorplan check (47 of 47) pass. The clock
report fails on skew:

==========================  ==========  ==========  ==========  ==========
Figure                       route 13    route 15    route 15    route 15
                             at ss       at ss       at tt       at ff
==========================  ==========  ==========  ==========  ==========
clk_net mean                 3.472       3.558
clk_net skew                 0.596       0.847       0.522       0.338
clk_vid4 mean                3.766       3.701
clk_vid4 skew                0.437       1.362       0.758       0.462
clk_net port registers       0.229       0.297       0.174       0.117
video crossing skew          0.440       0.533       0.327       0.234
==========================  ==========  ==========  ==========  ==========

The latest clk_vid4 sinks are the ``clk1`` pins of ``u_bank6`` and ``u_bank8`` (4.548 and 4.461 ns at ss), in the
macro rows that ``clk_vid4_tree_mid1_4`` and the repeater's southern loads feed, so the repeater above accounts
for at least part of the clk_vid4 skew. The clk_net skew runs from 3.261 ns at the reply queue's port registers to
4.108 ns at ``u_frame_crossing.frame_base[13]``, and was not traced further. Route 13 met both with the RTL before
the corrections, so the new placement moves the clk_net tree too.

Other figures: 42,003 cells after synthesis (39,398 without buffers and ties), cell area 862,656 um2, power
177.5 mW at tt, static IR drop 0.043%, 0 DRC violations.

``--record`` wrote runs/signoff.csv in the sign-off clone. It was not committed, because the run fails, so the
committed file still holds route 13's figures.

Layout of the final database (``scripts/layout_picture.py``):

.. image:: route-15-final.png

Not done
--------

- The ECO with the corrected repeater rule, and a new sign-off. The clk_net skew at ss was not traced.
- ``signoff run --release`` and the hand-off views, which wait for a passing run.
