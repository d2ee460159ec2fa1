SDIGW integration notes
=======================

SDIGW is a hard block of 3,436.045 by 2,150.530 um in sky130hd that takes one ST 2110-20 stream from a 10GbE
MAC on its west edge and drives four HD-SDI serializers on its east edge. The edge chip holds two instances, one
per 10GbE port.

The figures below come from the final database of route 17 and the parasitics that the sign-off command
extracted from it, and are marked (route 17). The block is signed off. Route 17's sign-off run gives SIGNOFF
PASS, with all 29 checks that apply passing, DRC and LVS among them. The project's own checks pass as well:
scan shift, reset X, the clock report at ss, tt and ff, video pairs and the floorplan check (47 of 47).

Pins
----

Signal pins sit on all four edges, each group on the edge that faces its neighbour. West and east pins are on
met3, 0.30 um wide along the edge and 1.0 um deep. North and south pins are on met2, 0.14 um wide and 1.0 um
deep. Offsets are pin centres in um from the die's south-west corner, along the edge.

.. list-table:: Pin groups (route 17)
   :header-rows: 1

   * - Group
     - Edge
     - Pins
     - Offsets (um)
     - Neighbour
   * - ``rx_data[127:0]``, with ``clk_net`` and ``rst_net_n`` between bits 64 and 63
     - west
     - 130
     - 664.02 to 1,549.38
     - MAC
   * - ``rx_valid``, ``rx_sop``, ``rx_eop``, ``rx_empty[3:0]``, ``rx_error``, ``rx_ready``
     - west
     - 9
     - 602.14 to 656.54
     - MAC
   * - ``sdi0_word[19:0]``, ``sdi1_word[19:0]``
     - east
     - 40
     - 1,107.38 to 1,935.62
     - serializers 1 and 2
   * - ``clk_vid``, ``rst_vid_n``
     - east
     - 2
     - 1,085.62 and 1,064.54
     - video clock and reset
   * - ``sdi2_word[19:0]``, ``sdi3_word[19:0]``
     - east
     - 40
     - 215.22 to 1,043.46
     - serializers 3 and 4
   * - ``ref_frame_sync``, ``ref_media_time[31:0]``
     - north
     - 33
     - 3,086.37 to 3,401.47
     - video reference
   * - ``st_valid``, ``st_last``, ``st_data[31:0]``
     - south
     - 34
     - 14.03 to 119.83
     - status stream
   * - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - 19
     - 123.05 to 184.23
     - tester

The pin orders for both neighbours are generated from the final database by ``make pin-orders``
(``scripts/pin_orders.tcl``), which also fails if any pin has left its planned edge:

* ``doc/pin_order_mac.tcl`` and ``doc/pin_order_mac.csv`` for the MAC on the west edge,
* ``doc/pin_order_serializers.tcl`` and ``doc/pin_order_serializers.csv`` for the serializers on the east edge.

Each lists the pins from north to south with name, direction, edge, offset, layer and width, and the Tcl file
holds one ``place_pin`` command a pin. The neighbour's facing pins take the same offsets. The ports themselves,
their clocks and their protocols are described in the SDIGW interface document, Ports section.

Clocks
------

``clk_net`` (78.125 MHz) enters on the west edge and ``clk_vid`` (74.25 MHz) on the east edge. ``clk_vid2``
and ``clk_vid4`` are divided inside the block from the ``clk_vid`` port buffer and never leave it. ``scan_clk``
(25 MHz) enters on the south edge and clocks every scan flop in shift mode. clk_net and the video clocks are
asynchronous to each other, and every path between them is listed in the crossing report (Clock-domain
crossings), which ``make crossing-report`` writes with the worst arrival of each crossing at ss.

Insertion delay counts from the clock port, through the port buffer, the scan clock mux and, for the divided
clocks, the divider. The SDI output registers launch on clk_vid, so the serializers see data relative to the
mean clk_vid arrival plus the register's offset from it. The serializers were planned against 3.8 ns, and
clk_net against 3.5 ns.

.. list-table:: Mean insertion delay at the registers, ns (route 17)
   :header-rows: 1

   * - Clock
     - Target at ss
     - ss
     - tt
     - ff
     - Skew at ss
   * - clk_net
     - 3.5
     - 3.574
     - 2.003
     - 1.337
     - 0.492
   * - clk_vid
     - 3.8
     - 3.758
     - 2.066
     - 1.380
     - 0.432
   * - clk_vid2
     - 3.8
     - 3.864
     - 2.071
     - 1.354
     - 0.321
   * - clk_vid4
     - 3.8
     - 3.756
     - 2.023
     - 1.331
     - 0.512

