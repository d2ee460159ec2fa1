SDIGW specification
===================

SDIGW receives one 2160p30 4:2:2 10-bit ST 2110-20 stream from a 10GbE MAC and plays it out as four 1080p30
HD-SDI links in two-sample interleave (2SI), locked to the chip's PTP-derived video reference. It is one flat
level, ``sdigw``, in sky130hd, with about 42,000 standard cells (see Planned size) and ten
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Two instances sit on the edge chip, one per 10GbE port.

The ports and registers are tabulated in the SDIGW interface document. This document gives
the behaviour behind them, the sizes and the margins. Standards are cited by title and section: SMPTE ST 2110-20
(Uncompressed Active Video), SMPTE ST 2110-21 (Traffic Shaping and Delivery Timing), SMPTE ST 292-1
(1.5 Gb/s Signal/Data Serial Interface), SMPTE ST 274 (1920 x 1080 Image Sample Structure) and SMPTE ST 425-5
(Image Format and Ancillary Data Mapping for the Quad Link 3 Gb/s Serial Interface, two-sample interleave).


Data flow
---------

A packet enters on the west edge at one 128-bit beat per clk_net cycle. The parser checks its headers and
classifies it, the tracker judges its sequence number, and the realigner packs its pixel groups into 320-bit
rows of 16 pixels, which the slice buffer writes on clk_net. The play-out reads the buffer on clk_vid4 at raster
times set by the video reference, splits each read into four links, and four framers and link muxes drive the
east edge.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - ingress
     - ``sdigw_ingress``
     - clk_net
     - capture flops for ``rx_*``, registered ``rx_ready``, start-against-ready check
   * - parser
     - ``sdigw_parser``, ``sdigw_filter``
     - clk_net
     - Ethernet, optional 802.1Q tag, IPv4 with header checksum, UDP, RTP, payload header and up to three
       sample-row data headers (SRD), four stream filters, configuration port
   * - config
     - ``sdigw_config``, ``sdigw_reply_queue``
     - clk_net
     - register file, counters, configuration commands, reply queue and status stream
   * - tracker
     - ``sdigw_tracker``
     - clk_net
     - ``TRACKER_ENTRIES`` in-flight packet entries, late, duplicate and lost flags, window restart
   * - realigner
     - ``sdigw_realigner``
     - clk_net
     - payload byte alignment, packing of pixel groups into rows with byte masks
   * - slice buffer
     - ``sdigw_slice_write``, ``sdigw_sram_bank``
     - clk_net write, clk_vid4 read
     - read-position replica, write window, slot clearing, per-row arrival state, ten banks
   * - play-out
     - ``sdigw_playout``
     - clk_vid4
     - raster, genlock, read scheduler, 2SI split, read-position count
   * - framers
     - ``sdigw_framer`` (4)
     - clk_vid2
     - EAV and SAV, line number, CRC-18 per channel, blanking, two words a cycle
   * - link muxes
     - ``sdigw_link_mux`` (4)
     - clk_vid
     - 2:1 word mux, 0 to 3 word phase delay, output registers
   * - crossings
     - ``sdigw_config_crossing``, ``sdigw_frame_crossing``, ``sdigw_position_crossing``
     - both
     - four-phase handshakes and the Gray-coded read position
   * - clocking
     - ``sdigw_clocking`` and the cell wrappers
     - all
     - divider, generated-clock buffers, scan clock muxes, reset synchronizers


Clocks, modes and resets
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Setup uncertainty (ns)
     - Sinks
   * - clk_net
     - port ``clk_net``, west
     - 12.800
     - 0.384
     - ingress, parser, config, tracker, realigner, slice buffer write side, SRAM port 0
   * - clk_vid
     - port ``clk_vid``, east
     - 13.468
     - 0.404
     - reference capture, link muxes, divider
   * - clk_vid2
     - divider, output of ``u_clocking.u_vid2_buffer``
     - 26.936
     - 0.808
     - framers
   * - clk_vid4
     - divider, output of ``u_clocking.u_vid4_buffer``
     - 53.872
     - 1.616
     - play-out, video side of the crossings, SRAM port 1
   * - scan_clk
     - port ``scan_clk``, south
     - 40.000
     - 1.200
     - every scan flop in shift mode

Hold uncertainty is 0.050 ns on every clock. clk_net and the video clocks are asynchronous to each other.

Divider
~~~~~~~

The divider is two plain flops clocked by the clk_vid port buffer, ahead of the clk_vid scan mux. ``div2``
toggles on every clk_vid edge and ``div4`` toggles on the clk_vid edges at which ``div2`` rises, so both rise
on the same clk_vid edge and every clk_vid4 rising edge is also a clk_vid2 rising edge. Each flop drives a clock
buffer wrapper, and the generated clocks clk_vid2 and clk_vid4 are defined on the buffer outputs. Both flops are
cleared synchronously while the clk_vid reset synchronizer holds its output low, and are held at 0 while
``scan_mode`` is 1. They are not scan flops.

The divider phase is the count ``{div4, div2}``, which counts down. It is 3 in the clk_vid cycle that starts at
a clk_vid4 edge, then 2, 1 and 0, and the clk_vid edge that ends the cycle with phase 0 is the next clk_vid4 edge.
Logic never reads the divider flops. It reads ``divider_phase``, a copy of the count in two flops on the clk_vid
tree that leave reset on the same edge as the divider and are held at 0 with it while ``scan_mode`` is 1, so no
data path starts at the early divider clock. The phase in the cycle after the clk_vid edge that captures ``ref_frame_sync`` is recorded for the link
muxes (see Link mux).

Every path among the three video clocks is timed single-cycle at the edge relation that the generated clocks
give. No multicycle path is used: data that moves from a faster to a slower video clock is held in its register
for the slower clock's whole cycle, and data that moves from a slower to a faster clock is sampled with an
enable taken from the divider phase, and the enable's register and the data register are timed normally.

In a simulation without delays, of the RTL or of a netlist, the divided clocks rise a delta after the clk_vid
flops have taken their new values. A clk_vid2 or clk_vid4 flop would then see a clk_vid signal that changes on its
own edge one cycle early, unlike the silicon. Every clk_vid signal that a clk_vid2 or clk_vid4 flop samples
therefore changes only on clk_vid edges that are not edges of that clock:

.. list-table:: clk_vid signals sampled by the divided clocks
   :header-rows: 1

   * - Signal
     - Changes on
     - Sampled by
   * - ``first_half``
     - clk_vid edges between clk_vid2 edges. It is 1 before the clk_vid2 edge midway in a clk_vid4 cycle and 0
       before the one that coincides with a clk_vid4 edge.
     - framers
   * - ``sync_held``
     - the clk_vid edge midway between two clk_vid4 edges (phase 2 before it)
     - play-out
   * - ``vid_release_n``
     - a clk_vid edge one cycle before the first clk_vid4 edge
     - reset flops of clk_vid2 and clk_vid4

Paths from the divided clocks to clk_vid, and between clk_vid2 and clk_vid4, behave alike in simulation and
silicon and need no such rule.

Modes
~~~~~

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - clk_net, clk_vid, clk_vid2, clk_vid4
   * - shift
     - 1
     - 1
     - scan_clk at all four roots, divider held

A clock mux wrapper at each of the four roots selects ``scan_clk`` while ``scan_mode`` is 1.

Resets
~~~~~~

``rst_net_n`` resets the clk_net domain and ``rst_vid_n`` the three video domains. Each is asserted
asynchronously and released through a two-flop synchronizer, on clk_net and on clk_vid (``vid_release_n``). The
divider starts on the clk_vid edge after ``vid_release_n`` rises, and that edge is the first clk_vid4 edge. One
flop on each video clock (clk_vid, clk_vid2 and clk_vid4), cleared by ``vid_release_n``, takes the release on that
same edge, so every video domain leaves reset on the first clk_vid4 edge. While ``scan_mode`` is 1 each reset
synchronizer wrapper passes its reset pin straight through. With ``scan_en`` at 0 the logic then runs on
``scan_clk`` as in the functional mode, so a reset pulsed between two ``scan_clk`` edges clears its domains,
which run again from the next edge.

``video_alive`` is a pair of clk_net flops cleared asynchronously by ``rst_vid_n`` and released through both,
two clk_net edges after ``rst_vid_n`` rises.

.. list-table:: Reset of one side alone
   :header-rows: 1

   * - Reset
     - During the reset
     - After the reset
   * - ``rst_net_n``
     - ``rx_ready``, ``st_valid`` and ``st_last`` are 0, every ``rx_*`` beat is ignored. Play-out goes on from
       the buffer, so the links show the rows still held there.
     - ``rx_ready`` rises on the first clk_net edge after the synchronizer releases. Registers and counters hold
       their reset values, and the video side keeps the settings it loaded before (see Configuration crossing).
       Rows are accepted from the first frame-start message after the release.
   * - ``rst_vid_n``
     - ``sdi0_word`` to ``sdi3_word`` are 0. The write side accepts no rows from the first clk_net edge after
       ``rst_vid_n`` falls, because a net-domain flop is cleared asynchronously by it. Configuration packets and
       counters work as usual.
     - The net side sends every video setting again. P stays at 0 and play-out stays in re-locking until the
       settings are loaded, and play-out restarts at the next ``ref_frame_sync``.

No port accepts a transfer while the logic behind it is in reset. An access in the first cycle after a reset
ends is handled as in any other cycle.


Ingress
-------

``rx_data[127:120]`` is the first byte of a beat on the wire. ``rx_empty`` counts the unused bytes at the end of
an ``rx_eop`` beat, which are the low bytes of ``rx_data``. ``rx_error`` is read on the ``rx_eop`` beat. Every
``rx_*`` input is captured in a flop placed at its pin.

A beat is taken in every cycle in which ``rx_valid`` is 1. The block never stalls a started packet, so each
stage on clk_net takes one beat per cycle. ``rx_ready`` is a registered output. The MAC may present an ``rx_sop``
beat in cycle t only if ``rx_ready`` was 1 in cycle t-2. A packet that starts against this rule is dropped whole
and counted (``COUNT_READY_VIOLATION``). ``rx_ready`` is 0 only during the net reset and while the reply queue
rule below holds it low.

A beat with ``rx_valid`` 1 and no packet open, and not an ``rx_sop`` beat, is ignored and counted as a
malformed packet. An ``rx_sop`` beat inside an open packet closes the open packet as errored and starts a new one.


Parser
------

Header fields are big-endian. Byte offsets below count from the first byte of the packet, with the tag-free
layout. An 802.1Q tag (ethertype 0x8100) moves every later field by 4 bytes.

