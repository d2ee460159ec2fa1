Route 5: the flow on the sign-off's wire RC
===========================================

Route 5 is the whole flow again on the RTL and floorplan of route 4, with one change at its root: every stage now
estimates wires with the RC that the sign-off extracts at each corner, in place of the platform's single typical
values. It started from an empty build folder at commit ce03316 with ``make route`` at the flow's eight threads,
and every stage was built by make.

Wire RC
-------

Route 4's sign-off misses at ss (setup on the reply queue cone, 211 pins over the slew limit, and clock skew)
all came from nets and trees that the flow had sized, repaired or balanced and that the sign-off then found
slower. The flow estimated every corner with the platform's ``setRC.tcl``, while the sign-off extracts ss with
the kit's maximum RC rules and ff with its minimum rules.

``scripts/layer_rc_nets.tcl`` wrote, for each of the 54,878 routed signal and clock nets of route 4's final
database (ECO c), the resistance and wire capacitance from the sign-off's SPEF, with the wire length on each
layer and the cut count, one corner a session. ``scripts/layer_rc_fit.py`` fitted the per-layer values by least
squares over the 54,251 nets routed on met1 to met4 alone::

    layer_rc_fit: slow: 54251 nets, total capacitance 1059.7 pF (fit -1.32%, rms per net 15.0%), total resistance 6.92 Mohm (fit -0.57%)
    layer_rc_fit: slow: met1  0.1913 fF/um 1.6873 ohm/um
    layer_rc_fit: slow: met2  0.1721 fF/um 1.6861 ohm/um
    layer_rc_fit: slow: met3  0.2186 fF/um 0.2390 ohm/um
    layer_rc_fit: slow: met4  0.1943 fF/um 0.2357 ohm/um
    layer_rc_fit: fast: 54251 nets, total capacitance 868.7 pF (fit -0.81%, rms per net 13.4%), total resistance 3.89 Mohm (fit -0.57%)
    layer_rc_fit: fast: met1  0.1616 fF/um 0.9494 ohm/um
    layer_rc_fit: fast: met2  0.1354 fF/um 0.9488 ohm/um
    layer_rc_fit: fast: met3  0.1814 fF/um 0.1308 ohm/um
    layer_rc_fit: fast: met4  0.1659 fF/um 0.1289 ohm/um

The platform gives met1 and met2 0.893 ohm/um and met3 and met4 0.157 ohm/um at every corner, so the slow
corner's wires carry 1.9 and 1.5 times the resistance that the flow had assumed, and about 11% more
capacitance. The fast corner is close to the platform's values. The fit is ``flow/layer_rc.tcl``, applied by
``flow/set_layer_rc.tcl`` in every stage (``LAYER_PARASITICS_FILE``), in the padding plan, in the ECO and in
the estimate branches of the reports. The placed database reads, at ss with ideal clocks (``make timing``):

.. list-table::
   :header-rows: 1

   * - Wire RC
     - clk_net setup (ns)
     - Endpoints under the 5% goal
     - Worst cones
   * - Platform (route 4)
     - +0.209
     - 10
     - ``partial`` to ``pair`` +0.209, reply queue +0.425
   * - Fitted (route 5)
     - -0.159
     - 26
     - ``partial`` to ``pair`` -0.159, reply queue +0.047

The video clocks stay positive with margin (clk_vid +2.319, clk_vid2 +1.964, clk_vid4 +3.645 ns). The placement
was the same at four and eight threads (the same database, byte for byte).

Trials at placement
-------------------

Three changes for the reply queue cone were placed with the fitted RC at four threads, each in a build folder
of its own, and judged by ``make timing``:

.. list-table::
   :header-rows: 1

   * - Trial
     - clk_net setup (ns)
     - Endpoints below 0
     - What it showed
   * - A: fitted RC alone
     - -0.159
     - 3
     - the reply cone at +0.047 ns, ``partial`` to ``pair`` at -0.159 ns
   * - B: A and the registered reply bank (the retime branch)
     - -1.976
     - 240
     - the reply cone still starts at ``send_slot`` (+0.253 ns), since the slot select is not registered; the
       slice write side's ``pair_step`` to ``clear_*`` cones came out of synthesis 36 to 40 cells deep, against
       26 in A, and fell to -1.976 ns
   * - C: B and a fence for the reply queue at the west end of the central region
     - -2.251
     - 49
     - the reply cone leaves the list, but the capture cone from ``u_config.command_a`` into the slot registers,
       47 cells deep, falls to -1.484 ns, as the slot registers move 1 mm from the configuration registers
       that they capture