The figures are those of ``scripts/clock_report.tcl`` on the sign-off's parasitics, over every sink, SRAM clock
pins included, and count from the clock port. Every mean is within 5% of its target at ss, and every skew is
within the specification's 0.6 ns at all three corners, so the clock report passes. The largest skew is that of
clk_vid4 at ss, whose latest sinks are SRAM clock pins (``u_bank0`` at 4.139 ns). At tt and ff no skew is
over 0.292 ns. The SDI output registers sit within 0.100 ns of the clk_vid mean at ss (0.058 ns at tt, 0.037 ns
at ff), read from the same arrivals in a session of their own, so the serializers can be matched to the clk_vid
mean of this table.

Resets
------

Both resets are active low and asserted asynchronously. Each is released through a two-flop synchronizer on
its own clock, so the domain leaves reset on the second edge of that clock after the pin rises, and the clock
must be running then. ``rst_vid_n`` also clears two clk_net flops (``video_alive``), so the write side accepts
no rows during a video reset, and it must be held low for the least width that the SDIGW interface document
gives (Ports).

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Domain
     - Release
   * - ``rst_net_n``
     - clk_net: ingress, parser, config, tracker, realigner, slice buffer write side
     - two clk_net edges after the pin rises
   * - ``rst_vid_n``
     - clk_vid, clk_vid2, clk_vid4: divider, reference capture, play-out, framers, link muxes
     - two clk_vid edges after the pin rises, aligned to the first clk_vid4 edge

The two resets need no order. A reset of one side alone leaves the other running, as the specification's
Resets section tabulates. Whichever side leaves reset last, the net side sends the video settings once both are
out of reset, and play-out starts at the first ``ref_frame_sync`` after they are loaded. The SDI words are 0
until then. A net reset returns ``GENLOCK`` to its reset value on the net side only, so the controller writes it
again after a net reset. While ``scan_mode`` is 1 the reset synchronizers pass their pins straight through, so
the tester must hold both resets high while it shifts.

Scan and test modes
-------------------

Two modes are timed. In the functional mode ``scan_mode`` and ``scan_en`` are 0. In shift mode both are 1, the
four clock muxes pass ``scan_clk`` to every tree, and the divider is held.

.. list-table:: Scan chains (route 17)
   :header-rows: 1

   * - Chains
     - Flops each
     - Clock trees
     - Lockup latches
   * - 0 to 5
     - 1,929 or 1,930
     - clk_net
     - none
   * - 6 and 7
     - 712 each
     - clk_vid, clk_vid2, clk_vid4
     - one each

``scan_in[n]`` feeds the first flop of chain n and ``scan_out[n]`` is driven by its last flop. The chip's test
controller drives ``scan_clk``, ``scan_mode``, ``scan_en`` and the chains. The functional clocks may keep
running, because in shift mode they reach only the two divider flops, which ``scan_mode`` holds at 0. The
divider flops are not scan flops, and the SRAMs are not in the chains. ``scan_mode`` holds both chip selects of
every bank high, so a test neither writes nor reads the slice buffer.

Capture with ``scan_mode`` 1 and ``scan_en`` 0 is not constrained or signed off. A pattern set that uses it
must be timed by the chip team against ``scan_clk`` first.

Power
-----

The block has two supply pins, ``VDD`` and ``VSS``, both as horizontal met5 straps 1.6 um wide that run from
x = 4.14 um to x = 3,431.60 um. There are 78 ``VDD`` and 79 ``VSS`` straps. Straps of one net repeat every
27.2 um, and the two nets alternate 13.6 um apart, with the top ``VSS`` strap at y = 2,139.84 um and the top
``VDD`` strap at y = 2,126.24 um. Inside the block, met4 straps at a pitch of 27.14 um connect the met5 straps
to the met1 rails and stop at each SRAM, whose met4 supply bars the met5 straps cross.