.. list-table:: Checks
   :header-rows: 1

   * - Header
     - Bytes
     - Check
   * - Ethernet
     - 0 to 13
     - ethertype 0x0800, after at most one 802.1Q tag
   * - IPv4
     - 14 to 33
     - version 4, IHL 5, header checksum correct, no fragment (MF 0, offset 0), protocol 17, total length no
       larger than the bytes received after the Ethernet header
   * - UDP
     - 34 to 41
     - length equal to IPv4 total length less 20. The UDP checksum is not checked.
   * - RTP
     - 42 to 53
     - version 2, no padding, no extension, CSRC count 0. Sequence number, timestamp and SSRC are extracted.
   * - Payload header
     - 54 to 55
     - extended sequence number, the high 16 bits of the 32-bit sequence number
   * - SRD headers
     - 56 onwards, 6 bytes each
     - length (16 bits), field bit and row number (15 bits), continuation bit and offset (15 bits). At most
       three SRDs. The row number is the UHD line L (0 to 2159). The offset is an even pixel number below 3840,
       the length a multiple of 5 bytes, and the SRD must end within its line. The SRD lengths together must not
       exceed the payload bytes received.

A packet that fails a check is dropped and counted as malformed (``COUNT_MALFORMED``). A packet that ends with
``rx_error`` is counted as errored. Rows are written as they complete and the tracker judges a packet from its
headers, so an errored packet's rows written before its end stay in the buffer and its sequence number stays in
the tracker's window.

The RTP, payload header and SRD checks apply only to a packet that matches a stream filter. A configuration
packet carries commands after its UDP header, and a packet that matches no filter is counted as unmatched
whatever its payload. A packet must reach the RTP payload type (byte 43) to be classified, and a stream packet
must reach the end of its last SRD header. A shorter packet is malformed. The UDP length must also be at least 8.

Two checks need the whole packet. The SRD lengths are checked against the payload that the UDP length leaves
after the SRD headers, and the IPv4 total length against the bytes received when the packet ends. Together they
give the SRD rule in the table. The second check comes after the descriptor has left, so a packet that ends short
of its total length is counted as malformed instead of in its class counter, and the rows and commands that came
before its end stay, as for an errored packet.

Each packet gives its count events 5 cycles after its last beat enters the parser: ``event_packet``, one of
``event_malformed``, ``event_unmatched``, ``event_config`` and ``event_filter[n]``, and ``event_errored`` if it
ended with ``rx_error``. A beat outside a packet gives ``event_malformed`` alone, 5 cycles after it. A packet cut
short by an ``rx_sop`` beat is counted as errored and malformed 4 cycles after that beat, so its events never meet
those of a one-beat packet that the same beat starts. It gets no descriptor if it was cut short before the beat
that completes its headers, and if its payload had started, the payload ends with a beat that carries no data
(``pay_last`` 1, ``pay_end`` 0, ``pay_error`` 1).

Classification takes the first match in this order:

1. Configuration: UDP destination port equal to ``CONFIG_PORT``. Handled by the config unit.
2. Stream filters 0 to 3 in order. Filter n matches when ``FILTER_CONTROL[n].enable`` is 1, the destination
   address equals ``FILTER_DESTINATION_ADDRESS[n]``, the UDP destination port equals
   ``FILTER_DESTINATION_PORT[n]``, the source address equals ``FILTER_SOURCE_ADDRESS[n]`` unless that register is
   0, and the RTP payload type equals ``FILTER_CONTROL[n].payload_type`` unless its check bit is 0.
3. None: dropped and counted (``COUNT_UNMATCHED``).

A packet that matches the filter selected by ``CONTROL.active_filter`` is played. A packet that matches another
filter is counted in that filter's match counter and dropped, so a controller can watch up to three standby
sources. The active filter in force changes at a frame-start message (see Slice buffer), so a switch made by a
register write takes effect at a frame boundary. A redundant copy of the stream on the same port is not
supported, because two copies need 10.7 Gb/s.

The descriptor (class, filter, sequence number, timestamp, SSRC and SRD table) is decided on the beat that
completes the headers a packet needs, and ``desc_valid`` leaves 4 cycles after that beat enters the parser. The
first payload byte always lies in that beat:

.. list-table:: Beat that completes the headers
   :header-rows: 1

   * - Packet
     - Headers end at byte
     - First payload byte (beat, lane) untagged
     - Tagged
   * - configuration
     - 41
     - 42 (2, 10)
     - 46 (2, 14)
   * - stream, one SRD
     - 61
     - 62 (3, 14)
     - 66 (4, 2)
   * - stream, two SRDs
     - 67
     - 68 (4, 4)
     - 72 (4, 8)
   * - stream, three SRDs
     - 73
     - 74 (4, 10)
     - 78 (4, 14)

The parser therefore decides on beat 2 for a configuration packet, on beat 3 for an untagged packet whose first
SRD has no continuation, on beat 4 for any other packet, and on the last beat of a packet that ends sooner. The
beat stream is delayed by 8 cycles, so ``pay_first`` comes exactly 4 cycles after ``desc_valid``. With back to
back beats ``desc_valid`` comes at most 8 cycles after the ``rx_sop`` beat reaches the parser. The checksum is
summed in carry-save form in the first of the 4 cycles, and the filters and field compares are registered there.


Configuration
-------------

Configuration commands arrive in UDP packets to ``CONFIG_PORT`` (reset value 8464, 0x2110). The UDP payload is
a sequence of 32-bit big-endian words:

.. list-table:: Configuration packet
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - ``0x5344`` in bits 31:16, tag in bits 15:0
   * - 1 + 2i
     - command i: operation in bits 31:24, count in bits 23:16, register address in bits 15:0
   * - 2 + 2i
     - command i: write data

Operation 0x01 writes the data word to the address. Operation 0x02 reads ``count`` registers (1 to 16, 0 reads
one) from the address upwards in steps of 4. Address bits 1:0 are ignored. Other operations are ignored and set
the malformed flag. Commands execute in order as their words arrive, so a later write to the same register wins,
and a read after a write in one packet returns the new value, while a read before a write returns the old one.
A packet that ends with ``rx_error`` has still executed its commands, those of its ``rx_eop`` beat included. A
trailing partial command is ignored and sets the malformed flag, a packet whose word 0 is wrong executes no
command, and a packet without word 0 replies with tag 0.
Words past the UDP length (Ethernet padding) are not read.

A beat carries up to two commands, and both execute in its cycle. A packet holds at most one read, whose words
are all taken in one cycle at its place in the command order. A second read command is left out and sets the
truncated flag. This keeps up with the beat rate without a command buffer: a read that took one word per cycle
would hold back the commands behind it.

The reply is the read data in order, then one status word with ``st_last`` 1:

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Content
   * - 31:24
     - ``0xA5``
   * - 23:19
     - 0
   * - 18
     - errored: the packet ended with ``rx_error`` or was cut short by an ``rx_sop`` beat
   * - 17
     - malformed: bad magic, unknown operation, trailing bytes, or a payload that ends before its UDP length
   * - 16
     - truncated: more than 16 read words were asked for, or a second read, and the words past 16 or of the
       second read are left out
   * - 15:0
     - tag

A reply therefore has at most 17 words, the largest reply. The reply queue holds three replies, each of up to 16
read words (48 words in all, kept by register bank so that a read is taken in one cycle) and its status word. It
sends one word per clk_net cycle on ``st_data`` whenever it holds one. The status stream has no back-pressure. A
reply is reserved when a packet is classified as configuration and freed when its status word has been sent.
``rx_ready`` is 1 only while the queue holds no reply and none is reserved.

The reservation is seen late. A packet's ``rx_sop`` beat reaches the parser one cycle after the pins, the parser
classifies a configuration packet 6 cycles later, and the reservation reaches ``rx_ready`` in 2 more cycles, so
``rx_ready`` is 0 from the ninth cycle after the start and the last start that it allows is 10 cycles after it.
Three packets of the shortest length (4 beats) start within those 10 cycles and a fourth does not, so three
replies never overflow. A word count with 17 words
reserved per packet and ``rx_ready`` held to at least 34 free words covers two such packets, not three.

Counters are 32 bits, saturate at their largest value, and are cleared by a write of any value. When an
increment and a clear fall in the same cycle the counter becomes 1 (``COUNT_SEQUENCE_LOST`` becomes the lost
count). A read in the same cycle as an increment returns the value before the increment.


Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The video settings (``GENLOCK``) cross to clk_vid4 in held registers with a four-phase request and acknowledge.
The net side keeps a pending flag, set by any write to a video setting and whenever it sees the video side out of
reset without loaded settings. When the request and acknowledge are both 0 and the flag is set, the net side
copies the registers into the holding register, clears the flag and raises the request. The video side loads the
holding register on a rising request only, then raises its acknowledge. The net side drops the request on the
acknowledge, and the video side drops the acknowledge when the request falls.

After a video reset the video side's loaded flag is 0, which the net side sees through a synchronizer and answers
by sending the settings again. Play-out stays in re-locking until the flag is 1. A net reset clears the request
and the pending flag but sends nothing, so the video side keeps the values loaded before the net reset. The
controller rewrites the video settings after a net reset if it wants the net-side readback to match.


Tracker
-------

The tracker holds the last ``TRACKER_ENTRIES`` extended sequence numbers of the active stream as a window ending
at the highest sequence number seen, H. ``TRACKER_ENTRIES`` is 8, the smallest of the allowed 8 to 24, because
the block is over its first planned size already at 8 entries. ``make synth`` of the current RTL gives 41,933 cells
at 8 entries, the ten macros included (see Planned size). For a packet with sequence number s, let d = s - H
modulo 2^32, read as a signed number.

.. list-table:: Sequence window
   :header-rows: 1

   * - Case
     - Outcome
   * - 0 < d < 1024
     - H becomes s. Every expected number that leaves the window without having arrived is counted as lost, and
       so is every number that the advance passes over.
   * - -TRACKER_ENTRIES < d <= 0, entry not yet received
     - entry marked received (a reordered packet)
   * - -TRACKER_ENTRIES < d <= 0, entry received
     - duplicate: counted and dropped
   * - -1024 < d <= -TRACKER_ENTRIES
     - late: counted, and its rows go on to the buffer window
   * - d >= 1024 or d <= -1024
     - far: counted as late, and remembered as a restart candidate

The window restarts at s, with no losses counted, at the first packet of the active stream after reset, after a
change of the active filter, and after a change of SSRC. It also restarts when a packet is far and its sequence
number is one more than that of the restart candidate before it. Each restart is counted
(``COUNT_WINDOW_RESTART``). Sequence numbers are compared modulo 2^32, so the wrap from 0xFFFFFFFF to 0 is an
ordinary step.

A change of the active filter is seen per packet, as a ``desc_filter`` that differs from the filter of the
window, so a packet still in flight when the filter changes is judged by the filter it matched. These rules
complete the table:

* The numbers below s at a restart are not expected. They are never counted as lost, and one that arrives
  later is taken as reordered. A restart by the candidate also marks the candidate (s - 1) as received.
* Only the packet just before can be the candidate. A packet of the active stream that is not far clears it.
* Every far packet is counted as late, the one that restarts the window by the candidate included. A packet
  that restarts the window for a new SSRC or filter, or as the first after reset, is counted only as a restart.
