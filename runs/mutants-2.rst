Mutants 2: missing sync and the survivors of the first draw
============================================================

``signoff run signoff/sdigw.toml --only lock,design,bench,coverage,mutants`` was run on the merged RTL with the
bench as it stood, and again after the changes below, with the same draw. The first run gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 818 s
           all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
           control: 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)

Its survivors were the four left by the first draw (Mutants 1: first draw, Second draw) and one new one, ``line == 11'd41``
stuck at 1 in ``send_late`` of ``sdigw_playout``. No case dropped a ``ref_frame_sync`` either, so the rule that a
frame entered by wrapping plays black had no test.

Missing sync
------------

A frame from a load in line 41 to the wrap takes 33 ms of simulation, about 30 s of the bench's 40 s. The genlock
run therefore re-locks late, to line 876, the last line from which the clearing pointer still catches up 24 lines
before UHD lines 2156 to 2159 are sent. That frame plays black until the catch-up ends and then plays its slots,
and those four lines fill the slots that the next frame reads first. GENLOCK goes back to line 41, cycle 60, the
raster wraps to line 1 and passes that position with no sync. Lines 0 to 7 of the next frame are sent on schedule.
The bench expects every active word of that frame to be 0x10200 with its timing references, line numbers and CRCs.
The counters are cleared before the wrap and read after the rows of the black frame are judged:

.. list-table::
   :header-rows: 1

   * - Register
     - Before the wrap
     - After the rows of lines 0 to 7
   * - ``COUNT_FRAMES``, ``COUNT_RELOCK``
     - 0
     - 0
   * - ``COUNT_ROW_LOST``, ``COUNT_ROW_LATE``
     - 0
     - 0
   * - ``COUNT_ROW_EARLY``
     - 0
     - 1920
   * - ``STATUS`` position valid
     -
     - 0

The generator refuses to write the case unless the reference model gives exactly these values. A sync then
re-locks to line 41, cycle 60 and the frame after it plays UHD lines 0 to 3. That sync counts a re-lock, because
a locked one would need a second 33 ms frame, so the case shows the counters flat across the missing sync and not
across the sync after it.

The reference model did not follow the rule before: it refused a run past line 1125 and any genlock line after 41.
It now ends the position where the raster wraps, plays the wrapped frame black and accepts genlock lines up to
1125. The genlock run grew from 0.33 ms to 9 ms of simulation, 5.6 s of the bench's 8.1 s in the sign-off run.

Survivors
---------

The same command on current main, with the cases above, gave 29 of 30 over all modules (3 proved
equivalent) and 18 of 20 in control logic (4 proved equivalent). The mutants of ``send_late`` and of the status
word were caught, and three survived: 13 (all), the second stage of the configuration request synchronizer never
reset, 102 (control), the realigner's cursor updated while ``act`` is 0, and 105 (control), ``position_step[16]``
stuck at 0. The cases meant for 102 and 105 missed them for the reasons below.

* 102. The gap in slot 20 falls in a packet of one SRD. With the beat queue empty the mutant recomputes the
  cursor from the stale head, but the SRD that ends in the next beat is the last, so the beat is done and the
  cursor is 0, as it should be. The hand-made copy that failed that case put 1 in place of ``act`` everywhere,
  which is not the mutant of the draw.
* 105. The net side forms p from ``frame_position`` and the frame base, and both come from the mutated count. A
  mutant P drops 2^16 when it passes 65,535, but the difference stays right unless P passes 2^16 between the
  cycle after the load, when the base is taken, and the send, when ``frame_position`` is taken. The genlock run
  passes 2^16 inside the long frame of the missing sync, where no message is sent.
