Route 7: clock nets on met3 and met4 (commit 6bbdb66)
=====================================================

What was run: ``make signoff SIGNOFF_FLAGS=--record`` in a worktree of commit 6bbdb66 with an empty build
folder, at eight threads. Synthesis to placement reproduced route 6. Two changes in the tree and global-route
stages, both from the route 6 diagnosis:

- ``flow/pre_global_route.tcl`` sets ``set_routing_layers -signal met1-met4 -clock met3-met4``, the layers
  on which the trees, the padding plan and the repairs estimate clock wires.
- ``flow/clock_padding_plan.tcl`` balances clk_net to a window of 0.30 ns (was 0.35). The video windows stay
  at 0.35 ns, since a narrower one raises the clk_vid4 mean, which sets all three video targets.

Padding plan (tool lines)::

    clock_padding: clk_net  skew at ss 1.920 ns before balancing, 0.399 after, 86 cells
    clock_padding: clk_vid4 skew at ss 0.459 ns before balancing, 0.375 after, 1 cells
    clock_padding: clk_net  mean at ss 3.526 ns before, 3.526 after, target 3.500, padding none
    clock_padding: clk_vid4 mean at ss 3.762 ns before, 3.894 after, target 3.800, padding clkbuf_2

Global routing
--------------

No overflow. The repair on the global routes left setup at -0.146 ns and hold at +0.056 ns, with 61 slew
misses at ss (route 5: -0.102 ns and +0.051 ns). The congestion map matches route 5's: 1,842 of 72,261 used
routing cells above their derated tracks, the fullest at 1.09.

.. image:: route-7-congestion.png

Where the clock wires went, read from the route guides (the length of guide boxes longer than one routing
cell, per layer, in mm). The first global route was repeated by hand on the tree stage's database, once with
the Liberty and SDC loaded as in the flow and once without:

=====================================  ======  ======  ======  ======
Clock nets                              met1    met2    met3    met4
=====================================  ======  ======  ======  ======
leaves, flow's final guides             69.5    60.0     1.0     0.0
leaves, first route with timing         69.5    59.8     1.0     0.0
leaves, first route without timing       0.0     0.0    72.9    57.4
mids, flow's final guides                0.9     1.4    19.5    20.0
mids, first route with timing            0.0     0.0    20.6    21.9
trunks and root, flow's final guides     1.8     3.5     9.1     8.7
=====================================  ======  ======  ======  ======

The clock layers hold the mids, trunks and roots on met3 and met4. With timing loaded the router put the leaf
nets on met1 and met2 in spite of the clock layers, and without timing on met3 and met4; the cause inside the
router was not looked into. The repairs after the first route move a few mid and trunk segments back to
met1 and met2. One net escapes the layers from the first route on: ``clk_net_tree_strip0_net`` runs 1.4 mm
along the south macro row's edge on met1 (2.0 mm in the first route). A trial with its buffers moved 14 um
off the edge halved that but did not remove it.

Detailed routing
----------------

The detailed route converged: 64,175 violations after the first iteration, 0 after the fourteenth (routes 5
and 6 stopped at the twentieth with four). Five antenna rounds left 5 nets over the ratio, for the ECO.

Clocks on the routed database
-----------------------------