* An advance by d > ``TRACKER_ENTRIES`` passes over d - ``TRACKER_ENTRIES`` numbers, which fall below the new
  window at once. They are counted as lost with the numbers that leave the window unreceived, so one packet adds
  at most d - 1 lost numbers and never more than 1022 (``lost_count[9:0]``). After a net reset, 1000 followed by
  1020 counts 1001 to 1012 at once and 1013 to 1019 as later packets move the window on.
* ``REORDER_DEPTH`` holds the largest -d of a reordered packet. A clear in the same cycle as a reordered packet
  leaves that packet's -d.

Each entry is a received flag and stands for the number at its distance from H, so the window is a row of flags
that shifts by d at an advance and needs no stored sequence numbers. No rule reads a packet's timestamp or rows,
so the entries hold neither. Packets of the active stream arrive at least 4 beats apart (the minimum Ethernet
frame), and the tracker reads an entry, compares it and writes it back within 3 cycles, so two packets are never
in its pipeline together and no bypass is needed. The stages are the captured descriptor, d with the source
compares, and the judgement. The verdict and the late, duplicate and restart events leave exactly 3 cycles after
``desc_valid``, and the lost count one cycle later, so that its population count has a cycle of its own.


Realigner
---------

The payload after the last SRD header holds each SRD's data in order. A pixel group (pgroup) is 5 bytes and
carries two pixels as Cb, Y0, Cr, Y1 in 10-bit fields, most significant bit first. A row is 16 pixels, eight
pgroups or 40 bytes, and a UHD line is 240 rows. Pixel offset x of line L is in row j = x / 16 at byte
5 * ((x mod 16) / 2) of the row.

The realigner shifts the payload bytes into place and issues row writes of (line L, row j, 40-byte data, 40-bit
byte mask). A row is issued when it is complete or when its SRD ends, and a partial row at an SRD edge carries
only its own bytes in the mask. Pgroup edges fall on byte edges, so no read-modify-write is needed. Row writes
go to the slice buffer's write queue of 4 rows (see Slot clearing). Packets that the tracker marks duplicate, and
packets that are not of the active stream, issue no rows.

The realigner keeps the descriptors of up to four packets of classes 0, 1 and 3, from ``desc_valid`` to their
last payload beat, and a queue of five payload beats. A class 0 descriptor waits for its verdict before it joins
them, which needs the next descriptor to come no sooner than the verdict, 3 cycles later. The parser's timing
gives that.

In each cycle the realigner takes the bytes of one SRD from one beat, rotates them into place and merges them into
the open row. The stages are the segment (SRD and byte range), the row position, and the merge. A beat that holds
the end of one SRD and the start of the next takes a cycle for each, at most two extra cycles in a packet. When
the last bytes of an SRD complete a row and spill into the next, the spill goes to a 16-byte carry register and
leaves as a row of its own in the next cycle that has no other row, so rows can leave out of order. A second
spill while the carry is still taken stays in the open row and costs one cycle. A packet thus takes at most four
cycles more than its payload beats, and never more than its header beats (3 for one untagged SRD, 4 otherwise),
so the beat queue cannot overflow whatever the SRD layout.

Bytes after the last SRD are ignored. A packet that ends before its SRDs do issues its open row with its last
beat. A packet that ends with ``pay_error`` discards the bytes of its last beat and its open row, and the rows
issued before stay. A payload beat outside a packet is dropped.


Slice buffer
------------

Banks and slots
~~~~~~~~~~~~~~~

The buffer is ten banks of 512 x 32 bits, 512 slots of one 320-bit row. Lines follow each other in one ring:
row j of line L of frame F is held at slot ``(240 * (2160 * F + L) + j) mod 512``, which is
``(256 * (F mod 2) + 240 * L + j) mod 512``. The frame parity is kept by the play-out and sent with each
frame-start message.

Row bytes 4b to 4b+3 of an even line are held in bank b, and the halves are swapped in odd lines: pixels 0 to 7
(bytes 0 to 19) of an odd line are in banks 5 to 9 and pixels 8 to 15 in banks 0 to 4. Byte 4b of a bank word is
bits 31:24, under ``wmask0[3]``. Each play-out cycle then reads 8 pixels of line 2k from one bank group and 8
pixels of line 2k+1 from the other, each group at its own address.

Read position
~~~~~~~~~~~~~

The play-out counts a read step every two clk_vid4 cycles over the whole raster, blanking included, 275 steps a
sub-image line. During active lines step j reads row j of both UHD lines of the pair. The step count P crosses to
clk_net as a 4-bit Gray code through a two-flop synchronizer. The net side keeps its own 20-bit copy of P. Bits 3:0
of the copy add the difference between successive synchronized values, so they never jump even though the Gray
code wraps. Steps are 8.4 clk_net cycles apart, so one step at most is in flight. While ``video_alive`` is 0 the
copy follows the synchronized value, and at each frame-start message it is rebuilt from ``frame_position`` (see
Crossings). Bits 19:4 are read only in the cycle after that rebuild, so they are not updated between messages.

At each ``ref_frame_sync`` the play-out sends a frame-start message by four-phase handshake: the step count at
line 1, sample 0 of the current frame (frame base), the frame's RTP timestamp (``ref_media_time`` at the sync),
and the frame parity. The net side's position in the frame is p = P - frame base, modulo 2^20. p runs from 0 to
309,374 (1125 lines of 275 steps). The write side accepts rows only while the video side is out of reset, a
frame-start message has arrived since then, and p has stayed below 309,375. Once p reaches 309,375 the position
stays invalid until the next message, so a missing sync stops writes instead of letting p wrap, and the frame
that the raster enters by wrapping plays black (see Slot clearing). At each message
the net side also puts ``CONTROL.active_filter`` in force, which is how a filter switch waits for a frame boundary.

A request that is still high when the net side leaves reset is acknowledged but not taken, because its
``frame_position`` may be 16 or more steps old, or belong to a raster that has re-locked since. The net side takes
messages again once its request synchronizer has filled (two clk_net cycles after the release) and shows the
request low. Rows are therefore accepted from the first message sent after a net reset ends.

While the raster runs, P steps on entering every even raster cycle, so step j of a line covers cycles 2j and
2j+1. Before the first sync P steps every second clk_vid4 cycle. A raster load may shorten one step to a single
cycle, which the net side follows like any other step. The frame base is P less the loaded position
``275 * (line - 1) + cycle / 2``.

The write side keeps p as a line pair k and a step s within it (p = 275 k + s), so every window bound is a pair
and no multiplication is needed. At a message it forms p from the copy and the frame base in the next cycle,
divides it by 275 over 12 more cycles and then adds the steps seen meanwhile. During these 14 cycles
``position_valid`` is 0, rows wait in the write queue and the clearing pointer holds.

Window and guard
~~~~~~~~~~~~~~~~

Row j of line L is read at step ``T(L, j) = 275 * (41 + L / 2) + j`` of its frame (integer division). The slot's
previous occupant, 512 rows earlier in the ring, is read at ``T - D`` with

* D = 307 for j >= 32 (line L-2, row j-32),
* D = 342 for j < 32 and L even (line L-3, row j+208),
* D = 67 for j < 32 and L odd.

The previous occupant of every row of lines 0 and 1 and of rows 0 to 31 of line 2 is a row of lines 2157 to 2159
of the previous frame. With the raster locked it was read at least 12,442 steps before T, much earlier than
``T - D``, so the rule is conservative for these rows. Rows 32 to 239 of line 2 follow line 0, row j-32 of the same
frame, and D = 307 holds for them exactly.

