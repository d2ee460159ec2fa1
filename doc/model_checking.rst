Model checking
==============

The ordering rules of two parts of SDIGW are its main job, and we checked them with explicit-state models in
Murphi before relying on the RTL: the tracker's sequence window, and the slice buffer window between the net-side
writer and the video-side reader. There are three models in ``model/murphi/``.

.. list-table:: Models
   :header-rows: 1

   * - Model
     - Level
     - Contents
   * - ``tracker_window.m``
     - one packet at a time
     - the tracker's window rules, checked against an abstract window (a row of marks for H, H-1, ...)
   * - ``tracker_pipeline.m``
     - one clk_net cycle at a time
     - the tracker's three stages, every register they read and write, and the ``REORDER_DEPTH`` clear
   * - ``buffer_window.m``
     - one read step at a time
     - the Gray-coded step count and its synchronizer, the net copy, the frame-start handshake, the write window,
       slot clearing in the order in which windows open, the caught-up flag and the play-out's black frames, line
       pairs, frame changes, per-slot arrival flags, and a reset of either side

Each model has constants that select a rule. A value of 1 is the rule we checked, and 0 is the rule that the
specification had first or still has. ``model/murphi/run.sh`` (``make model``, outside CI) runs the checked rules,
which must pass, and each other rule, which must fail with a named assertion. Every counterexample below is
therefore produced again on every run. The script builds each verifier with ``rumur --threads 4 --pack-state off``
(``MODEL_THREADS`` sets the count) and ``cc -O2 -mcx16``, stops any check after 300 s (``MODEL_TIME_LIMIT``), and
counts a time-out, a build error or an unparsed result as a failure. Its logs, with the full traces, are in
``build/murphi/<check>/``.


Scaling
-------

The models keep the structure of the design at the smallest size at which requests still collide.

.. list-table:: Sizes
   :header-rows: 1

   * - Quantity
     - Design
     - Model
   * - extended sequence numbers
     - 2^32
     - 16 (tracker), 8 (pipeline)
   * - ``TRACKER_ENTRIES``
     - 16, 8 to 24
     - 4, and 3 for a size that does not divide the sequence range
   * - far distance
     - 1024
     - 6 (tracker), 4 (pipeline)
   * - rows per UHD line
     - 240
     - 3
   * - ring slots
     - 512 (two lines and 32)
     - 8 (two lines and 2)
   * - rows of a frame modulo the ring
     - 256, half the ring
     - 4, half the ring
   * - active sub-image lines
     - 1080
     - 2 (4 UHD lines)
   * - steps per sub-image line
     - 275
     - 10 (3 read, 7 blanking)
   * - blanking lines before and after active video
     - 41 and 4
     - 2 and 0
   * - steps per frame
     - 309,375
     - 40
   * - D for j >= 32, j < 32 in even lines, j < 32 in odd lines
     - 307, 342, 67
     - 12, 19, 9
   * - guard G
     - 4 steps
     - 4 steps
   * - Gray count and net copy
     - 4 and 20 bits
     - 2 and 6 bits
   * - genlock position
     - line 1 to 41
     - step 13 of the 20 blanking steps

The guard is not scaled, because it is made of latencies and not of rows. The model takes the specification's
budget for them: the net copy is at most one step behind P, and a write lands before P has moved on by one more
step than its decision saw. Every row of the frame may arrive at any time, so the window edges are tested by
every order of arrivals.


Results
-------

