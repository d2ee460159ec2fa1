Route 17: a delay cell and a buffer at the clk_vid4 scan clock mux, and an ECO fix stage (commit 06695b9)
=========================================================================================================

What was run: ``make signoff SIGNOFF_FLAGS=--record`` at eight threads in a copy of route 15's build folder, so
the RTL and the stages up to the detailed route are route 15's (runs/route-15.rst) and their content hashes
matched. The call started at commit 9589210 and was stopped at 17:43, once the ECO stage had written its
database and the final stage had begun. The same call at commit 06695b9 then went on in the same folder. The
ECO's inputs are the same at both commits, so its content hash matched, and the second call started at the new
fix stage and ran the fix, the final stage, the sign-off command and the own checks.

Cause and fix
-------------

Route 16 passed the sign-off command, but the clock report failed at ss on the clk_vid4 mean (3.538 ns, where
3.8 ns within 5% needs 3.61 ns) and on the scan-chain crossing from clk_vid2 to clk_vid4 (0.729 ns against 0.6
ns). Both came from the ``mux2_4`` that the ECO's second round put in for the clk_vid4 scan clock mux
(``u_clocking.u_vid4_mux.u_cell``), whose net read 0.807 ns of slew after the first round's split drivers had
given it four tree drivers to feed. The larger mux took 0.37 ns off every clk_vid4 sink. A ``clkbuf_16`` after
the ``mux2_2`` (trial 16e) was faster still, at 3.438 ns.

We probed the delay needed on 16e's second-round database with its own extraction at ss. A delay cell was put
between the mux and the ``clkbuf_16`` with ``insert_buffer``, and ``scripts/clock_report.tcl`` read the result:

====================  =============  ==============  =============
Delay cell             clk_vid4 mean  clk_vid4 skew   crossing skew
====================  =============  ==============  =============
none (16e)             3.438          0.504           0.833
``clkbuf_2``           3.646          0.494           0.625
``clkbuf_1``           3.697          0.452           0.574
``clkdlybuf4s15_2``    3.818          0.501           0.453
``clkdlybuf4s15_1``    3.847          0.494           0.424
``clkdlybuf4s18_1``    3.867          0.493           0.404
``dlygate4sd1_1``      3.893          0.572           0.379
``clkdlybuf4s25_1``    3.994          0.477           0.383
``clkdlybuf4s50_1``    4.318          0.415           0.708
====================  =============  ==============  =============

The crossing skew is the scan chain's step from lockup latch ``scan_lockup_6_0`` (clk_vid2) to
``u_playout.link_words[103]`` (clk_vid4), so it falls as the clk_vid4 mean rises, until near a mean of 4 ns the pair from
``u_reference.sync_held`` to ``u_playout.position[14]`` takes over. ``clkdlybuf4s15_2`` leaves the widest margin to the nearest of the three
limits. The ECO's second round now gives a clock net over the limit that a ``mux2`` drives a ``clkbuf_16`` beside
the mux for its loads, with a ``clkdlybuf4s15_2`` between the mux and the buffer (commit 9589210,
``flow/eco.tcl``, Long nets).

Trial 17a ran that second round alone on 16b's first-round route, as route 16 did, and then ``make signoff``. The
clock report passed at ss on the sign-off's parasitics (clk_vid4 mean 3.756 ns, skew 0.512 ns, crossing 0.515
ns), but the sign-off failed on two pins of one signal net::

    fail slew/func/ss_100C_1v60: 2 pins over; worst _18404__repeater13039/A 0.752 ns (at most 0.75),
        _43267_/Y 0.7519 ns (at most 0.75)

The second round had put a ``buf_8`` repeater halfway along ``_18404_`` (192 um to its farthest load), and route 16
passed with the same repeater. In 17a the route gave the stub from the driver, an ``o21ai_4``, 0.06 pF over about
95 um, and the ECO's own extraction after the round listed the same two pins (``eco.tcl: after, slow: 2
max_slew misses``). No round followed to mend them. The route of the last round moves nets that it never
touched, so any rule of that round can meet a late miss like this one.

The new ECO fix stage (``flow/eco_fix.tcl``, ``make eco-fix``, commit 06695b9) runs after the ECO. It extracts
the ECO's result again, gives every signal net over the limit at ss a ``buf_8`` beside its driver for all of its
loads, so that the driver sees only a short stub, and routes those nets with ``flow/eco_route.tcl``. A net that
is not a signal net is named and left. With no net over the limit the stage routes nothing. It has its own
content hash, so a change to it reruns it, the final stage and the sign-off, not the two ECO rounds::

    eco.tcl: fix_before, slow: 2 max_slew misses
    eco_fix.tcl: _18404_: _18404__driver_buffer13060 beside _43267_ (sky130_fd_sc_hd__o21ai_4) for 1 loads
    eco.tcl: after, slow: 0 max_slew misses

Runs
----

=======  =========  ===============================================================================
Run      Commit     What ran
=======  =========  ===============================================================================
17a      9589210    ECO round 2 alone on 16b's first-round route (in a copy of route 16's folder),
                    the clock report at ss on the ECO's extraction, then ``make signoff``:
                    SIGNOFF FAIL on ``electrical`` (2 pins, above).