A row may be written when p >= T - D + 1 + G and p <= T - G, with the guard G = 4 steps. The guard covers the
synchronizer lag (at most 3 clk_net cycles), the copy's update (2 cycles, as the step difference and p are both
registered) and the latency from the window decision to the SRAM write (3 cycles, the head of the write queue with
its registered compares, the port 0 registers and the macro's own). The sum, 8 clk_net cycles, is under one step
(8.4 cycles), and one more step covers the two clk_vid4 cycles over which a step's reads are spread. The guard of 4
steps keeps a margin of two steps, and is more than the least guard of 3 rows. A port 0 write therefore never meets
a port 1 read of the same address. Rows below the window are dropped and counted as late (``COUNT_ROW_LATE``), rows
above it as early (``COUNT_ROW_EARLY``). Rows that arrive while the write side has no position are counted as
early.

A row whose timestamp differs from the frame's is late if older and early if newer, modulo 2^32, whatever its
position. Rows still in the write queue at a frame-start message belong to the frame that ends and become late.

The window decision compares the row with p as it stands in the cycle in which the row moves to the head of the
write queue, and the head judges the row on those compares in the next cycle. Take a packet with one SRD whose data
is whole rows from a row edge, and let e be the clk_net edge on which the pins capture the beat that holds the last
byte of row r of the packet. Untagged, with the payload from byte 62, that is byte 101 + 40r, in beat (101 + 40r) /
16 counted from the ``rx_sop`` beat. With the write queue empty, the row and the read position reach the decision
through these registers:

.. list-table:: Decision timing
   :header-rows: 1

   * - Loaded at edge
     - Row
     - Read position
   * - e
     - ingress capture flops
     -
   * - e + 8
     - parser payload beat (``pay_*``)
     -
   * - e + 9
     - realigner beat head
     -
   * - e + 10
     - realigner segment stage
     - first synchronizer stage, from the Gray count
   * - e + 11
     - realigner row stage
     - second synchronizer stage
   * - e + 12
     - realigner output (``row_valid``)
     - step difference
   * - e + 13
     - slot of the write queue
     - p as line pair and step
   * - e + 14
     - head of the write queue, with the window compares
     -
   * - e + 15
     - port 0 registers
     -
   * - e + 16
     - the macro's own write registers
     -

The decision falls in the cycle between edges e + 13 and e + 14, 14 cycles after the beat was at the pins. The p
that it compares is the value of P just before edge e + 10, less the frame base, modulo 2^20. It counts every step
that the play-out made on a clk_vid4 edge before edge e + 10 and none made after it, so a row is written exactly
when that value lies between T - D + 1 + G and T - G. A step on a clk_vid4 edge at edge e + 10 may be counted one
edge later, within the synchronizer's setup and hold window in silicon and at the same instant in a zero-delay
simulation. A testbench that puts a row one step inside or outside an edge therefore keeps the clk_vid4 edge that
steps P away from edge e + 10.

A row is decided later than edge e + 13 in these cases, and p is then taken in the later cycle:

* In the realigner a beat that holds the end of one SRD and the start of the next takes a pass for each, and a
  spill that finds the carry taken holds the segment stage for a cycle. Rows behind them leave a cycle later for
  each, and a packet's rows never leave more than 4 cycles late (see Realigner).
* A row waits behind the rows ahead of it in the write queue while the head waits, and leaves one a cycle after.
* The head waits for the 14 cycles in which the position settles after a frame-start message, and while the
  clearing pointer catches up after a message (see Slot clearing).
* A row whose slot is due but not yet cleared waits for the clearing pointer, outside a catch-up at most 2 cycles.
  Its outcome is fixed by p in the cycle in which it reached the head, because p only grows and its upper edge
  is at least 58 steps further on.

Slot clearing
~~~~~~~~~~~~~

The write side clears slots to black (Y 0x040, C 0x200) in cycles that no row write uses, in the order in which
their windows open. A slot is cleared once p >= T - D + 1 + G for the row that will occupy it, provided that p is
still at most T - G, and a row may be written only when its slot has been cleared in this pass. Every step of the
frame opens at most two slots:

* step 275 * (40 + k) + j - 27 opens row j of lines 2k and 2k+1, for j >= 32,
* step 275 * (40 + k) + j + 213 opens row j of lines 2k+1 and 2k+2, for j < 32.

The pointer holds that step as a line pair and step, and which of its two slots comes next. Clearing takes one
cycle a slot and at most two slots open a step, so the pointer clears them within the step and the lower edge of
every row is exactly T - D + 1 + G. Ring order is not used, because the opening step falls by 239 from row 31 to
row 32 of an odd line, and a pointer that followed the ring would hold back rows 32 to 239 of odd lines and rows 0
to 31 of even lines by up to 239 steps.

At each frame-start message the pointer moves to the first step of the frame, 275 * 39 + 213, at its second slot
(line 0, row 0), because the first would be line -1. Slots of line -1 and of lines past 2159 are passed over
without a write and without taking the port. After a message the pointer catches up on the slots already due, one
a cycle. It clears a slot only in a cycle that no row write takes and waits otherwise, but it passes over a slot in
any cycle, one that a row write takes included. With the genlock line in 1 to 41 at most 512 slots are due, so a
catch-up never passes one slot twice.

A slot whose row is already past its upper edge (p > T - G) when the pointer reaches it is passed over in the same
way. The row can no longer be written, and its read is at most G steps ahead or already done, so a clear could
meet the port 1 read of the same address and would come too late to blank the row. The pointer keeps the upper
edge of its row as a line pair and step beside the opening step, D - 1 - 2G steps after it.

A message arrives in active video when it waited behind a request that a net reset left up (see Read position).
The pointer then starts p - 10,938 steps behind, for the p at which the message is taken. It covers the 275 steps
of a line pair in 480 cycles while p moves one step in 8.4 cycles, so it gains 0.45 step a cycle and the catch-up
takes about 2.2 cycles for each step behind. This is 1,460 cycles for a message taken at raster line 43, step 40,
and 278,000 cycles (3.6 ms) at line 500, step 40. Rows in their window wait at the head of the write queue
meanwhile, so the rows behind them are refused and counted as early.

The slots that the pointer passes over still hold rows of an earlier pass or the contents after power-up or a
scan test, so the play-out must not show them. Row writes during the catch-up delay the pointer by a cycle each, so
it can reach rows of lines 0 and 1 after their upper edge whatever the genlock position, and a bound on the
message's time alone cannot prevent it. After every frame-start message the play-out therefore plays black until
all of these have happened:

* it has seen the acknowledge of the message,
* it has seen the net side's caught-up flag low and then high,
* P has stepped G times since.

The write side sets the flag when the pointer meets a slot that is not yet due with the position valid, and
clears it at each message, at a net reset and while ``video_alive`` is 0. It crosses to clk_vid4 through a two-flop
synchronizer. The flag is low for at least the 14 cycles in which the position settles, so the play-out cannot miss
it. Once the pointer has caught up it passes over no more rows in this frame. A row passed over had T - G < p, and
the play-out's P is never behind p, so that row is read less than G steps after P at the moment the play-out sees
the flag, or earlier. Rows that the pointer cleared during the catch-up and that are read while the play-out is
still black count as played black. The pointer meets the first slot that is not yet due after 543 entries,
about 65 steps at one a cycle, and the play-out sees the flag and waits G steps, about 6 steps more. With the
sync by line 41, cycle 402 and no row written during the catch-up no active word therefore plays black, and each
row written during the catch-up moves that bound one clk_net cycle (0.12 step) earlier. A
message that is acknowledged but not taken (see Read position) leaves the flag low, so its frame plays black to its
end.

A frame also plays black from its raster load until its message has left. A message leaves only in the frame that
it announces. One that still waits when the raster wraps to line 1 waits for the next sync, and a frame that the
raster enters by wrapping, without a sync, plays black to its end, because the net side's position is invalid
there and no slot of it is cleared. While the play-out plays black it issues no reads, and the framers send the
blanking values Y 0x040 and C 0x200 in the active words, which is black. A net reset clears the caught-up flag and
the position, so one that comes while the frame still plays black after its message keeps it black to its end.
One after the black has ended leaves the rest of the frame playing its slots as they stand.

Row writes take the port first. A row whose slot is due but not yet cleared waits at the head of the write queue
while the pointer clears, so the clear then has the cycle. A row is early when its slot is not due, and a row that
finds the queue full is dropped and counted as early.

A per-slot arrival flag is cleared with the slot and set by a row write. When the clearing pointer clears a slot
whose previous occupant was opened in this run and never written, that row is counted as lost
(``COUNT_ROW_LOST``). It played as black. A slot that is passed over keeps its flag. Its row was never opened, so
it is not counted as lost, and it is dropped as late if it arrives. An unwritten row that held the slot before it
is counted when the pointer next clears the slot. Every flag is set while the video side is in reset, after a net
reset and at a frame-start message with the re-lock flag, so a run starts at a reset of either side and at a
re-lock. Without the last, the pointer would count every row opened ahead of the arrivals in the frame that the
raster left, up to a ring of 512. No slot is cleared in the cycle of a message, so no clear of the frame left
behind lands after the flags are set.

Arrival window
~~~~~~~~~~~~~~

A ST 2110-21 gapped sender spreads the 240 rows of a UHD line over its active time, 120 steps of the 137.5-step
UHD line period, so row j of line L is due at ``A(L, j) = a + 137.5 * (90 + L) + 0.5 * j`` steps after line 1
of the play-out frame, where a is the offset that the genlock sets. Times here are counted in steps, so P is their
whole part, and one clk_net cycle is c = 12.8 / 107.744 = 0.1188 step.

The sender puts each line in packets of n rows, one SRD each, from a row edge. We take a packet to arrive when the
pins capture its ``rx_sop`` beat, and the packet whose first row is j0 arrives at A(L, j0). Its row r, row
j = j0 + r of the line, is not judged at A(L, j), for two reasons:

* Span. The row's last byte is captured ``b_r = (h + 40 * r + 39) / 16`` cycles after the ``rx_sop`` beat
  (integer division), where h is the first payload byte, 62 untagged and 66 with an 802.1Q tag. A packet brings a
  row every 2.5 cycles (0.30 step) where the schedule allows 0.5 step, so its later rows arrive ahead of their own
  A. The last row of a 30-row packet is 5.9 steps ahead.
* Latency. The row is judged on P as it stood just before edge e + 10, where e captured its last byte (see Window
  and guard). For the first row of a packet that is b_0 + 10 = 16 cycles (1.90 steps) after the packet arrives.

Row r is therefore judged on ``p = floor(A(L, j) + lag(r))`` with ``lag(r) = c * (b_r + 10) - 0.5 * r``, the
latency less the span, and it is written when ``T - D + 1 + G <= p <= T - G``. Since
``T - A(L, j) = 0.5 * j - 1100 - 137.5 * (L mod 2) - a``, each row allows

* ``a >= 0.5 * j - 1099 - 137.5 * (L mod 2) - D + G - lag(r)`` (early edge),
* ``a < 0.5 * j - 1099 - 137.5 * (L mod 2) - G - lag(r)`` (late edge),

and the window is the range that every row of a line pair allows. Within a packet both bounds rise with r, because
b_r grows by 2 or 3 a row. The late edge is therefore set by row 0 of odd lines, the first row of the line's first
packet, at a < -1236.5 - G - 16c = -1242.40 steps for every n. The early edge is set by the last row of a packet,
near row 239 of even lines (D = 307) or at or below row 31 of odd lines (D = 67). To find it, we take the early
bound at the last row of every packet and at row 31 of odd lines, and keep the largest.

A packet that does not hold whole rows arrives at A of its first pixel x, ``A(L, x / 16)`` without rounding. A row
split between two packets is written once from each, and each part is judged at its own last byte. With one SRD a
packet, the realigner holds back only rows at the end of the SRD, by at most 4 cycles (see Window and guard). That
moves them away from the early edge and leaves the first row of a line, which sets the late edge, where it is.

.. list-table:: Arrival window with G = 4, untagged
   :header-rows: 1

   * - Packet
     - Early edge set by
     - Window for a (steps)
     - Width (steps)
     - Centre (steps)
   * - one row, 40 bytes
     - row 239 of even lines
     - -1284.40 to -1242.40
     - 42.00
     - -1263.40
   * - 30 rows, 1200 bytes
     - row 239 of even lines, r = 29
     - -1278.45 to -1242.40
     - 36.05
     - -1260.43
   * - 1250 bytes
     - row 31 of odd lines, at the end of the first packet
     - -1279.31 to -1242.40
     - 36.91
     - -1260.86

The testbench sends single-row packets and lines of 1200-byte packets. The workload sends even lines in 1200-byte
packets and odd lines in 1250-byte packets, and its window is that of 1200-byte packets, because the early bound of
the odd lines lies lower (-1279.31). For 1200-byte packets the window is 3.88 us wide, and the genlock offset that
centres it puts a at -1260.4 steps, so packets may arrive up to 18.0 steps (1.94 us) early or late against the
schedule. A sender spread linearly over the whole frame drifts by 1.33 ms a frame and is not supported.

Play-out
--------

The play-out counts the sub-image raster of ST 274, 2200 samples by 1125 lines, in clk_vid4 cycles of four
samples, 550 cycles a line. Cycle 0 holds samples 0 to 3, the first active samples. Lines 42 to 1121 are active.
Sub-image line k (raster line 42 + k) plays UHD lines 2k and 2k+1. In active cycle c (0 to 479) of an active line
the play-out reads row c / 2 of both lines: pixels 0 to 7 when c is even and 8 to 15 when c is odd.

Of the 8 pixels read from line 2k, p0 p1 p4 p5 go to link 1 (``sdi0_word``) and p2 p3 p6 p7 to link 2
(``sdi1_word``). Line 2k+1 feeds link 3 (``sdi2_word``) and link 4 (``sdi3_word``) the same way. A pgroup
(Cb, Y0, Cr, Y1) becomes the two words (Y0, Cb) and (Y1, Cr), with Y in bits 19:10 and C in bits 9:0.

The raster ends a line at a cycle of 549 or more and a frame at a line of 1125 or more. Reads are issued only while
the raster runs, in cycles 0 to 479 of lines 42 to 1121, and never while the frame plays black (see Slot clearing).
With the frame parity f, row j of line 2k is read at slot ``(256 * f + 480 * k + j) mod 512`` and row j of line
2k+1 at that slot plus 240. In even cycles banks 0 to 4 take the line 2k address and banks 5 to 9 the line 2k+1
address, and in odd cycles the other way round. The frame parity toggles at every raster load, locked or not,
because each sync starts the next frame of the ring. A frame that the raster enters by wrapping, with no sync,
keeps the parity, and the write side accepts nothing then, so that frame plays black.

P stays at 0 after a video reset until the settings are loaded. The net side follows the Gray count while
``video_alive`` is 0, and the settings reach the video side only after ``video_alive`` has risen, so both sides
start from the same count when ``rst_vid_n`` is held low for its least width (SDIGW interface document, Ports).
P then steps every second cycle until the first sync, as the slice buffer section states.

Genlock
~~~~~~~

``ref_frame_sync`` is a one-cycle pulse on clk_vid. At each sync the raster is loaded with the genlock position
from ``GENLOCK`` (line 1 to 41 and cycle 0 to 549). If the raster was already at that position the play-out stays
locked. Otherwise it jumps, counts a re-lock and sends a new frame-start message. ``ref_media_time`` at the sync is
the RTP timestamp of the frame that the raster is in after the load. The genlock line lies in vertical blanking so
that the sync's timestamp and frame parity are in force before the first active read of the frame. With a genlock
position after line 41, cycle 402, or an earlier one with rows written during the catch-up, the first rows of each
frame play black until the clearing pointer has caught up (see Slot clearing). A bench can start play-out at line
41 to reach active video within one line.

The sync and ``ref_media_time`` are captured at the pins on clk_vid. The captured sync is moved into
``sync_held`` on the next clk_vid edge midway between two clk_vid4 edges, and the play-out loads the raster on
the clk_vid4 edge after that, 3 to 6 clk_vid cycles after the edge that captured the sync as the divider phase
falls. The raster counts as locked when its next position without the load equals the genlock position. Every
load, locked or not, sends a frame-start message, whose re-lock flag is 1 when the raster moved. The first load
after a reset always moves it. The message's frame base is taken in the cycle after the load, from P and the
raster as they stand then.

After a video reset the raster stands still until the settings are loaded and the first sync has arrived. Until
then the play-out issues no reads and the SDI words stay 0. From the first sync on, the raster runs without a
break, and between syncs it wraps from line 1125 to line 1 by itself.

Latency
~~~~~~~

From the clk_vid4 edge that issues a read to the link pins takes at most 8 clk_vid4 cycles, the word phase delay
included. The read is issued at the edge on which the SRAM registers its address, and the stages after it are:

.. list-table:: Play-out stages
   :header-rows: 1

   * - Stage
     - Clock
     - Register
   * - raster
     - clk_vid4
     - cycle, line, P and its Gray code
   * - address
     - clk_vid4
     - both bank group addresses, read enable, word timing
   * - SRAM read
     - clk_vid4
     - the macro's address register (read issue), data after the falling edge
   * - link words
     - clk_vid4
     - two-sample interleave split of ``dout1``, taken on the next rising edge
   * - framer pair
     - clk_vid2
     - word pair with timing reference, line number or blanking
   * - framer output
     - clk_vid2
     - word pair with CRC
   * - link mux
     - clk_vid
     - 0 to 3 word delay d, then the pin register

The first word of a read reaches the pins 9 + d clk_vid cycles after the issue edge and its last word 12 + d, so
a read is out within 15 clk_vid cycles, under 4 clk_vid4 cycles. With the load latency and the word delay, the
word at sample 4 x (genlock cycle) of the genlock line is on the link pins from the 23rd clk_vid edge after the
edge that captures ``ref_frame_sync``, whatever the divider phase.


Framer
------

Each framer takes four words of its link per clk_vid4 cycle and sends two per clk_vid2 cycle. It follows the
ST 292-1 line of 2200 words: active words 0 to 1919, EAV at 1920 to 1923, line number at 1924 and 1925, CRC at
1926 and 1927, blanking from 1928 to 2195, and SAV at 2196 to 2199. Both channels (Y in bits 19:10, C in bits
9:0) carry their own timing reference, line number and CRC.

* Timing reference: 0x3FF, 0x000, 0x000, XYZ, with XYZ = {1, F, V, H, P3, P2, P1, P0, 0, 0}, F = 0,
  V = 1 in lines 1 to 41 and 1122 to 1125, H = 1 in EAV, P3 = V xor H, P2 = F xor H, P1 = F xor V,
  P0 = F xor V xor H.
* Line number: LN0 = {not L[6], L[6:0], 0, 0}, LN1 = {1, 0, 0, 0, L[10:7], 0, 0}.
* CRC: CRC-18 with polynomial x^18 + x^5 + x^4 + 1, each 10-bit word least significant bit first, starting from
  0 at active word 0 and covering every word up to and including LN1. In the reflected form each bit b gives
  ``crc = (crc >> 1) xor (0x23000 if (crc xor b) & 1)``. CR0 = {not c[8], c[8:0]}, CR1 = {not c[17], c[17:9]}.
* Blanking: Y 0x040, C 0x200, also over the active words of vertical blanking lines.

A digital line begins with its EAV (ST 292-1), so the EAV, line number and SAV that follow the active words of
raster line L carry the number and V bit of line L + 1, and line 1 after line 1125. The CRC of line L covers its
active words and those EAV and line number words.

Each framer has two clk_vid2 stages. The first selects words 0 and 1 of the play-out's cycle at the clk_vid2 edge
where ``first_half`` is 1 and words 2 and 3 at the next, or puts the timing reference, line number or blanking
in their place. The second updates the CRC of both channels over the pair, two words a cycle, and inserts CR0
and CR1 in the second half of cycle 481. The framer sends 0 while the play-out is stopped. In the line where the
raster starts after a reset, the CRC covers only the words sent since the start. After a re-lock within a line
it runs on from the words of the raster before the jump.

Link mux
--------

Each link mux sends the framer's word 0 then word 1 at clk_vid, through a delay of 0 to 3 words and an output
register at the pin. The clk_vid phase of ``ref_frame_sync`` against the divider is measured at each sync, and
the delay is set from it so that the first EAV word of a frame leaves a fixed number of clk_vid cycles after the
sync, whatever the divider phase.

The raster loads 3 to 6 clk_vid cycles after the sync, and the delay makes up the difference to 6. With s the
divider phase in the cycle after the sync's capture edge, the delay is (1 - s) mod 4 words. It changes with the
first word of the loaded raster, which the play-out marks, so the words before the load leave as they were. At the
change up to 3 words are repeated or dropped. When the raster stays locked the phase is the same at every sync and
the delay does not change.


Crossings
---------

.. list-table:: Crossings
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - read step count
     - clk_vid4 to clk_net
     - 4-bit Gray count stepping by one, registered from the next count, two-flop synchronizer
   * - frame-start message
     - clk_vid4 to clk_net
     - held registers, four-phase request and acknowledge, net registers loaded on the rising request
   * - video settings
     - clk_net to clk_vid4
     - held registers, four-phase request and acknowledge, video registers loaded on the rising request
   * - video loaded flag
     - clk_vid4 to clk_net
     - two-flop synchronizer, reset to 1
   * - video reset
     - ``rst_vid_n`` to clk_net
     - asynchronous clear of a net flop, released through a two-flop synchronizer
   * - buffer data
     - SRAM port 0 to port 1
     - the SRAM itself, ordered by the window
   * - ``scan_mode``, ``scan_en``
     - static
     - held in each mode

Each handshake has its request and acknowledge through two-flop synchronizers (``sdigw_sync``), and the receiving
side loads the held registers only on the rising edge of its synchronized request, so the data has been stable for
two clocks of the receiver.

The video settings carry the genlock line (``GENLOCK`` bits 26:16) and cycle (bits 9:0, which hold every allowed
cycle). The net side sends when the handshake is idle (request and synchronized acknowledge both 0) and either its
pending flag is set or it sees ``video_alive`` 1 with the synchronized loaded flag 0. The flag synchronizer resets
to 1, so a net reset alone sends nothing, and the holding register has no reset, so a request cut short by a net
reset still carries the value that was being sent.

The frame-start message carries the frame base, the timestamp, the frame parity, the re-lock flag and
``frame_position``, the value of P when the message was sent. A message that finds the previous one still in
flight waits, and is merged with any later one into a single message with the latest values and a re-lock flag
that is the OR of both. The net side gives ``frame_valid`` for one cycle with its registers loaded. With
``frame_position`` the net side can rebuild its copy of P as ``frame_position + ((copy - frame_position) mod
16)``, which is exact while fewer than 16 steps pass between the send and ``frame_valid``. A net reset clears the
copy, so without that rebuild the copy would no longer match the frame base.


Floorplan
---------

The starting utilization is the standard-cell area after synthesis plus the macro area, over the core. The
macro area is 10 x 683.1 x 416.54 um = 2.845 mm2. With about 0.45 mm2 of cells, 46% gives a core of about
7.16 mm2, 3,390 by 2,120 um at 1.6:1 with the long side from west to east. For the frozen RTL the flow gave a
core of 3,427.460 by 2,140.640 um (7.337 mm2) at 46.0%, inside a die of 3,436.045 by 2,150.530 um (7.389 mm2)
with a margin of 4 um. That outline was fixed at RTL freeze, and the die may not exceed 7.4 mm2. The changes
after the freeze added about 1.5% of cell area (0.541 mm2 of cells after synthesis), so the flow now takes the
outline as given, and the starting utilization is 46.2%.

Macros
~~~~~~

The macros' obstructions cover met1 to met4 over the whole macro, so no signal passes over a macro, and met5
belongs to the chip grid. A net can pass a row of macros only through a gap between two of them or round an end
of the row. The floorplan therefore keeps every macro's pins on the side of the logic that they serve, and no
row stands between the two.

In R0 the write port faces south and west (``din0``, ``wmask0`` and ``addr0[1:0]`` on the south edge,
``addr0[8:2]``, ``clk0``, ``csb0`` and ``web0`` on the west edge within 185 um of the south edge), and the read
data faces north (``dout1``, ``clk1``, ``addr1[1:0]``). ``addr1[8:7]`` sit on the south edge at x 616 um,
``addr1[6:2]`` on the east edge within 97 um of the south edge, and ``csb1`` on the east edge near the north
corner. MX mirrors this about the x axis. The macros stay R0 or MX, so their met4 supply bars stay vertical and
every met5 strap crosses them.

- North row: four macros in R0, write pins facing south into the central region, read data facing north into
  the top read strip.
- South row: four macros in MX, write pins facing north into the central region, read data facing south into
  the bottom read strip.
- Middle pair: two macros in R0 at the east end of the central region, centred in its height, with write pins
  facing the lower part of the central region and read data the upper part.
- Both rows start at the west channel and end at the east end of the middle pair, 40 um between neighbours.
  The east column takes the rest of the core's width.

The play-out reads banks b and b + 5 in the same cycle and selects one of the two for each link word, so the
two banks of a pair stand side by side and read into one strip, where their selection is placed. Because the
even and odd lines swap bank groups every cycle, every pair feeds a link of each line, and the rows are alike
for the framers. Pairs 0/5 and 1/6 stand in the north row (west to east), 2/7 and 3/8 in the south row, and
4/9, which feeds links 2 and 4 only, is the middle pair.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Holds
   * - Central region
     - The clk_net logic: ingress at the west pins, parser, config, tracker, realigner and the slice write
       side. Every write net runs in it, or for the westernmost macro of each row in the west channel. The read
       address reaches each macro's south and east edges from here.
   * - West channel
     - Joins the central region to the bottom strip round the west end of the south row, for the status and
       scan pins and the west-edge write pins of the westernmost macros.
   * - Top and bottom read strips
     - The first ``dout1`` buffers at the pins (the pin allows 27.6 fF) and the selection of the pairs that read
       into them. Read data runs east along the strip and turns into the east column.
   * - East column
     - The play-out, the reference capture, the framers, the link muxes and the selection of the middle pair.
       It joins both read strips and the central region over the full height.

The plan puts the slice write side near the middle of the central region, about 1.8 mm from the farthest write
pin. The placer did not. In run route-3b it spread the 2,767 cells of the slice write side from x 484 to
2,829 um, centred near the west end of the middle pair, and the farthest write pin is 2.07 mm from their centre
(x plus y).

The pins follow the regions. ``rx_``, ``clk_net`` and ``rst_net_n`` are on the west edge within the central
region's height, ``st_`` and the scan pins on the south edge within the west channel, ``ref_`` on the north
edge within the east column, and ``sdi``, ``clk_vid`` and ``rst_vid_n`` on the east edge. Capture and output
registers are placed within 50 um of their pins after global placement.

Sizes
~~~~~

Every size is derived from the core that the flow computes, so that a smaller synthesized area shrinks the
regions with it. The width left after four macros and three gaps goes to the west channel and the east column in
the ratio 200 to 375, and the height left after two rows goes to the two read strips and the central region in
the ratio 150 to 1,008 to 150. The middle pair is centred in the central region. Each macro's top edge lies
0.8 um above a multiple of the 6.9 um routing cell. ``flow/macros.tcl`` prints each size and stops when one is
below its minimum.

The minimum of each passage comes from the nets that cross it, counted on the database after global placement
by ``scripts/floorplan_cuts.py``. A net counts at a cut when it has pins on both sides of the cut and one of them
within the passage, or for a gap, when it also has no way round either end of its row. The counts below are
from the databases after global placement of runs route-3b (the flow's settings) and route-3 (routability-driven
placement, which spread the cells further), and the need is taken from the larger count. The tracks per um are
taken at the platform's layer adjustment of 0.2:

- Along a strip (a vertical cut), met1 at 0.34 um and met3 at 0.68 um, 3.43 tracks per um.
- Across a channel or gap (a horizontal cut), met2 at 0.46 um and met4 at 0.92 um, 2.47 tracks per um.

The global router takes 22.6%, 23.1%, 21.9% and 26.6% of met1 to met4 at this adjustment with the rails and
straps of the grid, and these figures use the same shares.

.. list-table::
   :header-rows: 1

   * - Passage
     - Size (um)
     - Nets, route-3b
     - Nets, route-3
     - Tracks
     - Need (um)
     - Minimum (um)
   * - Top read strip, at the east end of the north row
     - 151.2
     - 165
     - 166
     - 518
     - 48.5
     - 50
   * - Bottom read strip, at the east end of the south row
     - 151.5
     - 159
     - 159
     - 519
     - 46.4
     - 50
   * - Central region above the middle pair
     - 294.2
     - 443
     - 472
     - 1,008
     - 137.8
     - 140
   * - Central region below the middle pair
     - 294.2
     - 201
     - 449
     - 1,008
     - 131.1
     - 140
   * - West channel beside the south row
     - 200.1
     - 92
     - 211
     - 494
     - 85.5
     - 90
   * - West channel beside the north row
     - 200.1
     - 1
     - 191
     - 494
     - 77.4
     - 90
   * - East column beside the north row
     - 374.9
     - 216
     - 217
     - 926
     - 87.9
     - 180
   * - East column beside the middle pair
     - 374.9
     - 391
     - 441
     - 926
     - 178.6
     - 180
   * - East column beside the south row
     - 374.9
     - 179
     - 179
     - 926
     - 72.5
     - 180
   * - Gaps of the north and south rows
     - 40.0
     - 0 or 1
     - 0 or 1
     - 99
     - 0.4
     - 30
   * - Gap of the middle pair
     - 40.0
     - 14
     - 113
     - 99
     - 45.8
     - 30

The minimum is the need rounded up to 10 um, and it is the same on both sides of a region. A gap between two
macros carries the side pins of its macros and at most one net across its row, so its minimum is the 10 um
keep-out on each side plus 10 um for the 16 side pins. The middle pair's gap is open at the pair's west end,
round which its nets can pass instead, and global routing left no overflow there in either run. The read strips need a
third of their height for tracks, and the rest holds the first ``dout1`` buffers and the pair selection. The east
column also holds the video domain's 0.064 mm2 of cells, which fill 8% of it.

Fences
~~~~~~

Global placement is fenced by clock domain, in three rectangles free of macros: the top and bottom read strips
for the selection of the pairs that read into them, and the east column for the rest of the video domain. Every
clk_net cell is placed outside them. A link word register goes to the strip of the pair whose data reach it, and
a cell that feeds both domains, such as the scan enable tree, belongs to neither fence. The fences are removed
after global placement, so that clock, repair and hold buffers are placed freely. Global placement is neither
routability-driven nor timing-driven. The routability mode inflated the cells by 290% and spread the clk_net
logic, which cost 1.9 ns of clk_net slack after placement and 2.2 m of wire (runs route-3 and route-3b). The
timing mode removes the port buffers and fanout trees that the floorplan stage builds, and repairing the
unbuffered nets again did not finish (run route-3).

Routing
~~~~~~~

Signals use met1 to met4. Global routing must end without overflow at the platform's layer adjustment (0.2 on
met1 to met4) before detailed routing starts. Run route-3b met this after 23 rounds, from 109 overflowing cells
after 10 rounds, with 29.1%, 28.5%, 27.8% and 13.6% of met1 to met4 in use. The counts of each passage can be
repeated on any placed database with ``openroad -python scripts/floorplan_cuts.py build/flow/global_place.odb``.

