Repair 1: shift-mode port hold, repair after global routing and the ECO stage
==============================================================================

Route 2 signed off with three groups of misses that the flow never tried to repair: hold on the SDI outputs in
``shift`` (-0.344 ns at ss, 52 of 123 outputs), 8,483 slew and 73 capacitance misses at ss, and the setup and
hold misses that detailed routing left. This run adds the missing repairs to the flow. Every session ran at two threads
on the databases of route 2f (the clock tree and global route with the corrected hold repair) and route 2 (the
routed database).

Shift-mode port hold
--------------------

The flow's SDC timed the scan ports against scan_clk but left every functional port on its functional clock
alone. Sign-off's ``shift`` mode times them all against scan_clk with 40% of its period outside the block, and
the mean arrival of scan_clk spans the clk_net tree as well as the video trees. The SDI output registers sit on
early clk_vid leaves, so their hold against that mean is the tight one, and hold repair had never seen it.

``constraints/sdigw_flow.sdc`` now adds the shift budgets of sign-off (0 to 16 ns against scan_clk) to the
``rx_``, ``ref_``, ``st_`` and ``sdi`` ports, beside their functional ones. The draft of an earlier study did the
same and was taken after checking it against the ``[[timing.port]]`` entries and sign-off's ``shift`` SDC. The
port lists match: the ingress inputs and ``rx_ready``, the reference inputs, the status outputs and the SDI
words. We read the flow's SDC again on the route 2f tree (``4_cts.odb``, both corners, parasitics estimated from
placement) with the old and the new file:

.. list-table::
   :header-rows: 1

   * - Flow SDC
     - SDI paths against scan_clk
     - SDI below zero, ss
     - SDI below zero, ff
     - Worst SDI hold, ss and ff (ns)
   * - Before
     - 0
     - 0 of 80
     - 0 of 80
     - 0.481, 0.055 (against clk_vid)
   * - After
     - 160
     - 3 of 80
     - 76 of 80
     - -0.090, -0.220 (against scan_clk)

::

    Startpoint: u_link_mux1.sdi_word[4]$_DFF_PN0_
    Endpoint: sdi1_word[4] (output port clocked by scan_clk)
                     7.741    7.741   clock network delay (propagated)
                     8.620    8.620   clock network delay (propagated)
                              8.670 ^ u_ingress.beat_data[126]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                             -0.090   slack (VIOLATED)

``rx_ready`` and the status outputs stay positive against scan_clk (0.279 ns at ss, 0.017 ns at ff). The
figures on route 2f differ from sign-off's on route 2, whose tree had 3,585 hold buffers and the routed clock
nets. The clock tree stage was not rerun with the new SDC in this run. Global routing below read a
``4_cts.sdc`` that a session wrote from the new SDC on the route 2f tree.

Repair after global routing
---------------------------

``flow/post_global_route.tcl`` now runs ``repair_design`` (20% margin on slew and capacitance) and then
``repair_timing`` for setup and hold on the global routes' parasitics, both corners loaded, each followed by
detailed placement and an incremental global route of the changed nets. The antenna repair follows as before.
Both incremental rounds take ``-allow_congestion``, so an overflow reaches detailed routing, which refuses it
(DRT-0352), rather than stopping the stage. The margins are settings of their own in the GLOBAL ROUTE section,
since the stock ``SLEW_MARGIN`` and ``CAP_MARGIN`` also reach the repairs of earlier stages.

On route 2f with the new SDC, from ``make -f $FLOW_HOME/Makefile ... run RUN_SCRIPT=flow/global_route.tcl``::

    post_global_route.tcl: before, slow: 2698 max_slew misses
    [INFO RSZ-0039] Resized 2739 instances.
    [INFO RSZ-0038] Inserted 876 buffers in 1165 nets.
    [INFO RSZ-0032] Inserted 111 hold buffers.
    post_global_route.tcl: after, slow: 34 max_slew misses

.. list-table::
   :header-rows: 1

   * - Global-route parasitics
     - Before repair
     - After repair
   * - Slew misses, ss and ff
     - 2,698 and 19
     - 34 and 4
   * - Capacitance misses, ss and ff
     - 63 and 60
     - 7 and 6
   * - Worst setup slack (ns), TNS (ns)
     - -3.990, -21.477
     - -3.990, -6.361
   * - Worst hold slack (ns)
     - -0.243
     - 0.051
   * - Overflow
     - 0
     - no congestion report, no message
   * - Design area (um2, macros included)
     - 3,739,506
     - 3,757,568

Of the 34 slew misses at ss, 33 are clock pins (the scan_clk port and its first buffer at 1.72 ns, every SRAM
clock pin at 1.26 to 1.35 ns, clk_vid4 leaf buffers), which ``repair_design`` leaves to the tree. The
capacitance misses are six SRAM ``dout1`` pins (up to 80 fF against 27.6 fF, ``u_bank7.u_sram/dout1[25]``) and
the scan_clk port. The worst setup path is a flow-only one: through the lockup latch ``scan_lockup_6_0``, on
clk_vid2 in the flow's view, into the scan data pin of ``u_config_crossing.genlock_cycle[0]`` on clk_vid4.
Sign-off never times it, because ``scan_en`` is 0 in ``func`` and every register runs on scan_clk in ``shift``.