.. list-table:: Checks (four threads)
   :header-rows: 1

   * - Check
     - Rule
     - States
     - Time (s)
     - Result
   * - ``tracker_window``
     - as checked
     - 2,196,610
     - 10
     - pass
   * - ``tracker_window_24_entries``
     - as checked, 3 entries
     - 798,850
     - 4
     - pass
   * - ``tracker_restart_waiting``
     - numbers below a restart wait
     - 112
     - 0
     - lost count differs from the window
   * - ``tracker_skip_uncounted``
     - numbers passed over are not counted
     - 178
     - 0
     - lost count differs from the window
   * - ``tracker_switch_pulse``
     - ``filter_switch`` pulse
     - 198
     - 0
     - verdict differs from the window
   * - ``tracker_index_modulo``
     - entry s mod 3
     - 965
     - 0
     - verdict differs from the window
   * - ``tracker_pipeline``
     - as checked, 4 cycles apart
     - 86,977
     - 0
     - pass
   * - ``tracker_pipeline_spacing_2``
     - 2 cycles apart
     - 205,761
     - 4
     - pass
   * - ``tracker_pipeline_spacing_1``
     - 1 cycle apart
     - 264
     - 0
     - packet reads the window before an earlier packet has written it back
   * - ``tracker_pipeline_clear_wins``
     - a clear beats the verdict
     - 231
     - 0
     - REORDER_DEPTH differs from the largest distance since its clear
   * - ``buffer_net_reset``
     - as checked, net resets, a sync during one is lost
     - 25,935,183
     - 211
     - pass
   * - ``buffer_net_reset_merged``
     - as checked, net resets, syncs merged, no row writes, no re-locks, 240 events deep
     - 18,169,839
     - 88
     - pass
   * - ``buffer_video_reset``
     - as checked, video resets and re-locks
     - 26,523,743
     - 182
     - pass
   * - ``buffer_guard_2``
     - G = 2
     - 28,829,924
     - 204
     - pass
   * - ``buffer_guard_1``
     - G = 1
     - 2,337,789
     - 13
     - port 0 write meets a port 1 read of the same slot
   * - ``buffer_copy_net_reset``
     - copy never rebuilt, net reset
     - 1,809
     - 1
     - net position is not within one step of the read position
   * - ``buffer_copy_video_reset``
     - copy never rebuilt, video reset
     - 1,304
     - 0
     - net position is not within one step of the read position
   * - ``buffer_take_before_copy``
     - message taken before the copy has its steps
     - 109
     - 0
     - net position is not within one step of the read position
   * - ``buffer_stale_request``
     - a request up at the end of a net reset is used
     - 278
     - 0
     - net position is not within one step of the read position
   * - ``buffer_missing_sync``
     - a frame entered without a sync is played from its slots
     - 10,236,751
     - 80
     - row read before it was cleared or written in this pass
   * - ``buffer_late_start``
     - no black after any message
     - 24,177
     - 0
     - row read before it was cleared or written in this pass
   * - ``buffer_late_only``
     - black only after a message after step 13, row writes during the catch-up
     - 344,017
     - 2
     - row read before it was cleared or written in this pass
   * - ``buffer_catch_up_no_guard``
     - black ends when the caught-up flag is seen
     - 231,903
     - 1
     - row read before it was cleared or written in this pass
   * - ``buffer_relock_run``
     - runs start only at resets
     - 45,071
     - 1
     - row counted as lost but not played as black
   * - ``buffer_clear_past_edge``
     - clearing without an upper edge
     - 1,324,242
     - 8
     - row counted as lost but not played as black
   * - ``buffer_genlock_late``
     - as checked, genlock at step 14, no re-locks
     - 37,015,145
     - 211
     - pass
   * - ``buffer_genlock_late_in_time``
     - black only after a message after step 13, genlock at step 14, no row writes held against the pointer
     - 650,160
     - 3
     - row read before it was cleared or written in this pass
   * - ``buffer_row_traffic``
     - as checked, row writes may hold the pointer back in every step of a catch-up, no resets or re-locks
     - 21,456,442
     - 110
     - pass
   * - ``buffer_genlock_last``
     - as ``buffer_row_traffic``, genlock at step 19
     - 9,994,834
     - 43
     - pass

The figures are from one run of ``model/murphi/run.sh`` at its defaults (four threads, a limit of 300 s a check) on
a 15-core machine that ran a layout job at eight threads at the same time. Every check ended within its limit, the
longest in 211 s. A check that fails stops at its first counterexample, which the breadth-first search makes a
shortest one. The state counts of the failing checks and of the bounded check vary a little from run to run with
the thread schedule.


Tracker sequence window
-----------------------

