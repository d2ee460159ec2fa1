Route 6: route 5's flow with the committed ECO (commit fe6f6f9)
===============================================================

What was run: ``make signoff`` in a worktree of commit fe6f6f9 with an empty build folder, on a new machine,
at eight threads. Synthesis to detailed routing reproduced route 5 (detailed routing stopped at round 20, as on
route 5). The ECO stage ran its two rounds as committed (halfway repeaters on long nets, SRAM output buffers
from 95% of the limit). ``SIGNOFF_FLAGS`` was left empty, so runs/signoff.csv was not renewed.

ECO, its own extraction at ss (tool lines)::

    eco.tcl: after, slow: 114 max_slew misses          (round 1)
    eco.tcl: after, slow: 2 max_slew misses            (round 2)
    eco.tcl: after, slow: 0 max_capacitance misses
    eco.tcl: after, slow: worst max slack 0.181 ns at u_config.u_reply_queue.st_data[26]$_DFFE_PN0P_/D
    eco.tcl: after, slow: worst min slack 0.413 ns at u_parser.line_data[2][28]$_DFF_P_/SCD

Sign-off: ``SIGNOFF FAIL sdigw (not signed off): 28 passed; failed: electrical; open: record``.

- setup +0.181 ns, hold +0.050 ns, power 177.37 mW, cell area 859,270 um2.
- slew: 2 pins at ss in both modes, ``clk_net_tree_trunk3_1/A`` at 0.864 ns and its antenna diode
  (route 5: 45 pins at ss and 7 at tt); tt and ff pass.
- capacitance passes; the pending row for it failed as stale and is removed.
- record: runs/signoff.csv still holds route 4's figures.

Own checks on the final netlist and database: scan shift (8 chains, SRAM selects held) PASS, reset X PASS,
floorplan 47 of 47 PASS, video pairs PASS at ss and ff. The clock report FAILS: clk_net skew 0.974 ns at ss
and 0.717 ns at tt, clk_vid4 skew 0.931 ns at ss; ff passes.

Clock skew cause, read on route 6's global-route database: the latest clk_net sink,
``u_frame_crossing.frame_valid`` (3.878 ns on the placement estimate, 4.296 ns at sign-off), hangs from a
``clkinv_8`` mid whose net spans 625 um north to south, and the root inverter at the mux drives
``clk_net_tree_trunk3_1`` 1.6 mm away. Clock nets may route on met1 and met2, whose resistance at ss is about
7 times that of met3 and met4, on which the trees are estimated. An estimate with ``read_guides`` and
``estimate_parasitics -global_routing`` read a clk_net mean of 2.046 ns and was not used.

Tree-stage trial (branch trees, commit 14d6a8e), stopped in detailed routing at the session's end: clock nets
on met3 and met4 only, SRAM clock strips driven from their middle through stretch buffers, and a padding window
of 0.25 ns. Its padding plan gave clk_net skew 0.347 ns and clk_vid4 0.331 ns on the estimate, but the strip
buffers raised the clk_vid4 mean to 4.252 ns before padding, and the plan then padded all video clocks to it,
over 3.8 ns by more than 5%. It is not in main. Next: keep the clock layers, and give the strips fewer levels
or a lighter balance so that the video means stay within 5% of 3.8 ns.
