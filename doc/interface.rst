SDIGW interface
===============

This is what is seen at the ports and registers of ``sdigw``. The behaviour behind it is in the specification
(doc/specification.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_net``
     - in
     - 1
     -
     - west
     - MAC receive clock, 78.125 MHz
   * - ``rst_net_n``
     - in
     - 1
     - async
     - west
     - net reset, active low
   * - ``rx_data``
     - in
     - 128
     - clk_net
     - west
     - beat, byte 0 in bits 127:120
   * - ``rx_valid``
     - in
     - 1
     - clk_net
     - west
     - beat present
   * - ``rx_sop``
     - in
     - 1
     - clk_net
     - west
     - first beat of a packet
   * - ``rx_eop``
     - in
     - 1
     - clk_net
     - west
     - last beat of a packet
   * - ``rx_empty``
     - in
     - 4
     - clk_net
     - west
     - unused low bytes of the ``rx_eop`` beat
   * - ``rx_error``
     - in
     - 1
     - clk_net
     - west
     - packet errored, read on the ``rx_eop`` beat
   * - ``rx_ready``
     - out
     - 1
     - clk_net
     - west
     - MAC may start a packet two cycles later
   * - ``clk_vid``
     - in
     - 1
     -
     - east
     - genlock PLL clock, 74.25 MHz
   * - ``rst_vid_n``
     - in
     - 1
     - async
     - east
     - video reset, active low, held low for at least four clk_net cycles (51.2 ns)
   * - ``sdi0_word`` to ``sdi3_word``
     - out
     - 20 each
     - clk_vid
     - east
     - links 1 to 4, Y in bits 19:10, C in bits 9:0
   * - ``ref_frame_sync``
     - in
     - 1
     - clk_vid
     - north
     - one-cycle pulse, one per frame
   * - ``ref_media_time``
     - in
     - 32
     - clk_vid
     - north
     - RTP timestamp of the frame, read with ``ref_frame_sync``
   * - ``st_data``
     - out
     - 32
     - clk_net
     - south
     - status stream word
   * - ``st_valid``
     - out
     - 1
     - clk_net
     - south
     - word present, no back-pressure
   * - ``st_last``
     - out
     - 1
     - clk_net
     - south
     - last word of a reply
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - scan shift clock, 25 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - 1 in shift mode: clock muxes, reset bypass, divider hold
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - scan enable
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - south
     - chain outputs, 0 in the RTL

Timing budgets at the ports are the specification's: ``rx_*`` input 8.3 ns and ``rx_ready`` output 8.3 ns,
``sdi*`` output 6.1 ns, ``ref_*`` input 5.4 ns, ``st_*`` output 6.4 ns.

Ingress protocol
~~~~~~~~~~~~~~~~

* Every beat with ``rx_valid`` 1 is taken. There is no stall.
* ``rx_sop`` may be 1 in cycle t only if ``rx_ready`` was 1 in cycle t-2. Otherwise the packet is dropped and
  ``COUNT_READY_VIOLATION`` counts it.
* The shortest packet is 60 bytes, 4 beats. Longer ones take as many beats as they need. Beats of one packet
  need not be consecutive.

Status stream
~~~~~~~~~~~~~

Each configuration packet gives one reply: its read data words in order, then a status word with ``st_last`` 1
(see the specification, Configuration). Replies leave in the order of their packets, one word per cycle while
the queue holds words.

Registers
---------

Addresses are byte addresses of 32-bit registers. Bits not listed read 0 and ignore writes. Reads of an address
that is not listed return 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x53444757
     - identity
   * - 0x0004
     - ``VERSION``
     - RO
     - 0x00010000
     - version
   * - 0x0008
     - ``CONFIG_PORT``
     - RW
     - 0x00002110
     - 15:0 UDP destination port of configuration packets
   * - 0x0010
     - ``CONTROL``
     - RW
     - 0x00000000
     - 1:0 active filter
   * - 0x0014
     - ``STATUS``
     - RO
     -
     - 0 video out of reset (synchronized), 1 video settings loaded, 2 frame position valid,
       5:4 active filter in force
   * - 0x0018
     - ``REORDER_DEPTH``
     - RO, write clears
     - 0
     - 7:0 largest d seen for a reordered packet, as a positive number
   * - 0x0020
     - ``GENLOCK``
     - RW, video setting
     - 0x00010000
     - 10:0 genlock cycle (0 to 549), 26:16 genlock line (1 to 41). Other values are not allowed. After line 41,
       cycle 402 the first rows of each frame play black (specification, Slot clearing)
   * - 0x0100 + 0x20 n
     - ``FILTER_CONTROL[n]``
     - RW
     - 0
     - 0 enable, 15 payload type check, 14:8 payload type
   * - 0x0104 + 0x20 n
     - ``FILTER_DESTINATION_ADDRESS[n]``
     - RW
     - 0
     - IPv4 destination address
   * - 0x0108 + 0x20 n
     - ``FILTER_SOURCE_ADDRESS[n]``
     - RW
     - 0
     - IPv4 source address, 0 matches any
   * - 0x010C + 0x20 n
     - ``FILTER_DESTINATION_PORT[n]``
     - RW
     - 0
     - 15:0 UDP destination port
   * - 0x0200
     - ``COUNT_PACKETS``
     - counter
     - 0
     - packets that reach the parser, every class, a packet cut short by an ``rx_sop`` beat included
   * - 0x0204
     - ``COUNT_ERRORED``
     - counter
     - 0
     - packets that ended with ``rx_error``
   * - 0x0208
     - ``COUNT_MALFORMED``
     - counter
     - 0
     - packets that failed a header check
   * - 0x020C
     - ``COUNT_UNMATCHED``
     - counter
     - 0
     - packets that matched no filter and are not configuration
   * - 0x0210 + 4 n
     - ``COUNT_FILTER[n]``
     - counter
     - 0
     - packets that matched filter n, active or standby
   * - 0x0220
     - ``COUNT_SEQUENCE_LATE``
     - counter
     - 0
     - late and far packets of the active stream
   * - 0x0224
     - ``COUNT_SEQUENCE_DUPLICATE``
     - counter
     - 0
     - duplicates, dropped
   * - 0x0228
     - ``COUNT_SEQUENCE_LOST``
     - counter
     - 0
     - sequence numbers that left the window unreceived or that an advance passed over
   * - 0x022C
     - ``COUNT_WINDOW_RESTART``
     - counter
     - 0
     - sequence window restarts
   * - 0x0230
     - ``COUNT_ROW_LATE``
     - counter
     - 0
     - rows dropped below the buffer window
   * - 0x0234
     - ``COUNT_ROW_EARLY``
     - counter
     - 0
     - rows dropped above the buffer window or with no position
   * - 0x0238
     - ``COUNT_ROW_LOST``
     - counter
     - 0
     - rows opened since the last reset or re-lock and never written, played as black
   * - 0x023C
     - ``COUNT_CONFIG``
     - counter
     - 0
     - configuration packets
   * - 0x0240
     - ``COUNT_READY_VIOLATION``
     - counter
     - 0
     - packets started against ``rx_ready``
   * - 0x0244
     - ``COUNT_FRAMES``
     - counter
     - 0
     - frame-start messages received
   * - 0x0248
     - ``COUNT_RELOCK``
     - counter
     - 0
     - frame-start messages that moved the raster

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A row write and a slot clear in one cycle
     - never both: the clear takes only cycles with no row write, and a row waits in the write queue otherwise
   * - Port 0 write and port 1 read of one address
     - never: row writes and clears keep the window guard, at least 2 steps from the read, and the clearing pointer
       passes over a slot whose row is past its upper edge
   * - Two row writes to one slot, from a late packet or a repeated SRD inside the window
     - from two packets, the later packet wins in the bytes of its mask. From one packet (a repeated SRD) either
       copy may win
   * - A row in the write queue when a frame-start message is taken
     - the row belongs to the frame that ends and is dropped as late
   * - Counter increment and read in one cycle
     - the read returns the value before the increment
   * - Counter increment and clear in one cycle
     - the counter holds the increment: 1, or for ``COUNT_SEQUENCE_LOST`` the lost count
   * - Several increments of one counter in one cycle
     - only ``COUNT_SEQUENCE_LOST`` adds more than one, the lost count of one packet (up to
       ``TRACKER_ENTRIES``). Every other counter gains at most one a cycle, because its events are
       exclusive (a row dropped early at the head of the write queue and a row refused by the full
       queue never fall in one cycle)
   * - Counter at 0xFFFFFFFF and an increment
     - the counter stays at 0xFFFFFFFF
   * - A write to ``REORDER_DEPTH`` and a reordered packet
     - the register clears on the edge after the write's command stage and holds the largest -d of the packets
       judged from that cycle on. A packet that starts right after the configuration packet's last beat is judged
       after the clear, so it leaves its -d
   * - Two writes to one register, in one packet or in one beat
     - commands run in order, the later write wins
   * - A read and a write of one register in one packet
     - in command order: a read after the write returns the new value, a read before it the old one
   * - A second read command in one packet
     - left out, and the truncated flag is set in the status word
   * - A write to ``CONFIG_PORT`` or a filter register, and a packet in flight
     - the new value applies to packets that start after the reply's status word has left. A packet in flight
       meanwhile may be classified by either value
   * - A write to ``CONTROL`` and the active filter in force
     - the new filter comes into force at the next frame-start message, or at the one after if the write
       falls in the cycle in which a message is taken. ``STATUS`` bits 5:4 show the filter in force,
       ``CONTROL`` the written value
   * - ``ref_frame_sync`` while the frame-start message before it is in flight, or a net reset holds it
     - the new message waits and leaves with the latest values and the re-lock flag of either, and the frame plays
       black until it leaves and the net side's clearing pointer has caught up. One still waiting at the wrap to
       line 1 waits for the next sync
   * - A write to ``GENLOCK`` while a transfer to the video side is in flight
     - the new value is sent after the acknowledge, and the video side ends with the newest value
   * - A net reset while a video settings transfer is in flight
     - the video side keeps the values it loaded last, or loads the held value if the request was
       already seen. ``GENLOCK`` reads its reset value until it is written again
   * - A video reset while a video settings transfer is in flight
     - the video side clears its loaded flag and loads the settings again, from the request still in
       flight or from a new one that the net side sends when it sees the flag low
   * - A frame-start message while the previous one is still in flight
     - the two are merged into one message with the latest values and a re-lock flag that is the OR of
       both, so ``COUNT_FRAMES`` and ``COUNT_RELOCK`` count it once
   * - A frame-start request still high when a net reset ends
     - acknowledged but not taken, and that frame plays black to its end. Rows are accepted from the next message
   * - A net reset while the frame still plays black after its message
     - the frame plays black to its end. A net reset after the black has ended leaves the rest of the frame
       playing its slots as they stand
   * - A reply against the queue limit
     - cannot overflow: ``rx_ready`` follows the reservation rule, so every reply word is sent
   * - A packet started against ``rx_ready`` while a reply is reserved
     - the packet is dropped whole and counted in ``COUNT_READY_VIOLATION``
   * - A reply reserved, filled or finished in the cycle in which an earlier reply sends its status word
     - both take effect. Each reply has its own slot, and replies leave in the order of their packets