The model judges each descriptor twice, once by the rules as the tracker keeps them (entries, H, the restart
candidate and the source of the window) and once by the abstract window, and asserts that the verdict and the lost
count agree. The abstract window is the intent of the rules: a number is lost when it leaves the window unreceived,
unless it lies below the window's last restart, and a duplicate is a number already received in the window. The
environment sends any sequence number with either of two SSRCs on either of two filters, switches the active
filter at any time while a descriptor is between parser and tracker, and resets the net side at any time.
Duplicates, late and far packets, reordering, the wrap from the top of the range to 0, restarts for a new source
and restarts by two consecutive far packets are all reached.

The model leaves out the timestamps and rows that the entries no longer hold, and the reorder depth, which the
pipeline model checks.

Numbers below a restart
~~~~~~~~~~~~~~~~~~~~~~~

With the entries below s left waiting after a restart, they are counted as lost when they leave the window. The
trace restarts at 13 and then takes 0, across the wrap, and counts 10, 11 and 12 as lost. In the design, the first
packet after reset with sequence number 1000 followed by 1003 counts 985, 986 and 987 as lost, and every restart
adds up to 15 such losses. The specification now marks these numbers as not expected and takes a later arrival as
reordered, which is the rule checked here.

Test: after a net reset send 1000, 1003, 1001, 1002, 1004 to 1040. ``COUNT_SEQUENCE_LOST`` stays 0,
``COUNT_WINDOW_RESTART`` is 1 and ``REORDER_DEPTH`` is 2.

Numbers passed over by a large advance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first specification did not count the numbers that an advance of more than ``TRACKER_ENTRIES`` passes over, so
one packet added at most ``TRACKER_ENTRIES`` lost numbers. The trace restarts at 0 and takes 5, and number 1 is never
counted. In the design with 8 entries, 1000 followed by 1020 left 1001 to 1012 uncounted, and a burst of 100 lost
packets counted 7, the numbers that enter the new window unreceived. ``COUNT_SEQUENCE_LOST`` then undercounted every
loss longer than the window.

The checked rule counts them: an advance by d adds the unreceived numbers that leave the window plus d -
``TRACKER_ENTRIES`` when d is larger. One advance then adds at most 1022, so ``lost_count`` is 10 bits wide. The
RTL follows this rule, and ``tracker_skip_uncounted`` keeps the old rule as a check that must fail.

Test: after a net reset send 1000, 1020, 1021 to 1035. ``COUNT_SEQUENCE_LOST`` is 19 (7 with the old rule).

Filter change as a pulse
~~~~~~~~~~~~~~~~~~~~~~~~

A ``filter_switch`` pulse that the next descriptor consumes can be consumed by a descriptor of the old filter that
was still in the parser. The trace classifies 1 on filter 0, switches to filter 1, restarts the window on that
descriptor, and then takes 0 from filter 1 with the same SSRC into the old window as a reordered packet. The
specification now compares ``desc_filter`` with the filter of the window, which is the rule checked here.

Test: switch the active filter at a frame-start message while a packet of filter 0 (sequence 500) is between
parser and tracker, and send 499 from filter 1 with the same SSRC next. The window restarts at 499 and 500 is
judged in the old window.

Entries addressed by s mod TRACKER_ENTRIES
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With 3 entries and 16 numbers, 15 and 0 share an entry, and after a restart at 0 a reordered 15 is judged late.
In the design 24 entries do not divide 2^32 (2^32 mod 24 = 16), so after 0 a reordered 0xFFFFFFF0 finds the entry of
0. The specification now keeps each flag at its distance from H, which has no such collision, and the check with
3 entries passes with that rule.


Tracker pipeline
----------------

The cycle model follows the three stages of the specification. A descriptor captured in cycle t is compared in
t+1 with H, the source of the window and the restart candidate, judged in t+2 with the flags, written back at the
end of t+2, and its verdict is valid in t+3. Every cycle takes any descriptor of the active stream allowed by the
spacing, and any write to ``REORDER_DEPTH``. The model asserts that no packet reads a register that an earlier
packet has still to write back, that the verdict comes before ``pay_first``, and that ``REORDER_DEPTH`` equals the
largest -d of the reordered packets judged since its last clear.