``scripts/clock_report.tcl`` at ss on the routed database before the ECO, once with the ECO's own extraction
(the kit's maximum RC rules) and once with the flow's placement estimate:

=============================  ==========  ==========
Figure at ss                    estimate    extracted
=============================  ==========  ==========
clk_net mean                        3.548       3.582
clk_net skew                        0.525       1.015
clk_vid4 skew                       0.376       0.436
clk_vid mean                        4.029       3.769
clk_net west port registers         0.128       0.380
=============================  ==========  ==========

clk_vid4's skew is now within 0.6 ns (route 6: 0.931 ns at sign-off), because its strips and mids stay on
met3 and met4. clk_net's spread is unchanged: the latest sinks are again ``u_frame_crossing`` (4.196 ns), and
the earliest are now ``u_config``'s event counters (3.180 ns). The clock path to
``u_frame_crossing.frame_valid``, stage by stage (delay in ns, load in pF)::

    stage                       load est.  delay est.   load ext.  delay ext.
    clk_net_tree_root            0.451      0.536        0.470      0.445
    clk_net_tree_trunk3_1        0.546      0.761        0.519      1.057
    clk_net_tree_trunk2_7        0.652      0.818        0.633      0.856
    clk_net_tree_mid1_57         0.311      0.782        0.364      0.832
    clk_net_tree_leaf0_579       0.047      0.510        0.045      0.583

The loads agree within 17%, so the estimate's wire length is right. The extra 0.3 ns lies in the trunk3_1
stage, which includes the root net's 1.6 mm wire: its routed guides keep 0.2 to 0.4 mm of it on met1 near the
clock pin at the west edge, at seven times met3's resistance. The branch is also slow by construction: the
trunk and mid drivers carry 0.63 and 0.36 pF, above the 0.60 and 0.28 pF that the tree builder allows on its
own wire estimate, and each stage takes over 0.8 ns at ss. Padding the early branches further cannot close the
spread: with the earliest sink at 3.6 ns the clk_net mean would lie near 3.8 ns, over its limit of 3.675 ns.
The late branch has to become faster.

ECO and sign-off
----------------

The ECO stage ran as committed at 6bbdb66. Its own extraction at ss (tool lines)::

    eco.tcl: clk_vid4_tree_strip0_net: clk_vid4_tree_strip0_repeater12601 at 1958.45 150.96 for 3 of 4 loads, farthest 2230 um
    eco.tcl: clk_net_tree_strip0_net: clk_tree_strip0_repeater12602 at 1268.45 574.50 for 7 of 7 loads, farthest 2191 um
    eco.tcl: after, slow: 1 max_slew misses                         (round 2)
    eco.tcl: after, slow: 0 max_capacitance misses
    eco.tcl: after, slow: worst max slack -0.027 ns at u_config.u_reply_queue.st_data[27]$_DFFE_PN0P_/D
    eco.tcl: after, fast: worst min slack 0.052 ns at u_slice_write.slot[2][397]$_DFFE_PP_/SCD

Sign-off, run with ``--record``:
``SIGNOFF FAIL sdigw (not signed off): 27 passed; failed: slack, record; open: electrical``.

- slack: setup -0.027 ns at ss in ``func``, one endpoint of 34,396, from
  ``u_config.u_reply_queue.send_slot[0]`` to ``st_data[27]``, a path of 11.7 ns through 20 wire buffers and a
  ``mux4_2`` of 1.45 ns. The first ECO round's setup repair had left it at +0.014 ns on its estimates.
- electrical: one pin over the slew limit at ss in both modes, ``clk_net_tree_trunk3_1/A`` at 0.761 ns (route
  6: 0.864 ns and its diode). It stands in signoff/pending.
- record: runs/signoff.csv was renewed by this run, so the pending row under it failed as stale.
- Every other check passed, among them routing, antenna, DRC, LVS, gatesim, rtl, clocks and crossings. Hold
  +0.052 ns, cell area 860,116 um2, power 177.48 mW.

Own checks on the final database: scan shift (8 chains, SRAM selects held), reset X, video pairs and the
floorplan check (47 of 47) pass. The clock report fails:

==========================  ==========  ==========  ==========
Figure                       ss          tt          ff
==========================  ==========  ==========  ==========
clk_net skew                 0.991       0.646       0.423
clk_vid4 skew                0.831       0.498       0.336
clk_net west port registers  0.370       0.239       0.164
==========================  ==========  ==========  ==========

clk_vid4's skew was 0.436 ns before the ECO. The ECO's strip repeater, put in because the far pin buffers of
``clk_vid4_tree_strip0`` read up to 0.823 ns of slew, stands in series and made ``u_bank2.u_sram/clk1`` and
``u_bank7.u_sram/clk1`` the latest sinks at 4.507 and 4.477 ns. The west port registers are 0.37 ns early
because ``u_config``'s branch is the early side of the clk_net spread above.

Layout of the final database (``scripts/layout_picture.py``):

.. image:: route-7-final.png

Tried and not kept
------------------

A tree with lighter level loads (trunks 0.40 pF, mids 0.22 pF, from 0.60 and 0.28), run to the padding plan
only: it built six clk_net levels where there were four, and the clk_net mean rose to 3.795 ns on the estimate,
over its 3.675 ns limit. It was stopped there.

Route 7b: the ECO again (commit 180895c)
----------------------------------------

Two ECO changes, run by ``make signoff SIGNOFF_FLAGS=--record`` on route 7's build folder, so that only the
ECO, the final stage and the sign-off ran again:

- The first round's setup repair takes a margin of 0.1 ns (``SDIGW_ECO_SETUP_MARGIN``). It reached +0.057 ns on
  its estimates, where route 7's reached +0.014 ns.
- A strip repeater is fed from the strip buffer's input net, beside the strip buffer, so that the far SRAM
  clock pins do not wait for a second buffer. ``clk_net_tree_strip0``, whose seven loads all went to the
  repeater, was removed.

Sign-off: ``SIGNOFF FAIL sdigw (not signed off): 27 passed; failed: slack, electrical``.

- Setup is +0.013 ns at ss (``st_data[20]``), and the setup row in signoff/pending, written for route 7's
  miss, failed as stale. Hold +0.052 ns.
- Slew: 11 pins over 0.75 ns at ss, the worst ``clk_tree_strip0_repeater12602/A`` at 2.135 ns, and
  ``clk_net_tree_strip0_balance_311129/X`` at 260.8 fF against 181.3 fF. The strip's input net is driven by
  the last cell of its balance chain, a ``clkbuf_2``, which now drove 1.1 mm of wire to the repeater. The ECO
  had seen it: its first round ended with 34 SRAM ``din0`` hold misses (worst -0.772 ns), which its second
  round mended with 39 hold buffers.

Own checks: scan shift, reset X, video pairs and the floorplan check pass. The clock report fails at ss on
clk_net skew 1.996 ns (``u_bank8.u_sram/clk0`` at 5.173 ns, behind the weak driver) and on clk_vid4 skew 0.601
ns; clk_vid4's SRAM pins, whose strip input has a stronger driver, came in from 4.507 ns to 4.277 ns at the
latest, so its skew fell from 0.831 ns.

The parallel feed is reverted in commit d8d07d0; the setup margin stays. Feeding a repeater beside the strip
buffer needs a driver as strong as the strip buffer at the head of the balance chain.

Route 7c: the ECO with the setup margin alone (commit d8d07d0)
--------------------------------------------------------------

The ECO, the final stage and the sign-off ran again on route 7's routed database, by ``make signoff
SIGNOFF_FLAGS=--record``, with the setup margin and the strip repeaters in series as in route 7. This is the
flow of the current commit. The ECO's own extraction at ss after round 2 read 1 slew miss and +0.025 ns.

Sign-off: ``SIGNOFF OPEN sdigw (not signed off): 28 passed; open: electrical``, the first run in which every
failure is on the pending list. Setup +0.025 ns at ss (``st_data[20]``), hold +0.052 ns, cell area 860,104
um2, power 177.49 mW. The one open item is the slew of ``clk_net_tree_trunk3_1/A``, 0.761 ns at ss in both
modes. runs/signoff.csv was renewed by this run.

Own checks: scan shift, reset X, video pairs and the floorplan check (47 of 47) pass. The clock report fails at
ss on clk_net skew 1.002 ns, clk_vid4 skew 0.628 ns and the clk_net port registers (0.373 ns), and at tt on
clk_net skew 0.655 ns; ff passes. clk_vid4's latest pins, bank 2's and bank 7's ``clk1``, read 4.304 and
4.274 ns against route 7's 4.507 and 4.477 ns with the same strip repeater; the cause of the difference was
not looked into.

Next
----

- Tree stage: make the late clk_net branch faster instead of padding the early ones. Its trunk and mid drivers
  carry more than their planned loads, and the root's 1.6 mm net ends at one trunk inverter. Candidates, each
  to be judged on the padding plan's mean and skew before routing: split groups on the load that
  ``estimate_parasitics`` reads rather than the builder's own wire estimate, and place the root inverter at the
  middle of its trunk inverters with a clock buffer at the mux.
- Leaf nets: with timing loaded, global routing puts them on met1 and met2 (129 mm of 131 mm), while the trees
  are estimated on met3. Either estimate leaves on the layers that they take or keep them off met1.
- ECO: strip repeaters that do not delay the far SRAM clock pins, as above.
