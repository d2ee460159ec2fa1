Route 9: one make signoff from a clean clone (commit 045e561)
=============================================================

What was run: ``git clone`` of commit 045e561 into a new folder, ``build`` linked to an empty folder, and one
call of ``make signoff SIGNOFF_FLAGS=--record`` at eight threads. It ran every stage from synthesis to GDS, the
ECO included, then the sign-off command and every own check, in 3 h 21 min without a stop. No stage hash was
touched by hand. The flow is that of route 8 and release 1.1 (commit 4421713); the commits after 4421713 change
only documents.

Route 8 had reached the same result by two calls of make, with the checkout moved between them. This run closes
that gap.

Reproduction
------------

Every database up to the tree stage is byte for byte that of route 8. The global-route database differs from
route 8's by 28 bytes of path names (the worktree folder), with the same log apart from run times. From the
detailed route on, the results match again:

==========================  ===========================
File                         route 9 against route 8
==========================  ===========================
``1_synth.odb``              identical
``3_place.odb``              identical
``4_cts.odb``                identical
``5_1_grt.odb``              28 bytes of path names
``route.odb``                identical
``6_final.v``                identical
``6_final.def``              identical
``6_final.gds``              differs in its header dates
==========================  ===========================

Since the final netlist and DEF are route 8's, so are the layout picture (route-8-final.png), the video pair
table, the integration notes and the crossing report that name route 8.

Sign-off
--------

``SIGNOFF PASS sdigw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``

The record check wrote runs/signoff.csv, and it equals route 8's line for line. Some of the command's own lines
(each time counts from the start of the run)::

    PASS  mutants      2 of 2 items passed, 228 s
            note: survivor 13 (all): rtl/sdigw_sync.sv:15: u_config_crossing.u_request_sync.stage2 is never reset
    PASS  slack        42 of 42 items passed, 321 s
    PASS  clocks       19 of 19 items passed, 453 s
    PASS  routing      6 of 6 items passed, 550 s
    PASS  lvs          10 of 10 items passed, 936 s
    PASS  drc          3 of 3 items passed, 1628 s

Setup +0.025 ns at ss (``u_config.u_reply_queue.st_data[20]``), hold +0.052 ns at ff, worst slew 0.727 ns, cell
area 860,216 um2 and 177.5 mW at tt, as on route 8.

Own checks
----------

==================  ======  ===========================================================================
Check               Result  Figures
==================  ======  ===========================================================================
Scan shift          PASS    8 chains shift exactly their length; 20 SRAM selects held at 2,186 edges
Reset X             PASS    no control output unknown after reset
Video pairs         PASS    all nine pairs timed and positive at ss and ff
Floorplan           PASS    47 of 47
Clock report        FAIL    ss: clk_net skew 1.195 ns, clk_vid4 skew 0.628 ns, port registers 0.464 ns;
                            tt: clk_net skew 0.711 ns; ff passes
==================  ======  ===========================================================================

The clock report's figures are route 8's, and its row in signoff/pending stands.

What this run does not show
---------------------------

The run was made in a clean clone on this machine, not by CI, and only once. A second machine was not tried.