Packets 4 cycles apart pass, and so do packets 2 cycles apart, so the minimum Ethernet frame leaves two cycles of
margin. At 1 cycle the second packet reads H in the cycle in which the first writes it back.

A write to ``REORDER_DEPTH`` in the cycle in which a reordered packet is judged must leave that packet's -d, as the
specification says. If the clear wins, the trace (a restart at 3, then 1, d = -2, with the clear two cycles after
the second ``desc_valid``) leaves 0. The specification should name that cycle as the judging cycle, two cycles
after ``desc_valid``.

At the ports the clear comes at least one cycle before the judgement of a packet that follows the configuration
packet at once, and after the judgement of one that comes before it, so the judging cycle itself cannot be reached
there.

Test: a configuration packet whose last beat writes ``REORDER_DEPTH``, followed at once by a packet reordered with
d = -1, and a packet reordered with d = -2 followed at once by such a configuration packet. The register reads back
1 in the first case and 0 in the second.


Slice buffer window
-------------------

The video side steps P, moves the raster through the frame, reads both lines of a pair at each read step, and
sends a frame-start message at each ``ref_frame_sync``. It plays a frame black, with no reads, until the frame's
message has left, and after it until it has seen the acknowledge, the net side's caught-up flag low and then
high, and G more steps. The net side samples the Gray count through two flops and may see either value of
a changing bit, or any mix of bits when a video reset sets P to 0. It keeps its copy and its position, takes
messages, clears slots in the order in which their windows open, raises the caught-up flag when its pointer meets a
slot that is not yet due, and writes rows. A ghost record of each slot tells which row of which frame it holds and
whether that row was played, and the model asserts at every step:

* no port 0 write or clear lands in a slot that port 1 reads in that step,
* a row that the play-out shows was cleared or written in this pass, in every frame whose message the net side has
  taken, or was sure to take when the frame started, with no net reset since,
* no row is played twice, and no row is written after its read step,
* no slot is overwritten before its occupant is read,
* a slot's previous occupant is counted as lost exactly when it was played as black in the current run,
* the net position is P, or one step behind it, whenever the net side uses it,
* a side that is out of reset can always move without a reset (the deadlock search of the tool sees nothing,
  because a reset is always enabled, so the model states this as an invariant).

The model encodes these timing facts of the specification. Both synchronizers settle within a step, and
``video_alive`` rises no earlier than the Gray synchronizer holds a value sampled after the reset, as both are
two flops. A message is taken within a step of its send, and ``position_valid`` follows within 14 cycles, by which
time a play-out waiting for the message has seen its acknowledge and the caught-up flag low. The caught-up flag
reaches the play-out within a step. A message that waited for the handshake is sent on the next clk_vid4 edge.
After a video reset the settings take a full round trip before the first sync. Syncs come at most once per step and
never while a handshake with a running net side is under way. The pointer clears every slot that is due before the
next step, unless a row written during the catch-up holds it back (at most ``DELAY_STEPS`` steps a catch-up).

What the model leaves out:

* both sides in reset in one run, as each run resets one side only,
* merged messages together with row writes or re-locks, which the net-reset check with merged messages omits to
  stay within five minutes. That check also stops 240 events from power-up (200 before the play-out's rules added
  moves of their own), which is about two frames of the scaled raster, enough for a reset, its release and the
  recovery frame,
* the clearing rate, as the pointer catches up within a step in the model unless row writes hold it back. The
  rate is derived below. A message therefore keeps the frame black for a few steps in the model, where the design
  takes about 2.2 cycles for each step that the pointer starts behind,
* the slots of line -1 and of lines past the last, which the RTL passes over in a cycle each without the port,
* a net reset in mid-frame with no message after it. The play-out then shows the slots as they stand, as the
  specification allows, so the check of shown rows is off from a net reset until the net side takes a message,
* the write queue, byte masks, bank halves and timestamps, as each row is written at most once a pass and belongs to
  the frame the net side is in. A second part of a split row meets the same window as the first,
