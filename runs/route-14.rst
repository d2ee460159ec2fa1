Route 14: the corrected RTL through the flow (commit 81ed8c0), not finished
===========================================================================

What was run: ``git clone`` of commit 81ed8c0, the RTL with the three corrections of design review C6 to C8, into
a new folder on a new machine, ``build`` linked to an empty folder, and one call of ``make final`` at eight
threads from 21:57 on 2026-12-24. The commits after 81ed8c0 up to be647ab change only the bench, the model, the
documents and one crossing reason in signoff/sdigw.toml, so no flow stage's inputs differ from theirs. The plan was
to follow with ``make signoff SIGNOFF_FLAGS=--record`` in the same folder once the tests had landed.

The run had not reached the ECO when the session's time for landing came (about 03:30), so this record gives
the stages that finished. The sign-off command and the own checks did not run, and nothing here is signed off.

The flow is route 13's (runs/route-13.rst). Only the RTL differs: ``sdigw_config`` drives the ``REORDER_DEPTH``
clear from its command stage, and ``sdigw_playout`` plays black after every frame-start message and gives the words
from the EAV to the SAV the next line's number and V bit.

Stages reached
--------------

=====================  ===========  ==============================================================
Stage                   Elapsed      Result
=====================  ===========  ==============================================================
synthesis               4 min        42,013 cells with the ten macros (route 13: 41,933)
floorplan               3 min
placement               26 min       beside bench jobs of the same session
clock tree              14 min
global route            2 h 10 min   no overflow; worst setup +0.340 ns and hold +0.051 ns on the
                                     routes at ss and ff after the second timing round
detailed route          1 h 20 min   0 violations after 14 iterations
antenna rounds          from 02:10   round 1: 166 nets, 352 diodes, detailed route again to 0;
                                     round 2: 31 nets, 98 diodes; rounds 3 and 4: the same 6 nets
                                     each time, 37 diodes each; round 4 running at the landing
=====================  ===========  ==============================================================

The global-route stage was the slow one. Its ``repair_design`` on the global routes took about 1 h 45 min of
the 2 h 10 min, one thread, over 55,000 nets (2,709 slew and 124 capacitance misses found, 1,157 buffers put in).
Run times were not recorded by stage for routes 11 and 13, so whether this machine or the RTL made it slower was
not found out.

The setup endpoint that binds at global route is the reply queue cone again (``st_data[30]``), as on routes 11
and 13. Lines of the stage log::

    post_global_route.tcl: timing2, slow: 69 max_slew misses
    post_global_route.tcl: timing2, slow: 14 max_capacitance misses
    worst slack max 0.340
    worst slack min 0.051

Rounds 3 and 4 of the antenna repair found the same 6 nets (7 pins) and put in 37 diodes each time, so the last
round may leave them, as the loop stops after five rounds. Which nets they are was not read before the landing.

Not done
--------

- The ECO, the final stage, the sign-off command and the own checks (scan shift, reset X, clock report, video
  pairs, final floorplan) were not run on the corrected RTL.
- The stage databases up to the global route are in this run's build folder, which is outside the repository.
  A later ``make signoff`` in a clone of a commit with the same flow inputs, with ``build`` linked to that folder,
  starts again from the detailed route, as the content hashes of the earlier stages match.
