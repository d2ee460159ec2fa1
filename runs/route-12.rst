Route 12 (trial): strip repeaters in the tree stage (commit 182be8a)
====================================================================

What was run: branch ``resistance-aware`` at commit 182be8a, which is route 11's flow with one change in
``flow/clock_trunks.tcl``, on a copy of route 10's build folder. ``make signoff NUM_CORES=6`` (without
``--record``) rebuilt the tree stage and every stage after it, then ran the sign-off command and the own checks.
It ran at six threads, not the flow's eight. A clean clone of the same commit was started at eight threads
beside it and stopped in global routing once this trial's clock report had failed. None of this is on main.

Cause and change
----------------

On routes 8 and 10 the ECO put a clock buffer halfway along clk_vid4's SRAM strip, after the padding, which
made bank 2's and bank 7's ``clk1`` 0.2 ns later and took clk_vid4's skew at ss over 0.6 ns. The tree builder now
holds a strip to a root clock buffer's load (0.45 pF, wire at met3's capacitance and the pin buffers), and puts
the second buffer halfway along a longer strip itself, so that the padding plan sees it. Three strips got one::

    clock_trunks: clk_net_root strip 0, 2170 um and 0.470 pF, repeater at 1085 um
    clock_trunks: clk_vid4_root strip 0, 2198 um and 0.484 pF, repeater at 1099 um
    clock_trunks: clk_vid4_root strip 1, 2198 um and 0.484 pF, repeater at 1099 um
    clock_padding: clk_vid4 skew at ss 0.687 ns before balancing, 0.405 after, 8 cells
    clock_padding: clk_vid2 mean at ss 3.108 ns before, 4.001 after, target 3.899, ...
    clock_padding: clk_vid4 mean at ss 3.899 ns before, 3.899 after, target 3.899, padding none

With the repeaters clk_vid4's mean before padding is 3.899 ns, and the plan pads the other video clocks to it,
which leaves clk_vid2 at 4.001 ns on the placement estimate.

Results
-------

Setup came out well: -0.345 and -0.233 ns after the two timing repairs on route 11, +0.016 and +0.275 ns here,
and +0.188 ns before the ECO. ``SIGNOFF FAIL sdigw (not signed off): 29 passed; failed: antenna``::

    fail nets: 1 nets break an antenna rule: u_realigner.beat[27] on met1 at
        u_realigner.segment_data[15]$_DFFE_PP_/D (ratio 413.15, at most 400.00)

The ECO's last antenna round put one diode on that net, and the route after it left the same ratio. Setup is
+0.178 ns and hold +0.052 ns. Scan shift, reset X, video pairs and the floorplan check pass. The clock report
fails at ss:

==========================  ==========  ==========
Figure at ss                 route 11    trial
==========================  ==========  ==========
clk_net skew                 0.597       0.632 (missed)
clk_vid2 mean                3.790       3.998 (missed, 3.99 at most)
clk_vid4 mean                3.766       3.817
clk_vid4 skew                0.437       0.424
clk_net port registers       0.228       0.210
video crossing skew          0.440       0.507
==========================  ==========  ==========

tt and ff pass. The change is not kept: the repeaters raise the video means by 0.1 to 0.2 ns, and route 11
already met clk_vid4's skew without them, since its ECO put no repeater on a clock net.

Why the reply queue gains about 0.5 ns on the global routes here was not looked into. The clk_net padding plan
put 84 cells against route 11's 86, so the tree above the reply queue registers may differ as well.