* the early and late counters, which the model does not count,
* the blanking lines after active video.

The pointer follows the RTL's clearing order (specification, Slot clearing). In the scaled ring the rows open in
the order line 0 rows 0 and 1, lines 0 and 1 row 2, lines 1 and 2 rows 0 and 1, lines 2 and 3 row 2, line 3 rows 0
and 1, and the pointer keeps its place as an index into that order.

The play-out's frame parity in the model inverts at every frame start, by wrap or by re-lock. The RTL inverts it at
every load, and both give each frame's reads and messages the same parity in locked running.

Copy of P
~~~~~~~~~

The first plan only added Gray differences to the net copy. After a net reset the copy restarts at 0 while P goes
on, and after a video reset P jumps back to 0 while the copy adds 16 - (P mod 16). In both traces the copy is then a
multiple of 16 steps (4 in the model) away from P, and every window bound is off by that much. The specification now
lets the copy follow the synchronized value while ``video_alive`` is 0 and rebuilds it from ``frame_position`` at
each message, which is the rule checked here.

The rebuild ``frame_position + ((copy - frame_position) mod 16)`` is exact only if the copy has counted every step
up to ``frame_position`` when ``frame_valid`` comes. In the trace a step comes just before the send and the message
is taken before the copy has it, so -1 reads as 15 (3 in the model) and the copy is 16 steps ahead. The RTL holds the
condition because ``frame_position`` is P from before the send edge, whose last step is at least one clk_vid4
cycle (4.2 clk_net cycles) older than the send, and ``frame_valid`` comes at least three clk_net cycles after the
send. The step then needs at most five cycles to reach the copy. The specification should state the condition.

Test: an assertion in every run that ``(copy - frame_position) mod 16`` is 0 or 1 at ``frame_valid``.

Request left up by a net reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The net side loads a message on the rising edge of its synchronized request, and a net reset clears that
synchronizer but not the video side's request. In the trace the net side takes a message, is reset before the
video side sees the acknowledge, a re-lock comes while it is in reset, and after the release it takes the old
message again, whose ``frame_base`` and ``frame_position`` belong to the raster before the jump. The re-lock's own
message waits behind it, so the net side clears and writes from a wrong position until that message comes. A net reset of 16 steps or more
(1.7 us) breaks the rebuild in the same way without a re-lock. The specification says rows are accepted from the
first message after the release but gives no rule for a request that is already up.

We propose that a request found high in the first cycle after the net side leaves reset is acknowledged and not
used, so the message that waited behind it, or the next sync's, starts the run. This is the rule checked here.

Test: reset the net side for 2 us starting two clk_net cycles after a ``frame_valid``, with a re-lock sync during the
reset. No row may be written before the next message, and the port collision assertion must not fire.

Missing sync
~~~~~~~~~~~~

The position stays invalid from p = 309,375 until the next message, so a frame whose ``ref_frame_sync`` is missing
is neither cleared nor written, and the play-out shows what the slots still hold, which is rows of other lines. In
the trace the raster passes its genlock step without a sync and reads row 0 of line 0 at step 20 from a slot that
was never cleared. With this rule the position is also invalid from line 1 to the message in every frame, so rows of
line 0 that arrive before the message are counted as early and play as black.

We first proposed that the net side move into the next frame by itself at p = 309,375. The design keeps the
position invalid instead and makes the play-out show nothing it has not been told about: a frame plays black from
its raster load until its message has left, a message leaves only in the frame that it announces, and a wrap to
line 1 starts the frame black with no message to follow. This is the rule checked now (``BLACK_RULE``), and
``buffer_missing_sync`` keeps the trace above with the frame played from its slots.

Test: drop one ``ref_frame_sync`` in mid-stream with the stream on schedule. Every active word of the frame that
the raster enters by wrapping is black (Y 0x040, C 0x200) with its timing references and CRCs, every row sent for
that frame is counted in ``COUNT_ROW_EARLY``, ``COUNT_FRAMES`` rises only for the syncs that came, and
``COUNT_ROW_LOST`` and ``COUNT_RELOCK`` do not rise. The frame after the next sync plays the stream's rows.

