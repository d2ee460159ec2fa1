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
