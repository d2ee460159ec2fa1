Synthesis 2: area mapping and the pipelined clk_net cones
=========================================================

Synthesis 1 kept the delay mapping because the area mapping missed clk_net after placement. This run found
what the flow's switch selects, placed the block with the smaller mapping, and pipelined every clk_net cone
that it could not meet.

The flow's switch
-----------------

``ABC_AREA = 1`` selects ``abc_area.script``, whose ``map -B 0.9`` has no ``-a``. It maps for delay and then
buffers, upsizes and downsizes. ``ABC_AREA = 0`` selects ``abc_speed.script``, which maps with ``&nf`` and
gives about a fifth fewer cells. Both leave nearly the same cell area, because the first spends its extra
cells on inverters and buffers. On the frozen RTL at 8 entries (Yosys ``stat``, SRAMs included):

.. list-table::
   :header-rows: 1

   * - ``ABC_AREA``
     - Cells
     - Flops
     - Standard-cell area (um2)
   * - 1
     - 50,834
     - 12,925
     - 533,168
   * - 0
     - 39,604
     - 12,925
     - 530,929

The ``&nf`` mapping builds every adder and comparator as a ripple chain of ``maj3_1`` cells, at 0.8 to 0.9 ns a
bit at ss. flow/config.mk now sets ``ABC_AREA = 0`` and keeps the three ``maj3`` cells out of the design
(``DONT_USE_CELLS``), so the chains are built from and-or-invert cells.

How it was run
--------------

Each run was ``make place`` from a clean build folder with ``NUM_CORES`` of 2 or 3 and ``SETUP_SLACK_MARGIN=-200``
on the command line. Without that margin the floorplan's ``repair_timing`` worked on wire-load models through
9,382 violating endpoints at about ten iterations a minute, and was stopped after five minutes. Timing is
``scripts/report_timing.tcl`` on the placed database, as ``make timing`` runs it: the ``func`` SDC with its 5%
derates (10% on the SRAM) and setup uncertainties, scan flops in place, ideal clocks and parasitics estimated from
placement, at ss. The goal is a setup slack of 5% of each period.

Before
------

Area mapping of the frozen RTL missed clk_net by 2.682 ns. The summary line and the cones under the goal were::

    clk_net   12.800  -2.682  -21.883  53  0.291  0.640  944
     -2.682    4   16  u_realigner.staged_length -> u_realigner.staged_end_1
     -2.027    4   16  u_realigner.staged_length -> u_realigner.staged_end_2
     -1.422    5   26  u_slice_write.step_delta -> u_slice_write.step_count
     -1.139    3   16  u_parser.s2_checksum_carry -> u_parser.s3_checksum_total
     -0.503  333   22  u_slice_write.pair_step -> u_slice_write.head
      0.390    2   21  u_slice_write.step_count -> u_slice_write.remainder

Timing of the synthesized netlists without wire parasitics showed more cones of the same kind, which moved from
one synthesis to the next by up to 6 ns as ABC restructured them. We took every cone that came within a few
nanoseconds of the period in any of them, not only the failing ones.

Cones and fixes
---------------

* Realigner SRD ends (17-bit sums). They are now summed six bits a cycle from ``desc_valid`` on and are complete
  when the verdict lets an active-stream packet leave staging.
* Parser header checksum (20-bit sum). It is added in two halves, and the carry into the upper half is added
  in stage 3 before the 0xFFFF test.
* Parser end-of-packet length (17-bit compare, -2.081 ns without wires in one synthesis). It is compared in two
  halves and combined in the stage that already delayed the result.
* Tracker sequence difference (32-bit subtraction). The judgement reads bits 9:0 and whether bits 31:10 are all
  zeros or all ones, which now come from equality with ``highest[31:10]`` and its neighbours, held beside it.
* Copy of P (20-bit update). Bits 19:4 are read only right after a frame-start message has rebuilt them, so
  between messages only bits 3:0 follow the steps. The rebuild picks its upper bits from two increments of
  ``frame_position``. The frozen RTL took the low-bit difference of the rebuild on five bits, which added 16
  steps when bits 3:0 wrapped between sending and taking a message. It is now modulo 16, as the specification
  states.
* Position division (20-bit subtraction a cycle, -1.870 ns at ss on the routed database of route 2). The
  position is formed in two halves, and the division brings one bit a cycle into a 10-bit partial remainder.
  Settling still takes 14 cycles.
* Window decision. After the fixes above it was the only cone left, from the head's window bounds through the
  compare chains to the enables of 1,242 slot flops and 414 head flops::

      -1.440  739   19  u_slice_write.pair_step -> u_slice_write.head
      -0.775 1239   18  u_slice_write.pair_step -> u_slice_write.slot

  A row now always enters a slot first. The head and the oldest slot are both compared with p and the clearing
  pointer, and the head is judged on the registered results in the next cycle. The outcome is that of the
  cycle in which the row reached the head, and the SRAM write comes 3 cycles after it instead of 2. The guard of
  the specification covers this and stays at 4 steps.

After
-----

An intermediate placement, with the realigner, parser and division changes only, showed the window decision as
the cone that ABC had made deepest in that synthesis (-2.006 ns, TNS -1,943 ns over 1,982 endpoints). With every
fix but the decision it was the only cone left, at -1.440 ns. With the decision judged on registered compares
and the ``maj3`` cells left out, one cone remained, in the rebuild of the copy of P::

    clk_net   12.800  -0.822  -1.996  5  0.289  0.640  5
     -0.822    5   26  u_frame_crossing.frame_position -> u_slice_write.step_count

