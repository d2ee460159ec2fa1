Route 8: a repeater on the clk_net root net (commit c308497)
============================================================

What was run: ``make signoff SIGNOFF_FLAGS=--record`` in a worktree with an empty build folder, at eight
threads. It started at commit b28a1f5 and was stopped once detailed routing had written its database, whose
``route.odb`` is byte for byte that of route 7. The worktree then moved to commit c308497, which changes only
the ECO stage and signoff/pending, so every stage hash up to the route stage stayed the same, and the same
command in the same build folder ran the ECO, the final stage, the sign-off and the own checks. The same ECO
had run first on a copy of route 7's build folder, as a trial. Its final netlist and DEF equal route 8's byte
for byte, and so does the sign-off's SPEF at ss apart from its date line.

Cause and fix
-------------

Route 7c's one sign-off miss was the slew at ``clk_net_tree_trunk3_1/A``, 0.761 ns at ss against 0.75 ns. The
root inverter at the clk_net mux drives two trunk inverters, ``trunk3_0`` 0.65 mm away and ``trunk3_1`` 1.6 mm
away, and the router kept about 0.5 mm of the root net on met1 and met2 (runs/route-7.rst). repair_design
leaves clock nets alone. The ECO already put a clock buffer halfway along a clock strip net whose load was over
the limit at ss. That rule now takes any tree net, the root net included (``flow/eco_edits.tcl``). Tool
lines of the first round::

    eco.tcl: clk_net_tree_strip0_net: clk_tree_strip0_repeater12602 at 1268.45 574.50 for 7 of 7 loads, farthest 2191 um
    eco.tcl: clk_net_tree_root_net: clk_tree_root_repeater12603 at 825.01 1100.24 for 1 of 2 loads, farthest 1622 um
    eco.tcl: after, slow: 0 max_slew misses                         (round 2)
    eco.tcl: after, slow: worst max slack 0.025 ns at u_config.u_reply_queue.st_data[20]$_DFFE_PN0P_/D
    eco.tcl: after, fast: worst min slack 0.052 ns at u_slice_write.slot[2][397]$_DFFE_PP_/SCD

The root's stage on the sign-off's parasitics at ss, read by OpenSTA on each final database (rising edge at
the trunk outputs, in ns):

==================================  ==========  ==========
Figure at ss                         route 7c    route 8
==================================  ==========  ==========
slew at ``trunk3_1/A``                   0.736       0.360
slew at ``trunk3_0/A``                   0.453       0.279
arrival at ``trunk3_1/Y``                2.121       2.153
arrival at ``trunk3_0/Y``                1.742       1.553
==================================  ==========  ==========

The repeater takes the far trunk's slew to half, and its branch comes 0.03 ns later. The near branch comes
0.19 ns earlier, since the root inverter now drives about half the wire.

Sign-off
--------

``SIGNOFF PASS sdigw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``

==========================  ==========  ==========
Figure                       route 7c    route 8
==========================  ==========  ==========
Verdict                      OPEN        PASS
Setup at ss (ns)             +0.025      +0.025
Hold at ff (ns)              +0.052      +0.052
Pins over the slew limit     1           0
Worst slew at ss (ns)        0.761       0.727
Cell area (um2)              860,104     860,216
Power at tt (mW)             177.49      177.50
==========================  ==========  ==========

The worst slew at ss is now ``u_bank6.u_sram/addr1[8]`` at 0.727 ns, 3% under the limit, and the worst setup
endpoint is ``u_config.u_reply_queue.st_data[20]``. runs/signoff.csv comes from this run.

``signoff run signoff/sdigw.toml --release``, run afterwards in the same build folder at commit 4421713 (whose
stage inputs are those of c308497), gave ``SIGNOFF PASS sdigw: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, with the record check against runs/signoff.csv passing.

Own checks
----------

Scan shift (8 chains, SRAM selects held at every one of 2,186 shift edges), reset X, video pairs (all nine
pairs positive at ss and ff) and the floorplan check (47 of 47) pass. The clock report fails:

