SDIGW design review
===================

The plan was reviewed before design work by reviewers who had only the statement of work and the plan. They worked
concrete cases through it and reported the faults they could show. A second set of cases came later from a reading
of the plan and the requirements. The plan and the specification were fixed for every finding that held. Each row
names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run
   * - R1
     - serious
     - Macros turned 90 degrees put their met4 supply bars east-west, parallel to the met5 straps, so at the
       27.2 um strap pitch no position connects both nets and all ten SRAMs float.
     - Macros stay R0 or MX, in three rows of 3, 4 and 3 with shared write and read strips.
     - check_power_grid on both nets at the floorplan, the floorplan check of macro orientation in CI, sign-off
       grid and macros
   * - R2
     - serious
     - A fixed slot per line parity drops one packet per line pair, and a sender spread over the whole frame
       drifts 1.33 ms a frame, so 98% of packets miss any 512-row window.
     - One ring of lines end to end, written between the previous occupant's read and the row's own read, each
       with a guard. ST 2110-21 gapped arrival is required and the arrival window is derived.
     - Murphi buffer-window model, bench runs ``workload`` and ``window_edges``
   * - R3
     - serious
     - A reply queue that keeps ``rx_ready`` high while one largest reply fits overflows with one configuration
       packet in flight and one more started in the two beats after ``rx_ready`` falls.
     - 17 words reserved at classification, ``rx_ready`` high only while free space less reserved words is at
       least 34.
     - bench run ``reply_burst``
   * - R4
     - serious
     - A post-reset clear walking all 512 addresses meets the running reader after about 1.45 us, and a one-row
       guard misses the 2.6 rows of synchronizer lag and write latency.
     - Slots are cleared behind the reader under the same window, with a guard of 4 steps derived in the
       specification.
     - Murphi buffer-window model, the collision assertion in the SRAM model, active in every run
   * - R5
     - serious
     - A single toggle per configuration update loses one of two writes a beat apart, can tear a value, and a net
       reset that clears the toggle makes the video side load defaults mid-frame.
     - Four-phase request and acknowledge, load on a rising request only, latest value sent after each
       acknowledge.
     - bench run ``genlock``
   * - R6
     - serious
     - Reset synchronizers on the scan chains reset their whole domain each time a 0 is shifted through the
       second stage.
     - The reset synchronizer passes its reset pin through while ``scan_mode`` is 1.
     - ``scripts/scan_shift.py`` in ``make signoff``: a pattern shifted through all eight chains in shift mode.
       Passed on the netlist after the tree (runs/route-1.rst), on the routed netlist of route 2
       (runs/route-2.rst) and on the final netlists of route 4 and route 5 (runs/route-4.rst, runs/route-5.rst)
   * - R7
     - serious
     - The clk_vid4 far sink at ss adds up to about 4.9 ns through a second mux and a divider with reset, so a
       3.8 ns mean with 0.6 ns skew is out of reach.
     - Divider clocked from the port buffer ahead of the scan mux, plain flops with synchronous clear, a read strip
       trunk of about 2.3 mm.
     - ``scripts/clock_report.tcl`` in ``make signoff``: insertion delay, skew and crossing skew at ss, tt and ff.
       Run after the tree with estimated parasitics (runs/route-1.rst), on the routed route 2 (4.89 to 5.08 ns at
       ss, missed) and on the final databases of route 4 and route 5 with the sign-off's parasitics: clk_vid4
       3.935 and 3.864 ns at ss, inside 5% of 3.8 ns, with its skew of 0.658 and 0.932 ns at ss still over
       0.6 ns (runs/route-4.rst, runs/route-5.rst). On the final database of route 13 with the sign-off's
       parasitics: clk_vid4 3.766 ns at ss, skew 0.437, 0.241 and 0.160 ns at ss, tt and ff, met
       (runs/route-13.rst). On route 16, the corrected RTL, the skew is met (0.272, 0.188 and 0.114 ns), but the
       mean at ss is 3.538 ns, under 3.8 ns within 5%, after the ECO sized up the clk_vid4 scan clock mux
       (runs/route-16.rst). On route 17 the ECO puts a ``clkdlybuf4s15_2`` and a ``clkbuf_16`` after that mux
       instead: mean 3.756 ns at ss, skew 0.512, 0.290 and 0.165 ns at ss, tt and ff, met (runs/route-17.rst)
   * - R8
     - serious
     - The divider phase follows the clk_vid cycle on which the video reset is released, so the first EAV can leave
       0 to 3 samples apart against the same sync.
     - The link mux delays all four links by 0 to 3 words from the phase measured at each sync.
     - bench run ``video_phase``
   * - R9
     - moderate
     - A generated clock on a divider flop's own output crashes the tree builder.
     - Generated clocks on a clock buffer after each divider flop.
     - ``make cts`` on the full design (routes 1 and 2)
   * - R10
     - moderate
     - A Gray-coded pair and row count flips several bits at its wraps and jumps at a video reset, so the write side
       can read a position far ahead.
     - One step count that steps by one modulo 16, a 20-bit copy on the net side, nothing accepted while the video
       side is in reset or without a frame-start message.
     - Murphi buffer-window model, bench run ``video_reset``
   * - R11
     - moderate
     - A redundant ST 2022-7 copy on the same port needs 2 x 5.33 Gb/s, more than the ingress carries.
     - Removed. One active filter, other enabled filters count standby sources.
     - bench run ``standby``
   * - R12
     - moderate
     - Port registers targeted at 0.5 ns from the mean at ss leave no margin against the 0.5 ns sign-off bar at
       every corner.
     - Target 0.3 ns, measured at ss, tt and ff.
     - ``scripts/clock_report.tcl`` in ``make signoff``: port register offsets at ss, tt and ff. Run after the
       tree at ss with estimated parasitics: 0.280 ns in route 1. On the routed route 2: 0.778, 0.440 and 0.287 ns
       at ss, tt and ff, missed at ss and tt. On the final database of route 4: 0.288, 0.175 and 0.127 ns, met;
       on route 5: 0.300, 0.191 and 0.122 ns, met; on route 7: 0.370, 0.239 and 0.164 ns, missed at ss, with
       ``u_config``'s branch on the early side of the clk_net spread; on route 8: 0.464, 0.271 and 0.187 ns,
       missed at ss, after the ECO's root repeater made that branch 0.19 ns earlier (runs/route-8.rst). The
       sign-off's own bar of 0.5 ns passes (0.485 ns at ss). On route 13, with resistance-aware global routing
       and no clock repeater from the ECO: 0.229, 0.140 and 0.096 ns, met at every corner (runs/route-13.rst). On
       route 16, the corrected RTL, with the ECO's swap of the earliest branch's balance cell: 0.252, 0.151 and
       0.101 ns, met (runs/route-16.rst), and the same on route 17 (runs/route-17.rst)
   * - S1
     - serious
     - A row count that stands still in blanking gives no genlock offset at which every row can be written: line
       2n+1 row 0 needs the pair's read to start after 18.8 us, line 2n+3 row 31 needs it before 16.5 us.
     - The crossed count steps every two clk_vid4 cycles over the whole raster, blanking included, and both window
       edges are measured in these steps. The arrival window is then 36 steps wide for 1200-byte packets at a
       guard of 4 (specification, Arrival window).
     - Murphi buffer-window model, bench runs ``workload`` and ``window_edges``
   * - S2
     - serious
     - A video reset alone returns the video copy of the genlock offset to its reset value, and nothing sends it
       again, so play-out restarts 2.5 lines early and every row is dropped as late.
     - The net side sends every video setting again after each video reset, and play-out stays in re-locking until
       they are loaded.
     - bench run ``video_reset``
   * - S3
     - serious
     - A source switch or a sender restart puts every new sequence number outside the window, so good packets are
       counted late for up to an hour, or a jump forward counts billions of false losses.
     - The window restarts, with no losses counted, at the first packet after a filter switch or an SSRC change,
       and at two consecutive far packets in sequence with each other.
     - Murphi tracker model, bench run ``sequence``
   * - S4
     - serious
     - The R3 rule counts words but not the classification delay. A start at the pins is allowed on the queue
       state of 4 cycles before, and its reply is reserved 7 cycles after, so three shortest configuration packets
       can start inside one 11-cycle span, and 34 free words cover only two largest replies.
     - The queue holds three whole replies, and ``rx_ready`` is 1 only while it holds no reply and none is
       reserved. A configuration packet holds at most one read command.
     - bench run ``reply_burst``
   * - S5
     - serious
     - Found by the bench. A clearing pointer that walks the ring in order reaches row 32 of an odd line only after
       row 31, whose window opens 239 steps later, so rows 32 to 239 of odd lines and rows 0 to 31 of even lines
       from line 2 on were dropped as early while inside their window.
     - The pointer clears slots in the order in which their windows open, two a step.
     - bench run ``window_edges``, a directed simulation of every row class at both edges
   * - S6
     - serious
     - Found by the buffer-window model. A frame-start request still high when the net side leaves reset is taken
       after the release, with a position 16 or more steps old or from a raster that has re-locked since.
     - The net side acknowledges such a request and drops it, and takes messages again once it has seen the request
       low.
     - Murphi checks ``buffer_net_reset`` (the rule) and ``buffer_stale_request`` (the counterexample)

