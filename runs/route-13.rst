Route 13: setup sizing on the routed extraction in the ECO (commit f6550b6)
==========================================================================

What was run: ``git clone`` of commit f6550b6 into a new folder, ``build`` linked to an empty folder, and one
call of ``make signoff SIGNOFF_FLAGS=--record`` at eight threads.
It ran every stage from synthesis to GDS, the sign-off command and the own checks in 4 h 23 min without a stop
(18:26 to 22:49 on 2026-12-23). Trial 4 below ran beside it at six threads until 20:39, which slowed its global
and detailed routing.

Route 13 is route 11's flow (resistance-aware global routing with a route from the start before the timing
repair, runs/route-11.rst) with one change in the ECO's second round, described below. Its stages up to the
detailed route have the same inputs as route 11's.

Cause and fix
-------------

Route 11 met every figure of the clock report but missed setup by 0.200 ns at ss on one endpoint,
``u_config.u_reply_queue.st_data[28]``. Every repair of that cone read about 0.4 ns better on its estimate than
on the route after it, because the long nets that a repair changes came back from the route with 1.4 to 2.3
times the estimated capacitance (runs/route-11.rst, The setup miss). A larger margin (route 11b) and a
pessimistic estimate (route 11c) did not help.

So the second round of the ECO now starts by sizing cells up, with no buffer and no moved wire, on the
extraction of the first round's route (``flow/eco.tcl``, Setup sizing). The resizer gives a resized cell's nets
the placement estimate, so the extraction is read again after each pass; sizing keeps every net's name and
pins, so the extraction still describes them. A pass repeats, at most three times, while the worst slack is
below ``SDIGW_ECO_SIZE_MARGIN`` (0.1 ns). Then the round goes on as before: SRAM output buffers, repeaters on
long nets, ``repair_design`` and the hold repair.

Probes and trials
-----------------

Each of these ran on a copy of route 11's build folder (runs/route-11.rst) and is not a sign-off run unless it
says so.

1. A probe session read route 11's final routed database and its ECO extraction, with the flow's SDC, and ran
   ``repair_timing -setup`` with sizing and pin swaps alone. It stopped with a segmentation fault in
   ``grt::GlobalRouter::addDirtyNet`` at the first pin swap, and again with sizing alone, at the first
   ``dbInst::swapMaster``. With ``global_route -start_incremental`` before the repair it ran: seven cells
   resized, the wire buffers ``wire4632`` and ``wire4633`` to ``buf_16`` and ``rebuffer12626`` from ``buf_2`` to
   ``buf_6`` among them, and the extraction read again after it gave +0.075 ns against -0.200 ns (margin 0.05
   ns). Two more passes resized nothing.
2. Commit 32f1473, the sizing first in round 2 with the global router in incremental mode, run by ``make
   signoff`` at eight threads. The first round repeated route 11's exactly (-0.305 ns before it, -0.188 ns
   after its route). The sizing resized eight cells in its first pass and one in its second, and read +0.077 ns
   on the extraction. ``repair_design`` then stopped::

       [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew5565/X' and net 'net5564'
           at grid (741750, 755550): found route to 1 pins, expected 2

   A probe session showed that ``global_route -end_incremental`` does not clear this, and that
   ``estimate_parasitics -placement`` after it does: ``repair_design`` and the hold repair then ran.
3. Commit 066d459, the sizing moved after the hold repair, with no read of the extraction after it, since the
   nets that ``repair_design`` changed are not in it. Round 2 alone ran on trial 2's first-round route at six
   threads. Two cells were resized (``wire4632`` ``buf_8`` to ``buf_12``, ``wire4633`` ``buf_6`` to ``buf_8``), and
   the repair read +0.084 ns on the placement estimate of their nets. The extraction after the round's route
   read -0.105 ns on ``st_data[28]``, with the rest of the path as on route 11. Not kept.
4. Commit f6550b6, the sizing first again, with the extraction read after each pass and the placement estimate
   set again before ``repair_design``, run by ``make signoff NUM_CORES=6`` in the folder of trials 2 and 3. Its
   ECO started again from the route stage's database, which no trial had changed, and the first round again
   read -0.305 and -0.188 ns. The sizing resized eight cells in its first pass and one in its second and read
   +0.077 ns, ``repair_design`` and the hold repair ran, and the extraction after the round's route read::

       eco.tcl: after, slow: 0 max_slew misses
       eco.tcl: after, slow: worst max slack 0.037 ns at u_config.u_reply_queue.st_data[28]$_DFFE_PN0P_/D
       eco.tcl: after, fast: worst min slack 0.055 ns at u_parser.line_data[4][84]$_DFF_P_/D
       eco.tcl: after: 0 setup and 0 hold endpoints below zero

   The sign-off command gave ``SIGNOFF PASS sdigw: 30 passed; not applicable: frozen, rebuilt, levels,
   faults``, with setup +0.036522 ns at ss (``send_slot[0]`` to ``st_data[28]``), hold +0.055 ns, cell area
   860,415 um2 and 177.38 mW at tt. Scan shift, reset X, video pairs and the floorplan check (47 of 47) pass,
   and so does the clock report at every corner:

   ==========================  ==========  ==========  ==========
   Figure                       trial 4     trial 4     trial 4
                                at ss       at tt       at ff
   ==========================  ==========  ==========  ==========
   clk_net mean                 3.472
   clk_net skew                 0.596       0.368       0.268
   clk_vid4 skew                0.437       0.241       0.160
   clk_net port registers       0.229       0.140       0.096
   video crossing skew          0.440       0.172       0.106
   ==========================  ==========  ==========  ==========

   The video means at ss are 3.782, 3.790 and 3.766 ns. The clock figures are route 11's to within 1 ps, since
   the sizing touches no clock net.

Sign-off
--------

``SIGNOFF PASS sdigw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. Lines of its
report::

    pass setup/func/ss_100C_1v60: 0.036522 ns (at least 0), u_config.u_reply_queue.send_slot[0]$_DFFE_PN0P_/Q
        to u_config.u_reply_queue.st_data[28]$_DFFE_PN0P_/D
    pass hold/func/ff_n40C_1v95: 0.05511 ns (at least 0), u_parser.line_data[3][84]$_DFF_P_/Q
        to u_parser.line_data[4][84]$_DFF_P_/D
    pass slew/func/ss_100C_1v60: 0 pins over; worst u_bank2.u_sram/addr0[0] 0.693 ns (at most 0.75)
    pass port_skew/func/ss_100C_1v60/clk_net: 0.22949 ns (at most 0.5); 0 of 182 port registers over

The route database is byte for byte route 11's, and the ECO's result (``5_route.odb``) is byte for byte trial
4's, so the sign-off figures are trial 4's. Cell area is 860,415 um2, power 177.38 mW at tt, static IR drop
0.04%. Scan shift, reset X, video pairs and the floorplan check (47 of 47) pass, and the clock report passes at
every corner, with the figures of trial 4 above. runs/signoff.csv comes from this run.

Layout of the final database (``scripts/layout_picture.py``):

.. image:: route-13-final.png

Not done
--------

- The run was made once, on this machine.
- Which cells the sizing passes resized was not listed; the log gives only their count (eight, then one).
- The integration notes, the crossing report and the hand-off views were not renewed from this run; they give
  route 8's figures and say so. The pin orders were run again on this run's final database and are unchanged.
- ``signoff run --release`` was not run on this build folder.