Global routing runs with ``-resistance_aware``, which keeps the clock nets above the leaves and the long signal
nets on met3 and met4. At ss met1 and met2 carry about seven times the resistance of met3 per micron (see Wire
RC), and the router without the option left up to 0.5 mm of the clk_net root net and 2.6 mm of its trunks
there. The repair's incremental rounds route without the option, and after the buffers of ``repair_design``
they left overflow at the south row's pin edge. So the design is routed again from the start after
``repair_design``, and timing is then repaired twice on those guides, each time with an incremental round
after it. A reroute after the timing repair instead moved the nets that the repair had sized, and cost 0.8 ns
of setup on the reply queue (run route-10).

Wire RC
~~~~~~~

Every stage estimates wires with the RC that the sign-off extracts at each corner, not with the platform's
single typical correlation. The values are fitted per layer over every routed net of a routed database
(``scripts/layer_rc_nets.tcl`` and ``scripts/layer_rc_fit.py``, written to ``flow/layer_rc.tcl``). Fitted on
route 4's final database against the sign-off's SPEF, the kit's maximum RC rules at ss and minimum rules at ff
give, per micron of wire:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform (every corner)
     - ss, maximum RC rules
     - ff, minimum RC rules
   * - met1
     - 0.893 ohm, 0.172 fF
     - 1.687 ohm, 0.191 fF
     - 0.949 ohm, 0.162 fF
   * - met2
     - 0.893 ohm, 0.136 fF
     - 1.686 ohm, 0.172 fF
     - 0.949 ohm, 0.135 fF
   * - met3
     - 0.157 ohm, 0.215 fF
     - 0.239 ohm, 0.219 fF
     - 0.131 ohm, 0.181 fF
   * - met4
     - 0.157 ohm, 0.148 fF
     - 0.236 ohm, 0.194 fF
     - 0.129 ohm, 0.166 fF