Revision after the first full pass
----------------------------------

The first full pass showed that the three-row floorplan cannot route, and the plan was revised to two rows facing
a central region with the read data leaving along outer strips to an east column. The revised plan was reviewed
in the same way, by working cases through it against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run
   * - F0
     - serious
     - Found by the first full pass. The macros obstruct met1 to met4 over their whole area, so in three rows
       (3, 4 and 3) about 290 nets had to pass the middle row's 60 um gaps. Global routing converged only with
       every track of met2 to met4, and detailed routing left 23,789 violations after four rounds.
     - Two rows of four macros facing a central region, R0 in the north and MX in the south, with their read
       data in outer strips joined by an east column, and a middle pair at the central region's east end. No
       row separates a macro's pins from the logic they serve.
     - ``scripts/check_floorplan.py`` in CI (rows, orientation, pairs, pin sides). Route 4 and route 5 run
       records: global route without overflow at the platform's layer adjustment, and the sign-off's routing,
       DRC and LVS checks passed on both final databases. Route 4's detailed route reached zero violations after
       18 rounds; route 5's stopped at round 20 with four violations between two nets, which its ECO routed
       again
   * - F1
     - wrong
     - ``rx_ready`` clocked at 3.5 ns with 0.78 ns clock-to-Q reaches the pin at 4.28 ns, past 12.8 - 8.3 - 0.384
       = 4.116 ns.
     - None needed. The port budgets are held against the mean clock arrival, so the flop's offset from the mean
       sets the slack (about +3.3 ns), and the 0.3 ns window stands.
     - Sign-off slack and clocks on the routed design, ``scripts/clock_report.tcl`` at ss, tt and ff. In the
       sign-off of route 4 (ECO c) ``rx_ready`` has +2.799 ns of setup and +0.982 ns of hold at ss, and the west
       port registers lie within 0.288 ns of the clk_net mean at ss (0.300 ns on route 5), so the finding is
       wrong. In the sign-off of route 8, which passes, ``rx_ready`` has +3.169 ns of output setup at ss. In the
       sign-off of route 13, which passes, it has +2.838 ns, with the clk_net port registers within 0.229 ns of
       the mean at ss (runs/route-13.rst)
   * - F2
     - serious
     - Only clk_vid and clk_vid2 were padded. The clk_vid4 far ``clk1`` is about 3.6 ns with the divider's clock
       buffer counted and its flops near the divider about 2.5 ns, so its mean is about 1.1 ns short of 3.8 ns
       and its skew about 0.9 ns over 0.6 ns.
     - All three video trees are padded after their scan muxes to a mean of 3.8 ns with the far ``clk1`` inside
       the skew, and the insertion budget counts the clock buffer.
     - ``scripts/clock_report.tcl`` at ss, tt and ff, SRAM clock pins included. On the routed design of route 5
       (sign-off parasitics) the means at ss are 3.772, 3.852 and 3.864 ns, inside 5% of 3.8 ns. The clk_vid4
       skew is 0.583 and 0.393 ns at tt and ff but 0.932 ns at ss, from bank 1's ``clk1`` at 3.549 ns to the
       western banks' ``clk1`` pins at the far end of the clock strips (up to 4.481 ns), so the skew at ss is
       still open (route 4: 0.658 ns). Route 7 keeps the clock nets above the mids on met3 and met4: clk_vid4
       reads 0.436 ns at ss on the routed database before the ECO, and 0.831 ns after it, because the ECO's
       strip repeater stands in series ahead of bank 2's and bank 7's ``clk1`` (runs/route-7.rst). Routes 7c and 8
       read 0.628 ns at ss, 0.350 ns at tt and 0.237 ns at ff, still open at ss (runs/route-8.rst). Route 13
       routes the clock nets resistance-aware, and its ECO puts no repeater on a clock net: the means at ss are
       3.782, 3.790 and 3.766 ns, and clk_vid4's skew 0.437, 0.241 and 0.160 ns at ss, tt and ff, met
       (runs/route-13.rst). On route 16, the corrected RTL, the ECO splits tree drivers with loads on both
       sides instead of adding a repeater: clk_vid4's skew is 0.272 ns at ss, but its mean is 3.538 ns against
       3.756 and 3.864 ns for clk_vid and clk_vid2 (runs/route-16.rst). On route 17 a delay cell and a buffer
       after the clk_vid4 scan clock mux bring the means to 3.758, 3.864 and 3.756 ns and the crossing skew to
       0.515 ns at ss, with clk_vid4's skew at 0.512, 0.290 and 0.165 ns at ss, tt and ff, met
       (runs/route-17.rst)
   * - F3
     - minor
     - The synthesis figures compared cell counts at different tracker sizes.
     - About 12,000 cells at equal size. The 40-cell cone needs at least one more register.
     - Synthesis 2 run record: 39,604 cells with area mapping on the frozen RTL against 50,834 with delay mapping,
       both at 8 tracker entries, and placed slack per clock after the clk_net cones were pipelined
   * - F4
     - minor
     - The write side cannot be both west of the middle pair and in line with every row's write pins, and the
       westernmost macros' write pins on their west edges lie in the west channel.
     - The slice write side sits near the middle of the central region, and the west channel carries those pins.
     - Global route congestion maps of the revised floorplan (Route 3 and Route 4 run records). The placer
       centred the slice write side near the middle pair's west end, 2.07 mm (x plus y) from the farthest write
       pin