The chip grid connects on met5. The abstract obstructs met1 to met4 over the whole die, and met5 everywhere but
along the supply straps, where it is open across the whole width. The chip's met5 straps therefore lie on the
block's straps and cross the block, so the block must be placed at a y that puts its straps on the chip's
27.2 um met5 pitch with matching nets. Chip met4 straps stop at the block edge and connect to the chip's met5
straps outside it.

Static IR drop
--------------

The specification allows a static drop of 3% per rail, and the drops of the chip grid and the block's own grid
add. We split the 3% so that the block takes at most 0.5% (9 mV at 1.8 V) from its met5 pins and the chip grid
at most 2.5% (45 mV) up to those pins.

.. list-table:: Static drop with ideal supplies at the met5 pins, each SRAM at 6 mW (route 17)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share
   * - ``VDD``
     - 0.779 mV (0.04%)
     - 0.5%
   * - ``VSS``
     - 0.727 mV (0.04%)
     - 0.5%

The sign-off's power check gives 177.5 mW for the block on the workload run at tt (route 17). The
SRAMs' share rests on their typical view and the 6 mW each that the sign-off configuration states, so it is an
estimate.

Boundary timing
---------------

Port budgets are the time that the neighbour takes outside the block. They count from the mean clock arrival at
the block's registers, so the neighbour's clock is taken to arrive at its own registers at that same mean. Every
input is driven by a ``sky130_fd_sc_hd__buf_2`` and every output drives 10 fF.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``rx_*`` inputs, ``rx_ready``
     - clk_net, 12.8 ns
     - 8.3
     - 8.3
   * - ``st_*``
     - clk_net
     -
     - 6.4
   * - ``ref_*``
     - clk_vid, 13.468 ns
     - 5.4
     -
   * - ``sdi*``
     - clk_vid
     -
     - 6.1
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - clk_net
     - 5.12
     - 5.12
   * - ``scan_in[7:6]``, ``scan_out[7:6]``
     - clk_vid
     - 5.387
     - 5.387
   * - ``rst_net_n``, ``rst_vid_n``
     - none, asynchronous
     - 12.8 to the synchronizers, no hold check
     -
   * - ``scan_mode``, ``scan_en``
     - static
     - held at 0
     -

.. list-table:: Shift mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``scan_in*``, ``scan_out*``
     - scan_clk, 40 ns
     - 16.0
     - 16.0
   * - ``rx_*``, ``ref_*``, ``rx_ready``, ``st_*``, ``sdi*``
     - scan_clk
     - 16.0
     - 16.0
   * - ``scan_mode``, ``scan_en``, ``rst_net_n``, ``rst_vid_n``
     - static
     - held at 1
     -

Hand-off views
--------------

``make views`` builds the views from the database and parasitics that ``make signoff`` leaves, and
``make check-views`` loads each of them in OpenROAD and fails on any warning or error.

.. list-table:: Views in build/views
   :header-rows: 1

   * - File
     - Content
   * - ``sdigw.gds``
     - layout, the flow's stream-out of the final database
   * - ``sdigw.lef``
     - abstract: pins, supply straps, met1 to met4 obstructed over the whole die and met5 but for the straps
   * - ``sdigw_ss_100C_1v60.lib``, ``sdigw_tt_025C_1v80.lib``, ``sdigw_ff_n40C_1v95.lib``
     - timing models of the functional mode, one per corner, with ``VDD`` and ``VSS`` as pg pins
   * - ``sdigw.v``
     - netlist of the final database, with the antenna diodes and without fill, tap and decap cells
   * - ``sdigw_ss_100C_1v60.spef``, ``sdigw_tt_025C_1v80.spef``, ``sdigw_ff_n40C_1v95.spef``
     - parasitics extracted by the sign-off run, one per corner
   * - ``sdigw_func.sdc``, ``sdigw_shift.sdc``
     - constraints of both modes, standing alone

The SDC of the block measures each port budget from the register nearest the mean clock arrival, which it finds
with a helper of the sign-off installation. The handed-off SDC instead names that register's clock pin in
``-reference_pin``, chosen with all three corners loaded, and states in a comment the mean arrival and that
pin's own arrival at each corner. A tool without ``-reference_pin`` adds the corner's mean arrival to every
delay of that clock.

The handed-off SDC leaves the clocks ideal, as the block's own ``constraints/sdigw_func.sdc`` does. A reader that
times the netlist with the SPEF must set them propagated, because the trees are built. The SDC carries the
block's OCV derates (0.95 early and 1.05 late, and 0.9 and 1.1 on the SRAM's cell delays), which a chip flow may
replace with its own. The timing models carry no OCV derate and no input driver, and their SRAM arcs come from
the SRAM's typical view at every corner, so figures through an SRAM are estimates.