Lost rows at a re-lock
~~~~~~~~~~~~~~~~~~~~~~

A run of lost-row counting starts only at a reset, so at a re-lock the pointer reaches slots whose occupants were
opened in the frame that was left and never played, and counts them as lost. The trace re-locks at step 13 after
row 0 of line 0 was cleared and counts it when its slot is cleared again. In the design a re-lock in mid-frame
counted every opened row ahead of the arrivals, up to a ring of 512. A message with ``frame_relock`` now starts a
run (every arrival flag set, as at a reset) in the RTL and in the model, which takes the flag from the message as
the RTL does. The write side also clears no slot in the cycle of a message, so that no clear of the frame left
behind reopens a flag after the set.

Test: re-lock in the middle of active video with the stream arriving on schedule. ``COUNT_ROW_LOST`` does not rise.

Clearing after a run starts late
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot is cleared once p >= T - D + 1 + G, with no upper bound. A run that starts when the raster is already in
active video, as after a net reset whose waiting message is sent at the release, clears from line 0, row 0 and
reaches slots under the reader. In the trace syncs come during a net reset, the release is at step 20, the waiting
message starts the run at once, and the clear of row 0 of line 0 lands in the step that reads it. The statement that
a catch-up never passes one slot twice assumes that a message comes only in vertical blanking, which a waiting
message does not.

The RTL passes over a row with p > T - G without clearing or opening it (``CLEAR_RULE``). It then neither collides
with the reader nor counts the row as lost. With the play-out's rules below in the model, clearing such rows instead
first shows as a row counted as lost that was not played as black (``buffer_clear_past_edge``).

A slot passed over still holds a row of an earlier pass, so the play-out must not show it. After every frame-start
message the play-out plays black until it has seen the acknowledge, then the net side's caught-up flag low and then
high, and then G more steps of P (``CATCH_UP_RULE``). Playing on after a message (``buffer_late_start``) reads the
slot of a row passed over, and leaving out the G steps (``buffer_catch_up_no_guard``) reads one that the pointer
passed over just ahead of the reader. A message that is acknowledged but not taken leaves the flag low, so its
frame plays black to its end.

Test: reset the net side across a ``ref_frame_sync`` so that the request stays up, with a re-lock sync during the
reset, and release it in line 500. The port collision assertion must not fire. Every active word from the raster
load of the re-lock until about 278,000 clk_net cycles after the message is taken (the catch-up) and G steps more
is black, and rows are accepted in the window, and played, from the first following row whose slot is cleared.

Genlock position
~~~~~~~~~~~~~~~~

A bound on the time of the message alone does not keep the play-out off slots that the pointer passes over. Row
writes take the port first, so each row written during the catch-up costs the pointer a cycle. With the genlock at
line 41, cycle 400 and the rows of lines 0 to 3 sent at full rate right after the load, a play-out that is black
only after a message that leaves after line 41, cycle 419 lets the pointer reach rows 0 to 11 of line 1 after their
upper edge and shows their old contents. The rule above has no such bound. It waits for the pointer itself, so it
holds whatever the row traffic and wherever the genlock position lies in line 1 to 41.

In the model a row written during the catch-up lets the next step come with the pointer anywhere behind, which
costs the pointer more than the design's one cycle a row. With the late-only rule (``buffer_late_only``) a message
sent at step 13 is taken at 14 and the position is valid at 16. The pointer clears rows 0 to 2 of line 0 and row 2
of line 1, row 0 of line 0 is written, and the step to 17 comes with the pointer at row 0 of line 1, whose upper
edge is 16. The row is passed over and read uncleared at step 20. ``buffer_genlock_late_in_time`` keeps the
late-only rule's shortest trace, with no row writes held against the pointer. Taken as in time at step 14, row 0 of
line 1 passes its upper edge before the position is valid. The corrected rule passes with the genlock at steps 13
(every check that does not set it), 14 and 19, the last step of blanking. Positions before step 13 are not checked.