17b      06695b9    ``make signoff`` in a copy of 17a's folder, which started at the fix stage.
17       06695b9    The result, in a copy of route 15's folder as described at the top.
=======  =========  ===============================================================================

Route 17's ECO database is byte for byte 17a's (the same MD5 sum), so its first round gave 16b's first-round
route again and its second round 17a's.

Stages of route 17
------------------

=====================  ===========  ==============================================================
Stage                   Elapsed      Result
=====================  ===========  ==============================================================
ECO round 1             1 h 01 min   16:07 to 17:08; edits 6 min, route with antenna rounds and SRAM
                                     input buffers 55 min
ECO round 2             34 min       17:08 to 17:43; edits 7 min, route 27 min, 2 slew misses at ss
                                     on its own extraction
ECO fix                 19 min       17:43 to 18:02; extraction and edits 4 min, route 15 min, 0 slew
                                     and 0 capacitance misses
final                   7 min        18:02 to 18:09
sign-off command        62 min       18:10 to 19:12
own checks              14 min       19:12 to 19:26
=====================  ===========  ==============================================================

Sign-off and own checks
-----------------------

``SIGNOFF PASS sdigw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. Lines of its report::

    pass setup/func/ss_100C_1v60 : 0.50119 ns (at least 0), u_config.u_reply_queue.send_slot[0]$_DFFE_PN0P_/Q
        to u_config.u_reply_queue.st_data[24]$_DFFE_PN0P_/D
    pass hold/shift/ff_n40C_1v95 : 0.059776 ns (at least 0), u_parser.line_data[7][15]$_DFF_P_/Q
        to u_parser.line_data[8][15]$_DFF_P_/D
    pass slew/func/ss_100C_1v60 : 0 pins over; worst u_bank2.u_sram/addr0[4] 0.7012 ns (at most 0.75)
    pass port_skew/func/ss_100C_1v60/clk_net : 0.25221 ns (at most 0.5), u_ingress.rx_ready$_DFF_PN0_/CLK at 3.322,
        mean 3.574; 0 of 182 port registers over

Every own check passes: scan shift (all 8 chains), reset X, video pairs (every pair positive at ss and ff, least
setup +1.927 ns and least hold +0.082 ns), the floorplan check (47 of 47) and the clock report at ss, tt and
ff. 17b gave the same own-check figures and ``SIGNOFF PASS sdigw: 30 passed``, the record of route 16's
runs/signoff.csv included.

==========================  ==========  ==========  ==========  ==========  ==========
Figure                       route 16    17a         route 17    route 17    route 17
                             at ss       at ss       at ss       at tt       at ff
==========================  ==========  ==========  ==========  ==========  ==========
clk_net mean                 3.574       3.574       3.574       2.003       1.337
clk_net skew                 0.492       0.492       0.492       0.292       0.190
clk_vid4 mean                **3.538**   3.756       3.756       2.023       1.331
clk_vid4 skew                0.272       0.512       0.512       0.290       0.165
clk_net port registers       0.252       0.252       0.252       0.151       0.101
video crossing skew          **0.729**   0.515       0.515       0.218       0.109
worst slew at ss             0.701       **0.752**   0.701
setup at ss                  +0.498      +0.501      +0.501
hold at ff                   +0.060      +0.060      +0.060
==========================  ==========  ==========  ==========  ==========  ==========

Bold figures miss their limit. The clk_vid4 skew passes with 0.088 ns to spare and the crossing skew with 0.085
ns. The skew is larger than route 16's: the latest sinks are the SRAM ``clk1`` pins (4.139 ns at ss on bank 0)
and the earliest ``u_playout.link_words`` flops (3.627 ns). We did not trace why the buffer's faster edge widens
the spread. The scan-chain pair from
``scan_lockup_6_0`` still sets the crossing skew, at +8.378 ns of setup and +15.453 ns of hold at ss, and the
functional crossings read at most 0.246 ns.

Other figures: 42,003 cells after synthesis (39,398 without buffers and ties), cell area 862,313 um2, power 177.5
mW at tt, static IR drop 0.043%, 0 DRC violations. ``--record`` wrote runs/signoff.csv.

``signoff run signoff/sdigw.toml --release`` in the same build folder at commit 5fb0963 gave ``SIGNOFF PASS sdigw:
30 passed; not applicable: frozen, rebuilt, levels, faults`` (19:27 to 20:21). The hand-off views, the
integration notes, the crossing report and the pin orders were renewed from this database, and the pin orders
did not change.

Layout of the final database (``scripts/layout_picture.py``):

.. image:: route-17-final.png

Not done
--------

- No call from an empty build folder. The stages up to the global route come from route 14 and the detailed
  route from route 15, and their content hashes match those of commit 06695b9.
- Commit 55f8f29 of trial 16e did not land, so the route 16 record names a commit that this repository does not
  hold. 16e's change is described there and in the table above.