What was checked
----------------

Run on the final database of route 17 and the parasitics of its sign-off run:

* ``make views`` and ``make check-views``: every view loaded without a warning or an error, the abstract with
  the kit's LEF and its 307 signal pins matched by the three models, the netlist linked, and both SDCs with
  their clocks. The GDS in the views is the one that the sign-off's DRC and LVS read.
* ``make pin-orders``: all 307 signal pins on their planned edges, 139 for the MAC and 82 for the serializers.
  Both pin orders were written again unchanged.
* ``make crossing-report``: 113 crossing and asynchronous input paths in 19 groups, each with a scheme, the worst
  at 8.275 ns of slack against its 12.8 ns bound at ss (the acknowledge of the frame-start handshake, from
  clk_net to clk_vid4).
* ``make video-pairs`` (ss and ff): all nine ordered pairs of video clocks timed and positive, the least being
  setup +1.927 ns (clk_vid to clk_vid2 at ss) and hold +0.082 ns (clk_vid2 to clk_vid at ff). The pairs
  clk_vid2 to clk_vid4 and clk_vid4 to clk_vid have one path each, through the scan chain.
* The project's own checks on the final netlist and database: scan shift (all 8 chains), reset X, the clock
  report at all three corners, as the Clocks section gives, and the floorplan check (47 of 47) pass.
* The handed-off netlist, SPEF and SDC of each mode, read into OpenSTA (``sta``) with the kit's cell Liberty of
  the corner and the SRAM's typical Liberty, one corner and mode a session, and their worst setup and hold slack
  compared with the sign-off's own timing of the same database. With ``set_propagated_clock [all_clocks]`` the
  views give the sign-off's worst slacks, as the table shows. The two setup figures that differ in func mode, at
  tt and ff, are both on ``rx_valid``, whose budget counts from the reference pin. That pin arrives 0.005 ns
  after the clk_net mean at both corners, so the views read up to 0.005 ns less there. With the clocks left
  ideal, as handed off, the figures are those of the last two columns. With the clocks propagated and no derate,
  func mode at ss reads setup +1.156 ns and hold +0.596 ns.
* The sign-off command on the same database: SIGNOFF PASS, every one of its 29 checks that apply passing.
  Routing, DRC and LVS are clean, no pin is over the slew, capacitance or fanout limits, setup and hold are
  positive in both modes at every corner, and port budgets and port register skew are within its bars. The same
  command with ``--release`` on this build folder also passes.

.. list-table:: Worst slack of the handed-off views, ns (route 17)
   :header-rows: 1

   * - Mode
     - Corner
     - Sign-off setup
     - Sign-off hold
     - Views setup
     - Views hold
     - Ideal clocks setup
     - Ideal clocks hold
   * - func
     - ss
     - +0.501
     - +0.382
     - +0.501
     - +0.382
     - +0.672
     - +0.703
   * - func
     - tt
     - +2.907
     - +0.139
     - +2.903
     - +0.139
     - +3.113
     - +0.309
   * - func
     - ff
     - +3.342
     - +0.060
     - +3.337
     - +0.060
     - +3.493
     - +0.164
   * - shift
     - ss
     - +10.706
     - +0.382
     - +10.706
     - +0.382
     - +10.943
     - +0.703
   * - shift
     - tt
     - +14.358
     - +0.139
     - +14.358
     - +0.139
     - +14.470
     - +0.309
   * - shift
     - ff
     - +15.794
     - +0.060
     - +15.794
     - +0.060
     - +15.873
     - +0.164

Not checked:

* The GDS is copied, not loaded, by ``make check-views``. The sign-off's DRC and LVS read it, and both pass on
  route 17.
* Metal density, which the sign-off's DRC does not check, and the inside of the SRAMs, which its DRC and LVS
  take as the kit's black boxes.
* The timing models were not compared against a flat timing run of the block in a chip context.
* Capture in test mode, and any chip-level path into or out of the block.
* The signal pins lie under the abstract's met2 and met3 obstructions, as ``write_abstract_lef`` draws them.
  Whether the chip's router reaches them, and whether its grid generator joins the met5 straps, was not tried.