What these checks leave out:

* more than one step per catch-up held back by row writes in the checks with resets or re-locks
  (``DELAY_STEPS`` is 1). Two such steps took 40 million states and 269 s with re-locks but no resets.
  ``buffer_row_traffic`` and ``buffer_genlock_last`` hold the pointer back in every step of the catch-up in which
  a row is written, with no resets or re-locks,
* re-locks in ``buffer_genlock_late``, with which it took 501 s,
* the length of the catch-up, which is a few steps in the scaled ring, so the model does not show when the black
  ends in the design.

The rule costs black active words when the catch-up ends late. The pointer meets its first slot that is not yet due
(row 32 of line 2) after 543 entries, which take 64.6 steps at one a cycle. The position is valid about 3.1 steps
after the load, and the play-out shows the frame 5 to 6 steps after the flag rises, which covers the flag's
synchronizer and the G steps. With no row written during the catch-up, the first active word plays when the sync
comes by line 41, cycle 402. The genlock at line 41, cycle 400 leaves room for 9 rows written during the catch-up,
and each further row keeps the start of lines 0 and 1 black for one more clk_net cycle. Rows of line 0 are also
dropped as early unless the position is valid before they arrive, which for 1200-byte packets at the centred arrival
offset (a = -1260.4, up to 18.0 steps early) means a sync by step 11,093 (line 41, cycle 186), in every frame. That
sync leaves room for about 910 rows written during the catch-up. These figures are worked out from the RTL's clearing
order and the latencies in the specification. Neither the model nor a bench case measures them.

Test: after a video reset, genlock at line 41, cycle 400 with the rows of lines 0 to 3 sent at full rate right after
the load. Every active word is black or a row cleared or written in this pass, and the black ends G steps after the
play-out has seen the flag high. With the genlock at line 41, cycle 178 and the stream on schedule no active word
plays black.

Guard
~~~~~

With the latency budget above, G = 2 is the least guard that keeps port 0 writes away from port 1 reads, and G = 1
fails: a row decided at p = T - 1 with the copy one step behind lands in the step of its own read (row 0 of line 0
at step 20 in the trace). The specification's G = 4 leaves two steps, which agrees with the interface description's
two steps between a port 0 write and a port 1 read of one address.


Decisions for the specification
-------------------------------

.. list-table::
   :header-rows: 1

   * - Decision taken in the models
     - Specification today
   * - Numbers below a restart are not expected, a later arrival is reordered, and a restart by the candidate marks
       s - 1 received
     - states it
   * - The candidate is only the packet just before, and a far packet's rows go on like a late packet's
     - states it
   * - The entries are flags at their distance from H
     - states it
   * - A filter change is ``desc_filter`` against the window's filter
     - states it
   * - Numbers passed over by an advance of d > ``TRACKER_ENTRIES`` are counted, with ``lost_count[9:0]``
     - states it, and the RTL follows
   * - ``REORDER_DEPTH`` keeps a packet's -d when a clear comes in its judging cycle
     - states it, without naming the cycle
   * - The copy is rebuilt from ``frame_position`` at each message
     - states it
   * - At ``frame_valid`` the copy has counted every step up to ``frame_position``
     - silent
   * - ``video_alive`` and the Gray count leave two-flop synchronizers released together
     - states both, not the relation
   * - A request already up when the net side leaves reset is acknowledged and not used
     - states it
   * - At the frame end the position stays invalid, and a frame entered without a sync plays black
     - states it, in place of the first proposal that the net side move on by itself
   * - A message with ``frame_relock`` starts a run of lost-row counting
     - states it, and the RTL follows
   * - The pointer passes over rows with p > T - G
     - states it
   * - After every frame-start message the frame plays black until the pointer has caught up and G steps more,
       whatever the row traffic and wherever the genlock lies in line 1 to 41
     - states it, and the RTL follows
   * - No active word plays black with the sync by line 41, cycle 402 and no row written during the catch-up, and
       the sync comes by cycle 186 for arrivals before the message
     - states both
   * - G = 4, of which 2 steps are margin
     - states it