The reply queue's slot registers have deep logic on both sides, the capture of the read words and the word mux
to the status port, so a fence only moves the miss from one side to the other. B and C change the synthesized
netlist of the slice write side as well, since ABC maps the flat design as a whole. Neither is kept; the fence is
on the branch ``trialC`` of this repository. Route 5 takes A and leaves the reply cone to the repair after global
routing, which now has the sign-off's RC and a setup margin.

Setup margin after global routing
---------------------------------

On route 4 the worst setup slack went from -0.102 ns after the repair on the global routes to -0.522 ns on the
routed extraction, both with the platform's RC. The repair after global routing now keeps a setup margin of
0.3 ns (``SDIGW_GRT_SETUP_MARGIN``). Trial A went on to global routing at four threads without the margin, and
route 5 with it:

.. list-table::
   :header-rows: 1

   * - Global-route parasitics, fitted RC
     - Before repair
     - After repair, no margin (trial A)
     - After repair, 0.3 ns margin (route 5)
   * - Slew misses at ss, ff
     - 3,499, 42
     - 67, 2
     - 63, 2
   * - Capacitance misses at ss, ff
     - 70, 23
     - 11, 11
     - 11, 11
   * - Worst setup (ns), TNS (ns)
     - -1.727, -103.713
     - -0.040, -0.065
     - +0.236, 0.000
   * - Worst hold (ns)
     - -0.041
     - +0.052
     - +0.052

Before repair the fitted RC reads 3,499 slew misses and -1.727 ns, against 2,680 and -1.327 ns on route 4 with
the platform's. The misses left after the repair are the scan clock port (4.12 ns, which the ECO buffers), the
clock strip nets into SRAM pin buffers (``clk_net_tree_pin10/A`` at 1.53 ns, ``clk_vid4_tree_pin10`` to ``15``
at 0.86 to 0.93 ns), which repair_design does not touch, scan enable pins of one counter (1.01 ns) and a few
data pins behind long ``buf_16`` wires; the capacitance misses are SRAM ``dout1`` pins and the scan clock port.

The clock tree stage gave::

    clock_padding: clk_net  skew at ss 1.920 ns before balancing, 0.440 after, 66 cells
    clock_padding: clk_vid  skew at ss 0.382 ns before balancing, 0.382 after, 0 cells
    clock_padding: clk_vid2 skew at ss 0.203 ns before balancing, 0.203 after, 0 cells
    clock_padding: clk_vid4 skew at ss 0.459 ns before balancing, 0.375 after, 1 cells
    clock_padding: clk_net  mean at ss 3.469 ns before, 3.469 after, target 3.500, padding none
    clock_padding: clk_vid  mean at ss 2.143 ns before, 3.903 after, target 3.800, padding clkdlybuf4s50_2 clkdlybuf4s25_2 clkbuf_2 clkbuf_2 clkbuf_2
    clock_padding: clk_vid2 mean at ss 3.108 ns before, 3.849 after, target 3.800, padding clkdlybuf4s25_2 clkbuf_2 clkbuf_2
    clock_padding: clk_vid4 mean at ss 3.762 ns before, 3.894 after, target 3.800, padding clkbuf_2

and 203 hold buffers after the tree. Global routing ended without overflow (met1 27.72%, met2 27.36%, met3
25.89%, met4 12.21%, 6.70 m), and its antenna repair left four nets over the ratio with its 30% margin.

``scripts/clock_report.tcl`` on trial A's global-route database at ss, wires estimated with the fitted RC (no
SPEF), as an early look: clk_net mean 3.496 ns and skew 0.556 ns, clk_vid 4.037 and 0.499, clk_vid2 3.925 and
0.292, clk_vid4 3.943 and 0.385, west port registers within 0.115 ns of the mean, video crossing skew 0.487 ns.
Only the clk_vid mean misses (over 3.8 ns by 6.2%); the ECO takes clk_vid padding off while its mean at ss lies
more than 3% over the target. On route 4 the same early look had read a clk_net skew of 0.599 ns, and the
sign-off's parasitics then 0.852 ns.