The fit's total capacitance is within 1.4% and its total resistance within 0.6% of the extraction at both
corners; a single net's capacitance deviates by 15% (rms) at ss. Signal wires are estimated on the mean of
met1 and met2, clock wires on met3, and cuts carry the kit's resistances. Since the slow corner's wires carry
almost twice the platform's resistance, a tree balanced or a net repaired on the platform's values comes out
slower at ss in the sign-off.


Clock trees
-----------

Each functional clock has its own tree from its scan clock mux. The muxes sit at their clock pins: the clk_net
mux on the west edge, and on the east edge the clk_vid port buffer, the divider with the logic ahead of its D pins,
both divided clock buffers and the three video muxes. The flow's tree builder is given only ``scan_clk``, whose net
reaches the four muxes. The four functional trees are built by ``flow/clock_trunks.tcl`` once the tree builder has
run, because the flow clones every clock inverter once for each of its loads before the builder starts.

The script collects the register clock pins on each mux output and builds the tree from the leaves up. At each
level the loads are split in halves along the longer side of their bounding box until every group fits the load
of its driver, and the driver is placed at the centroid of its group. The loads are estimated from the pin
capacitances and a Steiner length with the clock wire capacitance of met3. The levels stop where one root driver
beside the mux can reach what is left. Leaves are clock buffers, kept light for the clock-pin slew at tt. The
levels above them are inverters, because an inverter has one stage and its delay at ss is well below a clock
buffer's at the same load. The root driver is an inverter where the levels below it invert an odd number of
times, and a clock buffer otherwise.

.. list-table:: Tree levels
   :header-rows: 1

   * - Level
     - Cell
     - Largest group
     - clk_net
     - clk_vid
     - clk_vid2
     - clk_vid4
   * - leaf
     - ``clkbuf_16``
     - 32 loads, 0.10 pF
     - 697
     - 28
     - 32
     - 40
   * - mid
     - ``clkinv_8``
     - 24 loads, 0.28 pF
     - 63
     - 4
     - 2
     - 6
   * - trunk
     - ``clkinv_16``
     - 16 loads, 0.60 pF
     - 8, then 2
     -
     -
     - 1
   * - root
     - ``clkinv_16`` up to 0.65 pF, ``clkbuf_16`` up to 0.45 pF
     -
     - inverter
     - inverter
     - inverter
     - buffer

On clk_net the root inverter at the west pin drives a trunk of about 1.6 mm to two trunk inverters, near
x = 0.46 and 1.63 mm in the central region, and each of them feeds four trunk inverters over up to 1.3 mm. The
trunks have no non-default rule. A 1.6 mm trunk of met3 has about 250 ohm and 0.34 pF, so its own delay is about
0.04 ns against 0.5 to 0.8 ns for the inverter that drives it. A wider wire would lower the resistance and add
capacitance that the inverter must charge.