The run table gives the design area less the ten macros (2,845,385 um2), with taps and diodes, so it is not
comparable with the cell area after the tree given for route 2f. Antenna repair then left 17 nets over the ratio with its 30% margin, against 20 on route 2f. The figures after
repair were taken ahead of the antenna repair, whose diodes were not timed in this run. The incremental rounds
print nothing, and wrote no congestion report, which the router writes only on overflow. The stage took 84 min
while it shared two cores with the ECO session below (pin access 36 min, global routing 8 min, ``repair_design``
about 35 min, ``repair_timing`` 2.4 min, antennas 8 min). Pin access alone took 24 min in the first attempt,
which ran alone until the hook below crashed.

The first attempt counted misses with ``sta::max_fanout_violation_count``, which crashed openroad in
``sta::CheckFanouts::check`` (signal 11) after the first global route. Both scripts now count the lines of
``report_check_types -violators`` at each corner and keep the report under ``reports/``.

ECO stage
---------

``flow/eco.tcl`` is a stage of its own (``make eco``, hashed over ``flow/eco.tcl``, ``flow/pre_global_route.tcl``,
the flow's SDC and the ECO section of the settings). It reads ``5_2_route.odb``, before fill, so that repair and
legalization find free sites, and writes ``5_route.odb`` and ``5_route.sdc``, which the final stage fills and
streams. Its round:

- extraction of the routed database with the kit's rules (``rcx_patterns.rules``), one SPEF read into both
  corners, since the rules have one process corner
- the flow's SDC read again on those parasitics, so that port budgets count from the routed trees' mean arrivals
- a full global route with the stage's settings, then ``global_route -start_incremental``
- ``repair_design`` (10% margins) and ``repair_timing`` for setup and hold
- detailed placement with every unchanged cell ``LOCKED``, then ``PLACED`` again
- ``odb::dbWire_destroy`` on every net whose cells changed or moved or whose pins changed
- ``global_route -end_incremental``, ``detailed_route`` capped by ``SDIGW_ECO_ROUTE_END_ITERATION``, antenna rounds
  on a clean route only, fill, ``global_connect``, extraction and the same counts again

We developed it on the route 2 database, whose route still has 23,789 violations, with the round limit set to 0
on the command line. Extraction of the routed database took about 5 min. Figures at extraction, with the new
flow SDC:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - ff
   * - Slew misses
     - 6,745
     - 370
   * - Capacitance misses
     - 76
     - 64
   * - Fanout misses
     - 1
     - 1
   * - Worst setup slack (ns)
     - -4.219
     - -2.110
   * - Worst hold slack (ns)
     - -0.314
     - -0.435

Sign-off counted 8,483 slew and 73 capacitance misses at ss on the same route, with its own extraction and its
own SDCs. 16 setup and 79 hold endpoints were below zero. The repair then ran in the resizer's own view, with the
extracted parasitics on unchanged nets and none on new ones (EST-0027)::

    [INFO RSZ-0039] Resized 1726 instances.
    [INFO RSZ-0038] Inserted 565 buffers in 1528 nets.
        final |       0 |      19 |        0 |      2 |     6 |    +0.0% |   -4.259 |       -7.3 |       -7.3 |      2 |
    [INFO RSZ-0046] Found 112 endpoints with hold violations.
        final |       0 |     109 |            0 |    +0.0% |   0.050 |   0.000 | u_ingress.beat_data[81]$_DFF_P_/D
    eco.tcl: 128782 cells before, 129458 after, 70143 locked, 6028 nets rerouted

Hold repair took the SDI outputs against scan_clk among its first endpoints (``sdi1_word[1]`` at -0.271 ns),
and setup TNS fell from -14.1 to -7.3 ns, with the flow-only latch path above as the worst one.

The incremental global route was the hazard. In the first attempt the session had not set the stage's layer
adjustments, and ``global_route -end_incremental`` was still in ``mazeRouteMSMD`` after more than 20 min when it
was stopped. With ``flow/pre_global_route.tcl`` sourced, a second attempt was stopped after more than 14 min. The
script now calls ``global_route`` once before the edits. A separate session showed what that does on the routed
database: it routed no net (``Total wirelength: 0 um``, 9 s), since every net had wires, and it counted those
wires against the capacity (2,657,974 tracks left of 3,728,711). Moving 300 cells there and routing their nets
incrementally took under a second. In the third attempt the incremental route of the 6,028 changed nets took
about 30 min and ended with::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The changed nets lie where the route is densest (the SRAM pin edges and the strips), against capacity that the
dirty route already takes. Detailed routing then started on those guides. ECO_DRT

Not run
-------

- The clock tree stage was not rerun with the new SDC. Global routing read a ``4_cts.sdc`` written by a session
  from the new SDC on the route 2f tree, so hold repair after the tree has not yet seen the shift budgets.
- The repaired global route of route 2f was not routed in detail, and its timing after the antenna diodes was
  not reported.
- The ECO stage did not run to its end (see above). No sign-off run was made on any database of this run.
- Both stages ran through the ORFS ``run`` target with the flow's settings (global routing as
  ``FLOW_VARIANT=repair``), not through ``make global-route`` or ``make eco``, whose stamps did not match the
  copied databases. ``make -n eco`` lists the new stage between detailed routing and the final stage.
- The scripts add no pass or fail check of their own. An overflow left by the incremental rounds is stopped by
  detailed routing (DRT-0352), which was not exercised here.

Two findings are left for later work. The flow's worst setup path (-3.99 ns after global routing, -4.22 ns on the
routed database) runs from the lockup latch ``scan_lockup_6_0`` into the scan data pin of
``u_config_crossing.genlock_cycle[0]`` under the functional clocks. The flow leaves ``scan_en`` free, so it times
that path, while sign-off never does. Every repair spends its setup rounds on it. The flow's SDC also drops hold
between different video clocks, so the flow's repair does not see that part of ``func``, which sign-off times
one corner at a time.
