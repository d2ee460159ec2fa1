Route 11: reroute before the timing repair (commit 281ed05)
===========================================================

What was run: ``git clone`` of commit 281ed05 (branch ``resistance-aware``, not on main) into a new folder,
``build`` linked to an empty folder, and one call of ``make signoff SIGNOFF_FLAGS=--record`` at eight threads.
It ran every stage from synthesis to GDS, the sign-off command and the own checks in 3 h 03 min without a stop.

Cause and fix
-------------

Route 10 routed the repaired design again after the timing repair, which moved the nets that the repair had
sized and took setup on the global routes from -0.097 to -0.927 ns (runs/route-10.rst). A probe of the
global-route stage alone, at six threads on a copy of route 8's tree-stage database, put the same full route
between ``repair_design`` and ``repair_timing`` instead. That route ended without overflow, and so did the
incremental round after the timing repair. Setup on its guides read -0.345 ns after the repair, whose own table
had ended at +0.149 ns.

So the global-route stage now routes from the start once after ``repair_design``, repairs timing twice on those
guides with an incremental round after each, and has no final reroute (``flow/post_global_route.tcl``). Tool
lines of route 11's stage::

    post_global_route.tcl: before, slow: 3162 max_slew misses
    worst slack max -1.227
    [WARNING GRT-0115] Global routing finished with congestion.     (incremental round after repair_design)
    post_global_route.tcl: rerouted, slow: 73 max_slew misses       (no overflow)
    worst slack max -1.333
    post_global_route.tcl: timing1, slow: 79 max_slew misses
    worst slack max -0.345
    post_global_route.tcl: timing2, slow: 79 max_slew misses
    worst slack max -0.233
    [INFO ANT-0002] Found 2 net violations.                         (after the antenna repair)

The repair's own tables ended at +0.155 and +0.109 ns, so each incremental round cost the reply queue about
0.35 to 0.5 ns. Detailed routing converged at its 17th iteration. Its antenna rounds went from 172 nets to 7
by the router's check, and the sign-off's antenna check passes. The ECO took setup at ss from -0.305 to -0.188
ns in its first round and ended at -0.200 ns after its second, which repairs hold only.

Sign-off
--------

``SIGNOFF FAIL sdigw (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels,
faults, record``::

    fail setup/func/ss_100C_1v60: -0.19981 ns (at least 0), u_config.u_reply_queue.send_slot[0]$_DFFE_PN0P_/Q
        to u_config.u_reply_queue.st_data[28]$_DFFE_PN0P_/D; 1 of 34396 endpoints miss, by 0.1998 ns in all

Every other group passes, routing, antennas, DRC and LVS included. Hold is +0.055 ns, cell area 860,340 um2
and power 177.4 mW at tt. Scan shift, reset X, video pairs and the floorplan check (47 of 47) pass, and for the
first time the clock report passes at every corner:

==========================  ==========  ==========  ==========  ==========
Figure                       route 9     route 11    route 11    route 11
                             at ss       at ss       at tt       at ff
==========================  ==========  ==========  ==========  ==========
clk_net mean                 3.474       3.473       1.953       1.303
clk_net skew                 1.195       0.597       0.368       0.268
clk_vid4 skew                0.628       0.437       0.241       0.160
clk_net port registers       0.464       0.228       0.139       0.095
video crossing skew          0.422       0.440       0.172       0.106
==========================  ==========  ==========  ==========  ==========

At ss the video means are 3.782, 3.790 and 3.766 ns for clk_vid, clk_vid2 and clk_vid4, and their skews 0.400,
0.302 and 0.437 ns. The ECO put no repeater on a clock net this time, so clk_vid4's far ``clk1`` pins (4.062 ns
at bank 2) stay within the window. The clk_net skew passes by 3 ps, which leaves almost no room.

The setup miss
--------------