Design changes after RTL freeze
-------------------------------

Each change below came from a failing check or a model checking finding, after the freeze. They were reviewed
in the same way as the plan, by working the failing case through the changed design.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run
   * - C1
     - serious
     - In shift mode the SRAM chip selects followed the shifted state on ``scan_clk``, so a scan test wrote the
       slice buffer (route 2 netlist: ``csb0`` low at 398 of 2,175 shift edges).
     - Both chip selects of every bank pass through ``sdigw_chip_select``, one kit cell that holds them high while
       ``scan_mode`` is 1. Start-up clearing after the reset that follows a test clears every slot before its
       window opens.
     - ``scripts/scan_shift.py``, which fails on any selected SRAM port during the shift. On the final netlists of
       route 4 and route 5 all 20 chip selects stay high at each of 2,186 shift edges
   * - C2
     - moderate
     - An advance of the sequence window by more than ``TRACKER_ENTRIES`` counted only the entries leaving the
       window, so 1000 followed by 1020 counted 7 lost numbers of 19.
     - The numbers passed over are counted with the entries that leave, and the lost count of one packet is 10
       bits wide.
     - Bench runs ``sequence`` and ``net_reset``; Murphi tracker window model
   * - C3
     - moderate
     - At a re-lock in mid-frame the clearing pointer counted every row opened in the frame that was left as lost,
       up to 512.
     - A frame-start message with the re-lock flag starts a new run, with every arrival flag set as at a reset.
     - Bench run ``genlock`` (COUNT_ROW_LOST stays 0); Murphi buffer window model
   * - C4
     - serious
     - After a frame-start message in active video, or in a frame entered without a sync, the reader played slots
       that the clearing pointer had not yet reached, which hold rows of an earlier frame or the contents after
       power-up.
     - The play-out plays black until the frame's message has left, and after it until the net side's caught-up
       flag, crossed by a synchronizer, has risen and P has stepped G times more.
     - Bench run ``late_start`` and the reserved-code assertion in every run; Murphi buffer window model
       (``buffer_missing_sync``)
   * - C5
     - moderate
     - With area mapping the clk_net cones missed setup at placement by 2.68 ns, and on the routed database of
       route 2 the position division missed by 1.87 ns at ss.
     - Seven cones pipelined (realigner sums, parser checksum and length, tracker difference, write side
       position, copy of P and window decision). The window decision reaches the SRAM write one cycle later and
       the guard stays at 4 steps.
     - Synthesis 2 run record (clk_net +0.803 ns at placement); all bench runs
   * - C6
     - serious
     - With GENLOCK at line 41, cycle 400 and the rows of UHD lines 0 to 3 sent back to back from the raster load,
       row writes delayed the clearing pointer, which passed over rows 0 to 11 of line 1. The message was not late,
       so line 42 showed those slots' old contents on ``sdi2_word`` and ``sdi3_word`` (192 words).
     - Every frame-start message keeps the frame black until the caught-up flag has been seen low and then high
       and P has stepped G times more.
     - Bench run ``catch_up_rows`` (GENLOCK at line 41, cycles 400 and 418); Murphi buffer window model
       (``buffer_late_only`` fails with the former rule, ``buffer_row_traffic`` and ``buffer_genlock_last`` pass)
   * - C7
     - serious
     - The EAV, line number and SAV after the active words of line L carried line L and its V bit, so the EAV
       after line 41 gave V = 1 and line 41, and a receiver read every line number one low.
     - They carry line L + 1 (1 after 1125) and its V bit, as ST 292-1 and ST 274 define a digital line. The CRC
       range is unchanged.
     - Bench runs ``workload`` (lines 41 to 44) and ``genlock`` (lines 1121 and 1125)
   * - C8
     - moderate
     - A write to ``REORDER_DEPTH`` followed by a read of it in the same packet returned the old value, because
       the clear passed through an extra register and landed a cycle after every other register write.
     - The clear is driven from the command stage.
     - Bench run ``sequence`` (the read in the same beat and one beat later)