Every SRAM clock pin is taken off its net before the tree is built, and gets a ``clkbuf_8`` of its own at the
pin, so that its slew does not depend on a leaf's wire out to the macro edge. A pin buffer within 200 um of
a leaf of its clock is fed by that leaf's mid, so it sees the arrival of the registers beside it. Every ``clk0``
and the ``clk1`` pins of banks 6, 8 and 9 are fed so. The other seven ``clk1`` pins lie along the read strips, far
from any clk_vid4 register. They are grouped by strip, and each group is fed by a ``clkbuf_16`` at the east end of
the macro rows, which a second ``clkbuf_16`` beside the clk_vid4 mux drives.

Insertion budget
~~~~~~~~~~~~~~~~

The insertion delay is counted from the clock edge at the port's driver, through the port net, and for clk_vid2
and clk_vid4 through the divider. Stage delays at ss, with parasitics estimated from placement:

.. list-table:: Insertion at ss before padding (ns)
   :header-rows: 1

   * - Stage
     - clk_net
     - clk_vid
     - clk_vid4
   * - port net, port buffer
     - 0.06
     - 0.29
     - 0.27
   * - divider flop, repair buffer, clock buffer wrapper
     -
     -
     - 1.04
   * - scan clock mux
     - 0.55
     - 0.55
     - 0.36 to 0.53
   * - root driver
     - 0.52 to 0.62
     - 0.63
     - 0.36
   * - trunk inverters
     - 1.3 to 1.6
     -
     - 0.56
   * - mid and leaf
     - 0.8 to 1.0
     - 0.93
     - 0.86
   * - sum
     - 3.2 to 3.8
     - 2.4
     - 3.45 to 3.6

The farthest clk_net sinks thus arrive about 0.3 ns after the target mean of 3.5 ns and the nearest about
0.3 ns before it, so the tree is balanced upward from its early side and needs little padding at the root.
clk_vid4 reaches 3.7 ns on its own, while clk_vid needs about 1.7 ns of padding and clk_vid2 about 0.7 ns.

Balancing and padding
~~~~~~~~~~~~~~~~~~~~~

The trees are balanced and padded in a session at ss alone, because with the slow and the fast corner loaded
together the divided clocks' latency mixes the two. The flow then inserts the same cells in the same order.

- Each mid driver and each strip buffer whose earliest sink lies more than 0.35 ns ahead of the clock's latest
  sink gets delay cells at its input (``clkbuf_2``, ``clkdlybuf4s25_2`` or ``clkdlybuf4s50_2``), as long as its
  own latest sink stays behind the clock's. Where its sinks spread too far for that, its leaves are padded
  instead.
- Delay cells then go between each mux and its root driver until the mean lies within 1% of its target, 3.5 ns
  on clk_net and 3.8 ns on the video clocks. A tree that is already slower cannot be padded down. Where one video
  tree is slower than 3.8 ns, its mean becomes the target of all three, because hold at ff across the video
  crossings depends on the three means being equal.
- Delay cells ahead of each mux's scan input make ``scan_clk`` trail each functional clock at the mux output by
  the same time, so that hold between the trees holds in shift mode.

``scripts/clock_report.tcl`` reports, one corner a session, the mean, spread and skew of each clock, the port
registers' offset from the mean and the skew between video clocks at every crossing flop pair. The divider flops
drive the divided clocks and are no sinks of a tree, so it leaves them out.
``scripts/video_pairs.tcl`` reports the worst setup and hold slack for every ordered pair of video clocks at ss
and ff. ``make signoff`` runs both on the routed database with the parasitics that sign-off extracted.

Scan
----

Every flop but the two divider flops is a scan flop, with ``scan_en`` on its scan enable. Eight chains are
stitched by location after global placement. Chains 0 to 5 hold the clk_net flops and chains 6 and 7 the video
flops, ordered clk_vid, clk_vid2, clk_vid4, so that each of them changes tree once. Each group is cut into
stripes from west to east, which go to the chains in the order of their pins on the south edge. A chain walks
north through the west half of its stripe and back south through the east half, so it starts and ends near its
pins.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Flops each
     - Trees
     - Lockup latches
   * - 0 to 5
     - 1,918 or 1,919
     - clk_net
     - none
   * - 6 and 7
     - 706 and 707
     - clk_vid, clk_vid2, clk_vid4
     - one each

Where a chain passes from one tree to the next, a ``dlxtn`` lockup latch on the clock of the flop before it holds
that flop's output for half a ``scan_clk`` cycle, so skew between the trees cannot break hold in shift mode. No
chain ends on the first stage of a synchronizer. Each ``scan_in`` drives the first flop's scan input and each
``scan_out`` is driven from the last flop through the port buffer that synthesis left on the tied-off output.

The SRAMs are not in the chains. Their clock pins see ``scan_clk`` and their address, mask and data pins follow
the shifted state, so each bank takes both chip selects (``csb0`` and ``csb1``) through ``sdigw_chip_select``, one
``nand2b`` kit cell that holds the pin high while ``scan_mode`` is 1. A test therefore neither writes nor reads the
slice buffer, and when the functional mode returns the buffer holds what it held before the test: rows of the
frames last played, or the contents after power-up.

None of it reaches the links. A test is followed by a reset of both sides, after which the play-out issues no
reads until the settings are loaded and the first sync has arrived (see Genlock). That sync sends a frame-start
message, the clearing pointer starts at the first step of the frame, and every slot is cleared to black before
its window opens, as in any other frame (see Slot clearing). A row that is not written in time plays as black.


RTL freeze
----------

The RTL is frozen from the first full pass (runs/route-1.rst) on. That pass called for no RTL change: setup met at
placement, and its misses lie in the clock trees, the hold repair and the routing of the floorplan. A later change
to rtl/ needs a reason from a report, a review finding or a failing test, named in its commit and, for a design
change, in the design review table.

Changes after RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis now maps with the flow's ``&nf`` script, which gives about a fifth fewer cells than the delay mapping
that the first full pass used, and builds every adder and comparator as a ripple chain. The ``maj3`` cells, at
0.8 ns a bit at ss, are kept out of those chains, and the clk_net cones that the mapping still could not meet
were pipelined in the RTL. The 14 settling cycles and the decision timing of Window and guard are kept. The
window decision now reaches the SRAM write in 3 cycles instead of 2, and the guard, re-derived there, stays at 4
steps, so the RTL's window bounds are unchanged. The slack figures are clk_net setup slack at ss after
area-mapped placement, from the run record Synthesis 2.

.. list-table::
   :header-rows: 1

   * - Change
     - Unit
     - Reason
   * - SRD end sums formed six bits a cycle from ``desc_valid`` on
     - realigner
     - 17-bit sums at -2.682 and -2.027 ns
   * - header checksum added in two halves, the carry taken in stage 3
     - parser
     - 20-bit sum at -1.139 ns
   * - end-of-packet length compared in two halves
     - parser
     - 17-bit compare at -2.081 ns without wires in one synthesis
   * - sequence difference formed on bits 9:0, bits 31:10 judged by equality with ``highest`` and its neighbours
     - tracker
     - 32-bit subtraction within 1.2 ns of the period without wires in one synthesis
   * - bits 19:4 of the copy of P rebuilt only at a message, from increments of ``frame_position``
     - slice buffer write side
     - copy update at -1.422 ns, and its first rebuild at -0.822 ns
   * - position formed in halves and divided by 275 on a 10-bit partial remainder
     - slice buffer write side
     - division at +0.390 ns, and -1.870 ns at ss on the routed database of route 2
   * - row always queued in a slot, window compares made a cycle before the head judges, write one cycle later
     - slice buffer write side
     - decision to queue enables at -1.440 ns, TNS -552 ns over 1,307 endpoints, after the changes above

The rebuild of the copy of P also corrects one result. The frozen RTL took the low-bit difference of the rebuild
on five bits, so a wrap of bits 3:0 between sending and taking a message added 16 steps to p. It is now taken
modulo 16, as Crossings states.

The functional changes after the freeze, each for a failing check or a model checking finding:

* Both chip selects of every bank pass through ``sdigw_chip_select``, which holds them high while ``scan_mode``
  is 1 (see Scan). Before, the chip selects followed the shifted state, so that shifting could write the slice
  buffer.
* The testbench compared one word past the end of a segment that ran its full length, and for the last segment
  of a run it read that expected word past the end of its list. The word was empty from a zero start and random
  from the random starts of the gatesim check, which failed 20 of 22 runs on it. The testbench now stops at the
  segment's last word. It also releases the video reset for three clk_vid cycles before cycle 0, because the
  clk_vid2 and clk_vid4 domains are cleared only by the falling edge of ``vid_release_n`` and a random start may
  have none. No RTL changed for either.
* Synthesis maps arrays to one flop per word before it can merge their write ports (``flow/synth_canonicalize.tcl``),
  so that every register bit keeps its RTL name. The rtl check had 883 registers unmatched and paired others
  with the wrong bits, because ``u_parser.header`` had been synthesized as 32-bit words under the byte
  array's name.
* The tracker counts the numbers that an advance by d > ``TRACKER_ENTRIES`` passes over, and ``lost_count`` is
  10 bits wide (model checking document, Tracker sequence window, Numbers passed over by a large advance).
* A frame-start message with the re-lock flag sets every arrival flag, so a re-lock starts a run of lost-row
  counting, and no slot is cleared in the cycle of a message (model checking document, Slice buffer window, Lost
  rows at a re-lock).
* The play-out plays black until the frame's message has left, and after it until the clearing pointer has
  caught up. The write side reports ``caught_up`` through a new synchronizer to clk_vid4 (model
  checking document, Slice buffer window, Clearing after a run starts late and Missing sync). At first this held
  only after a message that left after line 41, cycle 419. Row writes during the catch-up delay the pointer, so
  after an earlier message it still passed over rows of lines 0 and 1 that were then shown. It now holds after
  every message (Slot clearing).
* The clear of ``REORDER_DEPTH`` is driven from the configuration command stage. Through an extra register it
  landed a cycle after every other register write, so a read later in the clearing packet returned the old value.
* The EAV, line number and SAV after the active words of line L carry line L + 1 and its V bit (Framer). Before,
  they carried line L, so a receiver read every line number one low and took line 42 as blanking.


Planned size
~~~~~~~~~~~~

The statement of work plans about 38,000 standard cells. At ``TRACKER_ENTRIES`` = 8, the smallest allowed value,
``make synth`` of the current RTL gives 41,933 cells, which are 41,923 standard cells and the ten macros, 10.3%
over the plan. The design is neither padded nor cut to a planned figure, so we derive the planned size again from
the state that each unit must hold and the logic per flop that synthesis gives it. The corrected planned size is
about 42,000 standard cells and the ten macros.

