Mutants 1: first draw
=====================

``signoff run signoff/sdigw.toml --only mutants`` on the RTL with all eleven bench runs passing (3 minutes 36 s):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 216 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)

Control logic passed (at least 14 of 20). The survivors, by place:

.. list-table::
   :header-rows: 1

   * - Draw
     - Place
     - Mutation
   * - all
     - ``sdigw_slice_write`` write queue count
     - ``slot_store`` inverted
   * - all
     - ``sdigw_tracker`` window compare
     - ``&judge_difference[31:5]`` stuck at 1
   * - all
     - ``sdigw_framer`` CRC cover
     - ``word_ln_crc & first_half`` stuck at 1
   * - all
     - ``sdigw_filter`` payload type
     - ``type_hit`` stuck at 1 (filter 1)
   * - all
     - ``sdigw_sync`` of the configuration request
     - second stage never reset
   * - all
     - ``sdigw_parser`` SRD offset limit
     - bit 9 stuck at 0
   * - all
     - ``sdigw_config`` pending replies
     - ``pending_count[1]`` stuck at 0
   * - all
     - ``sdigw_config`` tagged packets
     - ``~first_beat`` inverted
   * - control
     - ``sdigw_realigner`` carry
     - ``ending`` stuck at 0
   * - control
     - ``sdigw_realigner`` cursor
     - ``act`` stuck at 1
   * - control
     - ``sdigw_playout`` step count
     - ``position_step[16]`` stuck at 0
   * - control
     - ``sdigw_slice_write`` queue head
     - ``head_load`` stuck at 1
   * - control
     - ``sdigw_parser`` packet close
     - ``packet_open`` stuck at 0
   * - control
     - ``sdigw_reply_queue`` status word
     - ``send_status`` stuck at 1

Each survivor gets a directed case in the bench. The check stays in signoff/pending until the draw over all modules
reaches 26 of 30.

Second draw
-----------

Directed cases were added to the existing runs for the survivors that the ports can show: VLAN-tagged
configuration packets, two descriptors waiting at once, sequence numbers far behind the window, a wrong payload
type on filter 1, a packet cut short by the next ``rx_sop``, SRDs ending at pixel 3840, an SRD spill into a carried
row, rows queued behind a waiting head, and the CRC words after a re-lock. Each was first seen to fail on a
hand-made copy of its mutant. The same draw then gave:

.. code-block:: text

   mutants: 29 of 30 caught over all modules (3 proved equivalent), 17 of 20 in control logic (2 equivalent)

Survivors left, with the reason:

* ``sdigw_sync`` second stage of the configuration request never reset. It matters only when a video reset
  catches the request high, and then the video side loads the same values about two clk_vid4 cycles early. The
  specification gives no exact load latency, so no port shows it.
* ``sdigw_realigner`` cursor updated while held. It needs a held pass that ends a non-last SRD mid-beat right after
  a second spill, which only follows a packet that ran the full four extra realigner cycles. No case reaches it.
* ``sdigw_playout`` step count bit 16 stuck at 0. The net side follows the 4-bit Gray code and rebuilds its copy
  from ``frame_position``, and the frame base comes from the same count, so p stays right. A test would also need
  7 ms of simulation.
* ``sdigw_reply_queue`` status word in idle cycles. The mutant changes ``st_data`` only while ``st_valid`` is 0,
  which the interface description leaves open.