* 13. The video domains leave reset on the first clk_vid4 edge after the release, and that edge still clocks
  the second stage, which has no reset in the mutant, from the cleared first stage. The stale 1 is gone before
  the take logic leaves reset, so no input in the functional mode shows the mutant. With ``scan_mode`` at 1 and
  ``scan_en`` at 0 the resets act at their pins, and the stale value reaches the loaded flag. The video reset
  run now ends with such a scan test. A video reset falls while the video side sees the settings request, one
  ``scan_clk`` edge follows, and then a net reset returns ``GENLOCK`` to line 1, cycle 0. The mutant loads line
  41, cycle 400 on that edge and its loaded flag never falls again, so the net side sends nothing and the sync
  after the test locks the raster at line 41, cycle 400. The design sends the reset value once both sides run,
  as the specification requires. A scratch copy with the mutant gave 2,402 errors, the first being "segment 2
  starts -1577 clk_vid cycles after its sync". The mutation check of the same draw now gives 30 of 30 over all
  modules and 20 of 20 in control logic, with mutant 13 caught by video_reset.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test
     - Result
   * - ``send_late``, ``line == 11'd41`` stuck at 1
     - Genlock run: GENLOCK at line 40, cycle 450, and a net reset after the first five packets of line 3. A sync
       during the reset re-locks, its message leaves in line 40 and is not late, and the net side acknowledges it
       after the release without taking it. The frame is shown and plays its slots as they stand, so its first
       active line shows rows of line 3 that were written and not yet read. The mutant makes the message late and
       the frame black.
     - caught (genlock)
   * - ``sdigw_reply_queue`` status word in idle cycles
     - Every run: between words ``st_data`` keeps the last word sent, and is taken afresh at a net reset.
     - caught (reply_burst)
   * - ``sdigw_sync`` second stage of the configuration request never reset
     - Video phase run: a second video reset 16 clk_vid cycles after the first is released, while the video side
       sees the request that the first one brought, and a sync 8 cycles after its release. That sync loads the
       raster on the fourth clk_vid4 edge, the earliest edge that loads the settings, so it must be ignored and
       play-out starts at the next sync. The case checks the handshake order and does not reach the mutant.
     - survives, no port shows it in the functional mode
   * - ``sdigw_realigner`` cursor updated while ``act`` is 0
     - Parser errors run: 3 idle cycles before each beat of slot 39 in which SRD 0 or SRD 1 ends with bytes of
       the next SRD after it. The beat queue drains in the gap, and the mutant takes the end of the SRD from the
       stale head as the cursor, so the last bytes of SRD 0 are not written.
     - caught (parser_errors)
   * - ``sdigw_playout`` ``position_step[16]`` stuck at 0
     - Late start run: the first sync waits until P is near 2^16, 7.0 ms after the reset. The re-lock during the
       net reset takes its base at P 65,261 to 65,279 and its message leaves after the release at P 65,801 to
       65,818, as the generator bounds P from the settings load, and the generator refuses a case whose window
       misses 2^16. The mutant's p is then 2^20 - 2^16 steps out, and the position stays invalid for the frame.
     - caught (late_start)

The earliest settings load of the reference model was 4 clk_vid cycles after a video reset release. It is now 12,
because the domains leave reset on the first clk_vid4 edge, two cycles after the release, and the request then
passes two synchronizer flops before the load on the fourth edge. Without that the model refuses the sync of the
video phase run as falling while the settings may be loading. The late start run grew from 0.23 ms to 7.2 ms of
simulation (0.14 s to 4.4 s), and the bench item of the sign-off from 14 s to 19 s.

Each new case was first seen to fail on a scratch copy of the RTL, which was not committed:

.. list-table::
   :header-rows: 1

   * - Copy
     - Run
     - Result
   * - no black frame at the wrap (``load | frame_wrap`` reduced to ``load`` in ``sdigw_playout``)
     - genlock
     - 30,760 errors, rows of the last UHD lines of the frame before where 0x10200 is expected
   * - position kept valid past 309,375 steps (the ``frame_end`` clear removed in ``sdigw_slice_write``)
     - genlock
     - 1 error, STATUS 0x07 where 0x03 is expected. The rows are early either way, because the pointer passes over
       every slot past line 2159.
   * - mutant ``send_late``
     - genlock
     - 3,148 errors, 0x10200 where rows of line 3 are expected
   * - realigner, ``act`` replaced by 1 everywhere
     - parser_errors
     - 21 errors, 0x10200 in the last row of the packet with the gap
   * - mutant 102, the cursor register written in every cycle
     - parser_errors
     - passes the case with the gap in slot 20 alone, 7 errors with the gaps of slot 39, in the rows that hold
       the end of SRD 0
   * - mutant 105, bit 16 of ``position_step`` cleared
     - late_start
     - passes the case before the change, 59 errors after it: STATUS 0x03 where 0x07 is expected,
       ``COUNT_ROW_LATE`` 0 and ``COUNT_ROW_EARLY`` 6 where 1 and 2 are expected, and 0x10200 in three rows of
       UHD line 7 and in the CRC words of their raster line
   * - mutant 13, the second stage of ``u_config_crossing.u_request_sync`` without reset
     - video_phase
     - passes, as above
   * - the request synchronizer of the configuration crossing cut to one flop
     - video_phase
     - passes the case before the change, 11 errors after it: "links left 0 at cycle 10079, before segment 5
       starts at 10371", and ``COUNT_FRAMES`` 7 where 6 is expected
   * - mutant of the status word
     - reply_burst
     - 41 errors, ``st_data`` changes between words
   * - the generator's expected early count lowered by one line
     - case generator
     - refuses to write ``genlock``

The late start run still fails without the catch-up black (a scratch copy in which no message counts as late,
1,280 errors).

Result
------

``signoff run signoff/sdigw.toml --only lock,design,bench,coverage,mutants`` after the three changes, with the
same draw:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 19 s
   PASS  coverage     3 of 3 items passed, 22 s
   PASS  mutants      2 of 2 items passed, 141 s
           note: survivor 13 (all): rtl/sdigw_sync.sv:15: u_config_crossing.u_request_sync.stage2 is never reset

The report gives the two items as:

.. code-block:: text

   all      96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (4 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - Main before
     - After
   * - all
     - 29 of 30, survivor 13
     - 29 of 30, survivor 13
   * - control
     - 18 of 20, survivors 102 and 105
     - 20 of 20

Mutant 102 is caught by parser_errors and 105 by late_start. Mutant 13 stays a survivor, for the reason given
under Survivors.

Not run: gatesim, which stays on the pending list. The genlock run's 9 ms and the late start run's 7.2 ms will
also lengthen it.