Yosys had shared the two increments of ``frame_position`` behind the rebuild's mux as one adder after it, so the
choice fed a 16-bit carry chain. The increments are now written as and-xor chains. The final placement gives::

    group             period  setup_wns   setup_tns endpoints   hold_wns    goal below_goal
    clk_net           12.800      0.803       0.000         0      0.289   0.640          0
    clk_vid           13.468      4.788       0.000         0      0.596   0.673          0
    clk_vid2          26.936      3.960       0.000         0      0.762   1.347          0
    clk_vid4          53.872      2.532       0.000         0      0.719   2.694          1

    ==== clk_vid4, cones below 2.694 ns
        2.532         1     20  u_reference.sync_held -> u_playout.position

clk_net meets its goal, and its worst path is still the rebuild of the copy of P (+0.803 ns, 22 cells). clk_vid4
misses its goal of 2.694 ns by 0.162 ns on one endpoint in the play-out, which was not changed here. That path
moved between +1.793 and +3.139 ns from one synthesis to the next. Its start, ``sync_held``, is a clk_vid
register that changes only on the clk_vid edge midway between two clk_vid4 edges, so the path is timed over one
clk_vid period (13.468 ns), and 5% of that window is 0.673 ns. The report groups paths by their capture clock
and holds this one to 5% of the clk_vid4 period, which it misses. We leave the RTL as it is and count it as a
miss of the grouping, not of the path's own window.

.. list-table::
   :header-rows: 1

   * - Run
     - Frozen RTL, delay mapping (placement 3, earlier floorplan)
     - Frozen RTL, area mapping
     - Every fix but the decision
     - Decision fixed, no maj3
     - Final
   * - Commit
     - -
     - e436998
     - 8d873f4
     - e0a881b
     - 3612394
   * - Cells after synthesis
     - 50,834
     - 39,604
     - 40,262
     - 39,803
     - 40,447
   * - Flops
     - 12,925
     - 12,925
     - 12,970
     - 12,977
     - 12,977
   * - Standard-cell area after synthesis (um2)
     - 533,168
     - 530,929
     - 533,006
     - 529,674
     - 531,102
   * - Standard cells after placement, taps aside
     - -
     - 50,041
     - 50,352
     - 50,065
     - 50,716
   * - Their area (um2)
     - -
     - 767,461
     - 768,376
     - 764,194
     - 766,287
   * - clk_net setup WNS at ss (ns)
     - +1.031
     - -2.682 (TNS -21.9, 53 endpoints)
     - -1.440 (TNS -552.0, 1,307 endpoints)
     - -0.822 (TNS -2.0, 5 endpoints)
     - +0.803
   * - clk_vid setup WNS at ss (ns)
     - +5.546
     - +4.729
     - +4.777
     - +4.798
     - +4.788
   * - clk_vid2 setup WNS at ss (ns)
     - +7.533
     - +3.953
     - +4.157
     - +4.013
     - +3.960
   * - clk_vid4 setup WNS at ss (ns)
     - +5.688
     - +3.139
     - +2.818
     - +1.793
     - +2.532

Hold at ss with ideal clocks stayed between +0.288 and +0.291 ns on clk_net in every area-mapped placement,
and global placement ended at an overflow of 0.099 to 0.100. The row of placed cells counts logic and buffers,
without the tap cells.

Tracker size
------------

An entry costs about 28 cells, and the count is already above 38,000 at the smallest allowed size, so
``TRACKER_ENTRIES`` stays at 8. The last two syntheses gave 39,803 and 40,447 cells, 4.7% and 6.4% above the
plan's 38,000, which is inside 10%, so the planned size stands.

After the later branches were merged, ``make synth`` on commit 3786b1d gave 41,933 cells at 8 entries, the ten
macros included, 10.3% above the plan. The planned size is therefore derived again unit by unit in the SDIGW
specification (RTL freeze, Planned size), from ``make unit-sizes``, and becomes about 42,000 standard cells. The
config unit, the slice buffer write side and the realigner hold 71% of the cells. ``TRACKER_ENTRIES`` stays at 8.

Checks and what was not run
---------------------------

* ``signoff run --only lock,design,bench`` passed all 11 bench runs on the final RTL. Its lock check fails on
  this branch, because the locked limits file has gained the outline goal since the branch was made.
* ``signoff run --only design,bench,mutants`` on commit e0a881b passed its draw. Of its four survivors, two lie in
  units changed here but not in the changed logic: ``act`` stuck at 1 in the realigner's segment stage, and
  ``send_status`` stuck at 1 on the reply queue's status word.
* Each changed module was also simulated against the frozen one with random inputs. The realigner and tracker
  (400,000 cycles) and the parser (20,000 packets, 2,068 of them configuration packets) matched on every output.
  The write side was compared on what it writes, since its decision now falls a cycle later: the same set of
  row writes and clears, in places in another order, with the same late and lost counts, and the rebuilt copy
  of P equal at each of 1,315 messages (against the frozen rebuild taken modulo 16). A planted change in each
  module was caught, except a dropped carry between the checksum halves, because no valid header of that
  stimulus carried between them.
* A planted change that never judges a row as late once it waits at the head passed the bench, so the bench has
  no case in which a waiting head becomes late.
* The 32-bit event counters (``sdigw_counter``) are the deepest cones left, 21 to 26 cells, at +3.8 ns without
  wire parasitics. They were not changed.
* Clock trees, routing, hold at ff, the shift mode and gate-level simulation were not run on these netlists.