The failing path carries 11.8 ns of data on the 12.8 ns period. About 3 ns of it is wire buffers across the
die (``wire6483`` to ``wire6487``, ``wire4632`` to ``wire4634``, ``wire4448`` to ``wire4450``), one ``mux4_2``
takes 1.348 ns, and the capturing ``sdfrtp_4`` needs 0.650 ns of setup at ss. Its clock arrives 0.386 ns before
the launching flop's, because the ``st_data`` registers are the earliest of the west port registers (0.228 ns
before their mean). The ECO's first round read +0.222 ns on its estimate after one resize, three buffers and two
pin swaps, and the extraction after its route read -0.188 ns. The same loss of 0.4 ns from the repair's
estimate to the route is seen at every repair of this cone.

A probe ran the ECO's first round again on a copy of this build folder, at four threads, and reported the path
before the repair, after it, and on the final route. The loss sits on the long nets that the repair changed,
which the repair estimates from the placement and which the route then made about twice as heavy:

=================  ===============  ===============  ===============
Net (driver)        routed before    repair estimate  routed after
=================  ===============  ===============  ===============
net804 (gain805)    0.243 pF         0.078 pF         0.118 pF
net4631 (wire4632)  0.207 pF         0.050 pF         0.093 pF
net4632 (wire4633)  0.069 pF         0.046 pF         0.107 pF
=================  ===============  ===============  ===============

The pins of net4632 lie 203 um apart, and the path runs west along the central region at y = 700 um and down
the west channel, so no macro is in its way. Whether the extra capacitance is detour or coupling was not
separated.

ECO with a 0.5 ns setup margin (route 11b)
------------------------------------------

Branch ``eco-margin`` (commit 0b0e4cc) raises the ECO's first-round setup margin from 0.1 to 0.5 ns, to cover
the 0.41 ns loss. It was run by ``make signoff`` on a copy of route 11's build folder, which reran the ECO, the
final stage, the sign-off and the own checks at eight threads. The repair's own table ended at +0.561 ns, and the
extraction after its route read -0.173 ns, so the larger margin only made the loss larger (0.73 ns). The second
round ended at -0.182 ns. ``SIGNOFF FAIL sdigw (not signed off): 28 passed; failed: slack, electrical``::

    fail setup/func/ss_100C_1v60: -0.18238 ns (at least 0), u_config.u_reply_queue.send_slot[0]$_DFFE_PN0P_/Q
        to u_config.u_reply_queue.st_data[28]$_DFFE_PN0P_/D; 1 of 34396 endpoints miss, by 0.1824 ns in all
    fail slew/func/ss_100C_1v60: 2 pins over; worst _43027_/B1 0.8716 ns (at most 0.75), _43026_/Y 0.8713 ns

The margin is not kept. The clock report still passes at every corner (clk_net skew 0.598 ns at ss).

ECO with a pessimistic estimate (route 11c)
-------------------------------------------

Branch ``eco-estimate`` (commit 9ec70e3) instead estimates the slow corner's signal wires in the ECO at twice the
fitted RC, with the setup margin back at 0.1 ns, and was started the same way on another copy of route 11's
build folder. ``repair_design`` then put in 116 buffers against 37, and the timing repair ended its table at
-0.649 ns with seven endpoints below its margin. The extraction after the first round's route read::

    eco.tcl: after, slow: 23 max_slew misses
    eco.tcl: after, slow: worst max slack -0.372 ns at u_config.u_reply_queue.st_data[28]$_DFFE_PN0P_/D
    eco.tcl: after: 6 setup and 0 hold endpoints below zero

That is worse than route 11's first round (-0.188 ns), so the run was stopped in its second round, and the
change is not kept. A likely reason, not checked, is that the factor also applies to every net that the slew
repair buffers, not only to the long nets of the reply queue.

Not done
--------

- The flow is not on main, because main's flow gives SIGNOFF PASS and this one does not.
- A clean clone of route 11's flow with the 0.5 ns margin was started beside route 11b and stopped in
  global routing once route 11b's first ECO round had read -0.173 ns.
- The run was made once, on this machine.