==========================  ==========  ==========  ==========  ==========
Figure                       7c, ss      8, ss       8, tt       8, ff
==========================  ==========  ==========  ==========  ==========
clk_net skew                 1.002       1.195       0.711       0.472
clk_vid4 skew                0.628       0.628       0.350       0.237
clk_net west port registers  0.373       0.464       0.271       0.187
==========================  ==========  ==========  ==========  ==========

Every mean passes. The clk_net mean at ss is 3.474 ns (route 7c: 3.567 ns). The clk_net spread runs from
``u_config``'s event counters (2.989 ns) to ``u_frame_crossing`` (4.183 ns). The repeater moved its early end by
the 0.19 ns of the near trunk, and with it the west port registers, which hang from the same side. clk_vid4 is
unchanged: the latest pins are bank 2's and bank 7's ``clk1`` (4.304 and 4.274 ns) behind the strip's series
repeater.

Layout of the final database (``scripts/layout_picture.py``):

.. image:: route-8-final.png

Global routing with resistance-aware layer assignment
----------------------------------------------------

The root net's met1 and met2 segments come from the first global route: repeated by hand on the tree stage's
database, it gave the same guides as the flow. The router holds clock nets above the leaves to met3 and met4
only in part. Repeated once more with ``global_route -resistance_aware``, everything else as in the flow, it
left no clock net above the leaves on met1 or met2. Guide length longer than one routing cell, in mm:

============================  ======  ======  ======  ======
Clock nets                      met1    met2    met3    met4
============================  ======  ======  ======  ======
root, as in the flow             0.3     0.2     2.5     2.7
root, resistance-aware           0.0     0.0     2.7     2.7
trunks, as in the flow           0.8     1.8     7.2     7.3
trunks, resistance-aware         0.0     0.0     7.2     9.1
mids, as in the flow             0.3     0.8    20.7    20.6
mids, resistance-aware           0.0     0.0    20.2    21.2
strips, as in the flow           2.4     0.5     5.0     0.7
strips, resistance-aware         0.0     0.0     7.4     0.4
leaves, as in the flow          69.9    59.6     0.9     0.0
leaves, resistance-aware        70.5    59.2     0.5     0.0
============================  ======  ======  ======  ======

Both routes end without overflow, with 6,707,276 and 6,681,318 um of wire. The root net runs straight along
met3 from the mux to the far trunk.

The whole global-route stage then ran with the option on the first route, as a trial on a copy of route 8's
build folder (``make route``, not committed):

==================================  ==========  ==================
Figure at ss after global routing    route 8     resistance-aware
==================================  ==========  ==================
Setup before repair (ns)              -1.913      -1.227
Setup TNS before repair (ns)          -117.4      -67.9
Setup after repair (ns)               -0.146      -0.097
Hold after repair, ff (ns)            +0.056      +0.056
Slew misses after repair              61          153
Capacitance misses after repair       20          45
Overflow after repair                 0           1
==================================  ==========  ==================

Both incremental routes after the repairs ended with congestion (GRT-0115). The one overflow left is vertical,
on ``net11751`` in a routing cell of no vertical capacity at (807.3, 572.7) um, and detailed routing refused the
guides (``[ERROR DRT-0352] Input route guides are congested.``), so the trial stopped there. ``net11751`` is
the read address ``addr1[7]`` of banks 0 and 2, a signal net from a ``buf_16`` wire buffer with eleven antenna
diodes, and its guide comes down on met4 to the south row's top edge next to bank 2's pin. Whether the
incremental routes also ran resistance-aware, and where the extra slew misses lie, was not looked into. The
routed clock arrivals with these guides are therefore not known.

Not done
--------

- The tree stage was not changed, so the clk_net skew keeps the cause found on route 7: the late branch
  carries more than its planned loads at over 0.8 ns a stage at ss. The near trunk could be padded by the
  0.19 ns that the repeater took off, which would give back route 7c's figures but not meet 0.6 ns. That was
  not tried.
- The route was not run again, so the root net keeps its met1 and met2 segments. Global routing with
  ``-resistance_aware`` holds the clock nets to met3 and met4 and starts the repair 0.7 ns nearer to zero, but
  its incremental routes need the overflow above cleared before it can reach detailed routing.