The corrections C6 to C8 were reviewed in the same way, by working concrete cases through the changed design and
the documents. These findings followed.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run
   * - V1
     - moderate
     - The arrival window of the specification is wider than the design accepts. GENLOCK at line 41, cycle 178,
       with UHD lines 0 to 5 sent in 1200-byte packets at arrival offset a = -1282 drops 27 rows of each line
       pair as early, and a = -1242 drops 2 rows as late, although both lie in the stated window. The derivation
       leaves out the span of a packet, whose last rows arrive about 5.9 steps ahead of their own schedule, and
       the 1.7 steps from the pins to the window decision.
     - The specification's Arrival window judges row r of a packet on ``floor(A + lag(r))``, where lag(r) is the
       time from the packet's ``rx_sop`` beat to the sample of p (16 cycles, 1.90 steps, for the first row, 10
       of them from the row's last byte) less the span 0.5r - c(b_r - b_0). The 1.7 steps of the finding reach
       the decision cycle, but p is taken 10 cycles after the pins. The late edge is -1242.40 for every packet
       size, and the early edge is the largest bound over the last rows of the packets and row 31 of odd lines.
       For 1200-byte packets a lies between -1278.45 and -1242.40 (36.05 steps), centred at -1260.4 with 18.0
       steps either way.
     - Bench run ``window_edges``: three line pairs of 1200-byte packets at each of a = -1278.95 and -1241.90,
       half a step outside the edges (row 239 of each even line early and row 0 of each odd line late, 3 each,
       as the model predicts), and at -1277.95 and -1242.90, half a step inside (no row dropped, every pixel
       played). With the inside groups at the former edges (a = -1282.0 and -1242.0) the run fails, with 21
       rows early and 3 late.
   * - V2
     - minor
     - Slot clearing said that a net reset after the message was taken does not make the play-out black. A net
       reset during the catch-up clears the flag and the position, so that frame stays black to its end.
     - The specification and the interface state both outcomes.
     - Bench run ``net_reset`` (a net reset during a long catch-up)
   * - V3
     - minor
     - The interface's case of a ``REORDER_DEPTH`` write and a reordered packet in one cycle cannot occur at the
       ports: the clear comes at least one cycle before the judgement of a packet that follows the configuration
       packet at once.
     - The interface states the outcome for both orders.
     - Bench run ``sequence`` (both orders, back to back)
   * - V4
     - minor
     - A genlock position after line 41, cycle 402 blacks the first rows of every frame even with no row traffic
       (rows 0 to 58 of lines 0 and 1 at cycle 500), which the interface's ``GENLOCK`` row did not say.
     - The interface's ``GENLOCK`` row names the bound.
     - Specification, Slot clearing (derived bound); not measured by a bench run