The figures come from ``make unit-sizes`` (``scripts/unit_sizes.py``, which runs ``scripts/unit_sizes.tcl``) on
commit 3786b1d. It repeats the flow's synthesis in Yosys twice. The flat run maps the block as the flow does,
counts every flop under its RTL name and gives each other cell to the units whose flops, macros or ports it feeds,
shared equally where it feeds several. It gives 41,842 standard cells and the flow's 13,005 flops. The other
81 cells are a difference of mapping that we did not trace: the flow's netlist has more cells of drive 2 and 4,
and ABC chose other cell types in places (300 ``o211ai_1`` against 109). The second run keeps every module
boundary, so that ``stat -liberty`` counts each unit instance by itself. It gives 43,695 standard cells, 4.4%
more than the flat run, because ABC maps each module alone and constants and unused outputs no longer cross the
boundaries. It also keeps 26 flops that the flat run removes. Most of that lies in the config unit (1,066 cells) and the realigner (387 cells). The table gives the
flat figures, with the hierarchical count beside them.

.. list-table:: Planned size at 8 tracker entries
   :header-rows: 1

   * - Unit
     - Flops
     - Cells per flop
     - Cells
     - Hierarchy kept
     - Share
     - What sets the size
   * - config
     - 2,936
     - 4.1
     - 12,142
     - 13,208
     - 29.0%
     - The reply queue of 48 words of 32 bits (1,536 flops) and the 19 counters of 32 bits (608), and the register
       reads that take a whole reply in one cycle.
   * - slice buffer write side and banks
     - 2,772
     - 3.4
     - 9,461
     - 9,574
     - 22.6%
     - The write queue of four rows of 414 bits (row, mask, slot and window bounds), the 512 arrival flags and the
       port 0 registers, and the window compares of the head and the oldest slot.
   * - realigner
     - 3,124
     - 2.6
     - 8,050
     - 8,437
     - 19.2%
     - Five payload beats of 139 bits, four descriptors of 163 bits and the 320-bit open and held rows, with the
       byte rotation and merge of a 128-bit beat each cycle.
   * - parser
     - 2,173
     - 2.7
     - 5,785
     - 5,763
     - 13.8%
     - The 8-beat delay of the 128-bit beat stream (1,024 flops), the header bytes 12 to 73 and the descriptor,
       and the field checks and the checksum.
   * - framers (4)
     - 470
     - 4.7
     - 2,219
     - 2,188
     - 5.3%
     - Two 40-bit word pairs and two CRC-18 registers each, and the CRC update over two words a cycle.
   * - play-out
     - 475
     - 3.9
     - 1,850
     - 1,863
     - 4.4%
     - The 320-bit read into the four links, and the raster, genlock and read-position counts.
   * - tracker
     - 313
     - 4.1
     - 1,297
     - 1,352
     - 3.1%
     - Six 32-bit sequence and SSRC registers and the 8 received flags, and the judgement of d against the window.
   * - link muxes (4)
     - 328
     - 1.6
     - 535
     - 800
     - 1.3%
     - Three delayed words and the output word of 20 bits each, for the 0 to 3 word phase delay.
   * - crossings (3)
     - 222
     - 1.2
     - 272
     - 267
     - 0.7%
     - The held and synchronized copies of the frame-start message and the video settings, and the Gray-coded
       read position.
   * - ingress
     - 141
     - 1.0
     - 146
     - 150
     - 0.3%
     - The capture flops of the 128-bit beat.
   * - reference capture
     - 37
     - 1.2
     - 45
     - 43
     - 0.1%
     - The 32-bit media time held at the sync.
   * - clocking
     - 14
     - 2.3
     - 32
     - 41
     - 0.1%
     - The divider, the reset synchronizers and the scan clock muxes and buffers.
   * - top level
     - 0
     -
     - 8
     - 9
     - 0.0%
     - Port buffers and one tie cell.
   * - sum
     - 13,005
     - 3.2
     - 41,842
     - 43,695
     - 100%
     -

The three units that hold whole words and rows, config, the write side and the realigner, take 71% of the cells.
Every depth in the table is one that this specification derives: three replies of 16 words, four queued rows, five
beats and four descriptors, the 8-cycle beat delay and the 512 slots. ``TRACKER_ENTRIES`` is the only size left
free, and an entry costs about 28 cells (run record Synthesis 2), so 24 entries would add about 450. The planned
size of about 42,000 standard cells is 10.5% above the statement of work's 38,000. The scan replacement, lockup
latches, buffers and tap cells that the floorplan and later stages add are not counted in it.


Unit interfaces
---------------

Every clk_net unit has the ports ``clk`` and ``rst_n`` (the synchronized net reset). Signals below are named as
the module ports.

Ingress to parser
~~~~~~~~~~~~~~~~~

``beat_valid``, ``beat_data[127:0]``, ``beat_sop``, ``beat_eop``, ``beat_empty[3:0]``, ``beat_error``: the
captured beat one cycle after the pins, with packets that started against ``rx_ready`` removed. The ingress takes
``ready_allow`` from the config unit and drives ``rx_ready`` from it through one flop. It gives
``event_ready_violation``, a one-cycle pulse on the ``rx_sop`` beat of each packet that it drops.

Parser inputs
~~~~~~~~~~~~~

The beats above, ``config_port[15:0]``, the filter registers and ``active_filter[1:0]`` (the active filter in
force, from the slice buffer write side). Filter n is in bits 16n+15:16n of ``filter_control[63:0]`` (bits 15:0 of
``FILTER_CONTROL[n]``) and ``filter_destination_port[63:0]``, and in bits 32n+31:32n of
``filter_destination_address[127:0]`` and ``filter_source_address[127:0]``.

Parser outputs
~~~~~~~~~~~~~~

The descriptor is a one-cycle ``desc_valid`` with:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``desc_class[2:0]``
     - 0 active stream, 1 standby stream, 2 unmatched, 3 configuration, 4 malformed
   * - ``desc_filter[1:0]``
     - matching filter for classes 0 and 1
   * - ``desc_sequence[31:0]``
     - extended sequence number (payload header high half, RTP low half)
   * - ``desc_timestamp[31:0]``, ``desc_ssrc[31:0]``
     - RTP fields
   * - ``desc_srd_count[1:0]``
     - number of SRDs, 1 to 3
   * - ``desc_srd_line[35:0]``, ``desc_srd_offset[35:0]``, ``desc_srd_length[47:0]``
     - SRD k in bits 12k+11:12k (line, offset) and 16k+15:16k (length)
   * - ``desc_length[15:0]``
     - UDP payload bytes, the UDP length less 8

Fields that a class does not use, and SRDs past ``desc_srd_count``, are undefined. ``desc_valid`` comes once per
packet, 4 cycles after the beat that completes its headers (see Parser), which is no later than 8 cycles after
the packet's ``rx_sop`` beat was captured when beats come back to back. A packet shorter than its headers gets it
at its end with class 4, and a packet cut short by an ``rx_sop`` beat before that beat gets none. The payload
follows as beats:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``pay_valid``, ``pay_data[127:0]``
     - payload beat, byte 0 in bits 127:120
   * - ``pay_first``, ``pay_start[3:0]``
     - first payload beat, and the index of its first payload byte
   * - ``pay_last``, ``pay_end[4:0]``
     - last beat, and the number of bytes from index 0 that hold packet data in it (1 to 16, or 0 on the beat
       that closes a packet cut short by an ``rx_sop`` beat)
   * - ``pay_error``
     - on the last beat: the packet ended with ``rx_error`` or was cut short

For classes 0 and 1 the payload starts after the last SRD header. For class 3 it is the UDP payload, which may
be followed by Ethernet padding up to the packet's end. Classes 2 and 4 give no payload beats. ``pay_first`` comes
exactly 4 cycles after ``desc_valid``, which leaves the tracker its 3 cycles. A packet's descriptor can arrive
before the previous packet's payload has ended, and up to one cycle before that payload's first beat, so a unit
that uses both keeps the descriptors of two packets. Count events leave as one-cycle pulses: ``event_packet``,
``event_errored``, ``event_malformed``, ``event_unmatched``, ``event_config``, ``event_filter[3:0]``.

Tracker
~~~~~~~

Inputs are ``desc_valid``, ``desc_class``, ``desc_filter``, ``desc_sequence``, ``desc_ssrc`` and
``reorder_depth_clear``. Exactly 3 cycles after ``desc_valid`` for class 0 the tracker gives ``verdict_valid``
with ``verdict_drop`` (duplicate). Events:
``event_sequence_late``, ``event_sequence_duplicate``, ``event_sequence_lost``, ``event_window_restart``, and the
register value ``reorder_depth[7:0]`` with its clear ``reorder_depth_clear``. More than one number can leave the
window in one step, so ``event_sequence_lost`` is a count, ``lost_count[9:0]``, added in one cycle.

Realigner to slice buffer
~~~~~~~~~~~~~~~~~~~~~~~~~

``row_valid``, ``row_line[11:0]``, ``row_index[7:0]``, ``row_mask[39:0]`` (bit 39 is row byte 0),
``row_data[319:0]`` (row byte 0 in bits 319:312), ``row_timestamp[31:0]``. At most one row per cycle, and rows
of one packet can leave out of order (see Realigner). Bytes outside ``row_mask`` are undefined. The realigner takes
the descriptor, the tracker's verdict and the payload beats. The slice write side queues 4 rows.

Slice buffer write side
~~~~~~~~~~~~~~~~~~~~~~~

Inputs: the row stream, ``position_gray[3:0]`` (already synchronized), the frame-start message (``frame_valid``
pulse, ``frame_base[19:0]``, ``frame_timestamp[31:0]``, ``frame_parity``, ``frame_relock``,
``frame_position[19:0]``), ``video_alive`` (the net flop cleared by the video reset), ``control_active_filter[1:0]``.
Outputs: ``active_filter[1:0]`` in force, ``position_valid``, ``caught_up`` (a register, to the frame crossing's
synchronizer), port 0 of the banks (``write_enable``,
``write_address[8:0]``, ``write_mask[39:0]``, ``write_data[319:0]`` in bank order: bank b in bits 32b+31:32b and
mask 4b+3:4b), and the events ``event_row_late``, ``event_row_early``, ``event_row_lost``. The port 0 outputs are
registers, and a clear writes the whole row. ``position_valid`` is 0 from a message until its position has
settled (14 cycles).

Config unit
~~~~~~~~~~~

Inputs: ``desc_valid``, ``desc_class``, ``desc_length``, the payload beats, every event above with
``lost_count`` and ``reorder_depth``, ``frame_valid`` with ``frame_relock``, and the status bits
``video_alive``, ``video_loaded`` (the synchronized loaded flag), ``position_valid`` and ``active_filter[1:0]``.
The frame-start message carries ``frame_relock``, 1 when the sync that sent it moved the raster, so
``COUNT_FRAMES`` counts ``frame_valid`` and ``COUNT_RELOCK`` counts it with ``frame_relock``. Outputs:
``config_port``, ``control_active_filter``, the filter registers in the parser's layout, ``genlock_value[26:0]``
(bits 26:0 of ``GENLOCK``) with ``genlock_write`` (a pulse on each write to ``GENLOCK``, in the cycle the new value
appears), ``reorder_depth_clear`` (a pulse in the command stage of each write to ``REORDER_DEPTH``, so that the
tracker clears it on the same edge as every other register write), ``ready_allow``, ``st_data``, ``st_valid``,
``st_last``.
