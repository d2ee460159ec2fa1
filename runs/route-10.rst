Route 10 (trial): resistance-aware global routing through the route
===================================================================

What was run: branch ``resistance-aware`` (commit 3912c1b), on a copy of route 8's build folder from the tree
stage on. ``make route NUM_CORES=6`` ran global and detailed routing, then ``make signoff NUM_CORES=8`` (without
``--record``) ran the ECO, the final stage, the sign-off command and the own checks. The route ran at six
threads, not the flow's eight, so a build at eight threads may not repeat it byte for byte. None of this is on
main.

Cause and fix
-------------

Route 8's trial of ``global_route -resistance_aware`` (runs/route-8.rst) kept every clock net above the leaves
on met3 and met4, but the incremental routes after repair left one overflow and detailed routing stopped at
DRT-0352. The global-route step now routes the repaired design once more from the start, with the same option,
after the repair and the antenna diodes (``flow/global_route.tcl``, REROUTE). The same reroute, repeated by hand
on the trial's database first, had ended without overflow. Tool lines of the stage::

    post_global_route.tcl: after, slow: 153 max_slew misses
    worst slack max -0.097
    [INFO GRT-0018] Total wirelength: 6736042 um        (rerouted, no overflow on any layer)
    post_global_route.tcl: rerouted, slow: 251 max_slew misses
    worst slack max -0.927
    [INFO ANT-0002] Found 581 net violations.

Detailed routing converged at its 13th iteration, as route 8's did, and its antenna rounds ended with the same 5
net violations (first round 488 against 178). The clock report on the routed database, with each corner
extracted by the ECO's extraction (``flow/eco_extract.tcl``, the kit's RC rules) and before the ECO, against
route 8's routed database read the same way:

==========================  ==========  ==========  ==========  ==========
Figure, routed, before ECO   route 8     trial       route 8     trial
                             at ss       at ss       at tt       at tt
==========================  ==========  ==========  ==========  ==========
clk_net mean                 3.582       3.473       2.034       1.952
clk_net skew                 1.015       0.693       0.666       0.420
clk_vid4 skew                0.436       0.478       0.247       0.257
clk_net port registers       0.380       0.231       0.247       0.141
video crossing skew          0.423       0.389       0.205       0.188
==========================  ==========  ==========  ==========  ==========

At ff the trial passes every figure (clk_net skew 0.301 ns, port registers 0.096 ns). The clk_net spread at ss
runs from 3.222 to 3.915 ns. With the trunks and mids off met1 and met2, the late end (``u_frame_crossing``)
comes 0.28 ns earlier (4.196 to 3.915 ns) and lifts the early end by 0.04 ns (3.180 to 3.222 ns, now
``u_tracker``'s lost-row counters). The root net is no longer over the slew limit at the ECO's first reading,
so the ECO put no repeater on it. It put the same series repeater on clk_vid4's strip as on route 8.

The cost is setup. The reroute moves nets that the repair had sized on the incremental routes, which is the
likely cause, and the reply queue cone (``u_config.u_reply_queue.send_slot`` to ``st_data``) went from -0.097 ns to -0.927 ns on the
global routes and read -0.900 ns on the routed extraction at ss, 13 endpoints below zero.

ECO and sign-off
----------------

The ECO's two rounds took setup from -0.900 to -0.592 and then to -0.201 ns at ss, with no slew or capacitance
miss left::

    eco.tcl: after, slow: worst max slack -0.201 ns at u_config.u_reply_queue.st_data[29]$_DFFE_PN0P_/D
    eco.tcl: after: 6 setup and 0 hold endpoints below zero

``SIGNOFF FAIL sdigw (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels,
faults``::

    fail setup/func/ss_100C_1v60: -0.20131 ns (at least 0), u_config.u_reply_queue.send_slot[0]$_DFFE_PN0P_/Q
        to u_config.u_reply_queue.st_data[29]$_DFFE_PN0P_/D; 6 of 34396 endpoints miss, by 0.4775 ns in all

Every other group passes, routing, antennas, DRC and LVS included. Hold is +0.056 ns (route 9: +0.052 ns),
cell area 860,480 um2 and power 177.4 mW at tt. Scan shift, reset X, video pairs and the
floorplan check (47 of 47) pass. The clock report on the sign-off's parasitics:

==========================  ==========  ==========  ==========  ==========
Figure                       route 9     trial       trial       trial
                             at ss       at ss       at tt       at ff
==========================  ==========  ==========  ==========  ==========
clk_net mean                 3.474       3.473       1.952       1.305
clk_net skew                 1.195       0.689       0.419       0.300
clk_vid4 skew                0.628       0.684       0.375       0.240
clk_net port registers       0.464       0.230       0.141       0.096
video crossing skew          0.422       0.397       0.187       0.112
==========================  ==========  ==========  ==========  ==========

The clk_net skew at ss is the best of any route (route 7c: 1.002 ns) but still 0.089 ns over 0.6 ns, and the
port registers pass at every corner. clk_vid4's skew grew from 0.478 ns before the ECO to 0.684 ns, because the
ECO's series repeater on its strip puts bank 2's and bank 7's ``clk1`` (4.332 and 4.299 ns) 0.2 ns later, as
on route 8.

Incremental routes with the option
----------------------------------

A probe of the global-route stage alone at four threads, on a copy of the tree stage's database, with ``-resistance_aware`` on both incremental routes after repair and
no reroute, still ended both with congestion (GRT-0115), with -0.290 ns of setup after repair. So the option
on the incremental routes does not clear the congestion, and the probe was stopped before its antenna repair.

Not done
--------

- The reroute is made after the repair, so the repair works on routes that the reroute then moves. A reroute
  before ``repair_timing``, or a repair round on the rerouted guides, was not tried.
- The clk_vid4 strip repeater belongs in the tree stage, where the padding plan can balance it. That was not
  tried.
- The route at eight threads was not made, and the record check was not run.
