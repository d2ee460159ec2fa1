// SDIGW: ST 2110-20 to quad-link HD-SDI gateway.
module sdigw #(
  parameter int TRACKER_ENTRIES = 8
) (
  input  logic         clk_net,
  input  logic         rst_net_n,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [3:0]   rx_empty,
  input  logic         rx_error,
  output logic         rx_ready,

  input  logic         clk_vid,
  input  logic         rst_vid_n,
  output logic [19:0]  sdi0_word,
  output logic [19:0]  sdi1_word,
  output logic [19:0]  sdi2_word,
  output logic [19:0]  sdi3_word,

  input  logic         ref_frame_sync,
  input  logic [31:0]  ref_media_time,

  output logic [31:0]  st_data,
  output logic         st_valid,
  output logic         st_last,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // CLOCKS AND RESETS
  logic         clk_net_root;
  logic         clk_vid_root;
  logic         clk_vid2_root;
  logic         clk_vid4_root;
  logic         rst_net_sync_n;
  logic         rst_vid_sync_n;
  logic         rst_vid2_sync_n;
  logic         rst_vid4_sync_n;
  logic         video_alive;
  logic [1:0]   divider_phase;
  logic         first_half;

  // INGRESS AND PARSER
  logic         ready_allow;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_sop;
  logic         beat_eop;
  logic [3:0]   beat_empty;
  logic         beat_error;
  logic         event_ready_violation;

  logic         desc_valid;
  logic [2:0]   desc_class;
  logic [1:0]   desc_filter;
  logic [31:0]  desc_sequence;
  logic [31:0]  desc_timestamp;
  logic [31:0]  desc_ssrc;
  logic [15:0]  desc_length;
  logic [1:0]   desc_srd_count;
  logic [35:0]  desc_srd_line;
  logic [35:0]  desc_srd_offset;
  logic [47:0]  desc_srd_length;
  logic         pay_valid;
  logic [127:0] pay_data;
  logic         pay_first;
  logic [3:0]   pay_start;
  logic         pay_last;
  logic [4:0]   pay_end;
  logic         pay_error;
  logic         event_packet;
  logic         event_errored;
  logic         event_malformed;
  logic         event_unmatched;
  logic         event_config;
  logic [3:0]   event_filter;

  // CONFIG
  logic [15:0]  config_port;
  logic [1:0]   control_active_filter;
  logic [63:0]  filter_control;
  logic [127:0] filter_destination_address;
  logic [127:0] filter_source_address;
  logic [63:0]  filter_destination_port;
  logic [26:0]  genlock_value;
  logic         genlock_write;
  logic         settings_loaded_status;

  // TRACKER AND REALIGNER
  logic         reorder_depth_clear;
  logic         verdict_valid;
  logic         verdict_drop;
  logic         event_sequence_late;
  logic         event_sequence_duplicate;
  logic         event_sequence_lost;
  logic [9:0]   lost_count;
  logic         event_window_restart;
  logic [7:0]   reorder_depth;
  logic         row_valid;
  logic [11:0]  row_line;
  logic [7:0]   row_index;
  logic [39:0]  row_mask;
  logic [319:0] row_data;
  logic [31:0]  row_timestamp;

  // SLICE BUFFER
  logic [1:0]   active_filter;
  logic         position_valid;
  logic         write_enable;
  logic [8:0]   write_address;
  logic [39:0]  write_mask;
  logic [319:0] write_data;
  logic         event_row_late;
  logic         event_row_early;
  logic         event_row_lost;
  logic         read_enable;
  logic [8:0]   read_address_low;
  logic [8:0]   read_address_high;
  logic [319:0] read_data;

  // VIDEO
  logic         sync_held;
  logic [31:0]  media_time;
  logic [1:0]   sync_phase;
  logic [10:0]  genlock_line;
  logic [9:0]   genlock_cycle;
  logic         settings_loaded;
  logic [319:0] link_words;
  logic         word_valid;
  logic         word_picture;
  logic         word_active;
  logic         word_start;
  logic         word_eav;
  logic         word_ln_crc;
  logic         word_sav;
  logic         word_vertical;
  logic [10:0]  word_line;
  logic         word_load;
  logic [39:0]  word_pair0;
  logic         pair_load0;
  logic [39:0]  word_pair1;
  logic         pair_load1;
  logic [39:0]  word_pair2;
  logic         pair_load2;
  logic [39:0]  word_pair3;
  logic         pair_load3;

  // CROSSINGS
  logic         frame_event;
  logic         frame_open;
  logic         frame_sent;
  logic         frame_acknowledged;
  logic         caught_up;
  logic         caught_up_video;
  logic [19:0]  frame_base_video;
  logic         frame_parity_video;
  logic         frame_relock_video;
  logic [19:0]  position_video;
  logic [3:0]   position_gray_video;
  logic         frame_valid;
  logic [19:0]  frame_base;
  logic [31:0]  frame_timestamp;
  logic         frame_parity;
  logic         frame_relock;
  logic [19:0]  frame_position;
  logic [3:0]   position_gray;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  sdigw_clocking u_clocking (
    .clk_net         (clk_net),
    .clk_vid         (clk_vid),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .rst_net_n       (rst_net_n),
    .rst_vid_n       (rst_vid_n),
    .clk_net_root    (clk_net_root),
    .clk_vid_root    (clk_vid_root),
    .clk_vid2_root   (clk_vid2_root),
    .clk_vid4_root   (clk_vid4_root),
    .rst_net_sync_n  (rst_net_sync_n),
    .rst_vid_sync_n  (rst_vid_sync_n),
    .rst_vid2_sync_n (rst_vid2_sync_n),
    .rst_vid4_sync_n (rst_vid4_sync_n),
    .video_alive     (video_alive),
    .divider_phase   (divider_phase),
    .first_half      (first_half)
  );

  // NET SIDE
  sdigw_ingress u_ingress (
    .clk                   (clk_net_root),
    .rst_n                 (rst_net_sync_n),
    .rx_data               (rx_data),
    .rx_valid              (rx_valid),
    .rx_sop                (rx_sop),
    .rx_eop                (rx_eop),
    .rx_empty              (rx_empty),
    .rx_error              (rx_error),
    .rx_ready              (rx_ready),
    .ready_allow           (ready_allow),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_sop              (beat_sop),
    .beat_eop              (beat_eop),
    .beat_empty            (beat_empty),
    .beat_error            (beat_error),
    .event_ready_violation (event_ready_violation)
  );

  sdigw_parser u_parser (
    .clk                        (clk_net_root),
    .rst_n                      (rst_net_sync_n),
    .beat_valid                 (beat_valid),
    .beat_data                  (beat_data),
    .beat_sop                   (beat_sop),
    .beat_eop                   (beat_eop),
    .beat_empty                 (beat_empty),
    .beat_error                 (beat_error),
    .config_port                (config_port),
    .filter_control             (filter_control),
    .filter_destination_address (filter_destination_address),
    .filter_source_address      (filter_source_address),
    .filter_destination_port    (filter_destination_port),
    .active_filter              (active_filter),
    .desc_valid                 (desc_valid),
    .desc_class                 (desc_class),
    .desc_filter                (desc_filter),
    .desc_sequence              (desc_sequence),
    .desc_timestamp             (desc_timestamp),
    .desc_ssrc                  (desc_ssrc),
    .desc_length                (desc_length),
    .desc_srd_count             (desc_srd_count),
    .desc_srd_line              (desc_srd_line),
    .desc_srd_offset            (desc_srd_offset),
    .desc_srd_length            (desc_srd_length),
    .pay_valid                  (pay_valid),
    .pay_data                   (pay_data),
    .pay_first                  (pay_first),
    .pay_start                  (pay_start),
    .pay_last                   (pay_last),
    .pay_end                    (pay_end),
    .pay_error                  (pay_error),
    .event_packet               (event_packet),
    .event_errored              (event_errored),
    .event_malformed            (event_malformed),
    .event_unmatched            (event_unmatched),
    .event_config               (event_config),
    .event_filter               (event_filter)
  );

  sdigw_config u_config (
    .clk                        (clk_net_root),
    .rst_n                      (rst_net_sync_n),
    .desc_valid                 (desc_valid),
    .desc_class                 (desc_class),
    .desc_length                (desc_length),
    .pay_valid                  (pay_valid),
    .pay_data                   (pay_data),
    .pay_first                  (pay_first),
    .pay_start                  (pay_start),
    .pay_last                   (pay_last),
    .pay_end                    (pay_end),
    .pay_error                  (pay_error),
    .event_packet               (event_packet),
    .event_errored              (event_errored),
    .event_malformed            (event_malformed),
    .event_unmatched            (event_unmatched),
    .event_config               (event_config),
    .event_filter               (event_filter),
    .event_ready_violation      (event_ready_violation),
    .event_sequence_late        (event_sequence_late),
    .event_sequence_duplicate   (event_sequence_duplicate),
    .event_sequence_lost        (event_sequence_lost),
    .lost_count                 (lost_count),
    .event_window_restart       (event_window_restart),
    .reorder_depth              (reorder_depth),
    .reorder_depth_clear        (reorder_depth_clear),
    .event_row_late             (event_row_late),
    .event_row_early            (event_row_early),
    .event_row_lost             (event_row_lost),
    .frame_valid                (frame_valid),
    .frame_relock               (frame_relock),
    .video_alive                (video_alive),
    .video_loaded               (settings_loaded_status),
    .position_valid             (position_valid),
    .active_filter              (active_filter),
    .config_port                (config_port),
    .control_active_filter      (control_active_filter),
    .filter_control             (filter_control),
    .filter_destination_address (filter_destination_address),
    .filter_source_address      (filter_source_address),
    .filter_destination_port    (filter_destination_port),
    .genlock_value              (genlock_value),
    .genlock_write              (genlock_write),
    .ready_allow                (ready_allow),
    .st_data                    (st_data),
    .st_valid                   (st_valid),
    .st_last                    (st_last)
  );

  sdigw_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk                      (clk_net_root),
    .rst_n                    (rst_net_sync_n),
    .desc_valid               (desc_valid),
    .desc_class               (desc_class),
    .desc_filter              (desc_filter),
    .desc_sequence            (desc_sequence),
    .desc_ssrc                (desc_ssrc),
    .reorder_depth_clear      (reorder_depth_clear),
    .verdict_valid            (verdict_valid),
    .verdict_drop             (verdict_drop),
    .event_sequence_late      (event_sequence_late),
    .event_sequence_duplicate (event_sequence_duplicate),
    .event_sequence_lost      (event_sequence_lost),
    .lost_count               (lost_count),
    .event_window_restart     (event_window_restart),
    .reorder_depth            (reorder_depth)
  );

  sdigw_realigner u_realigner (
    .clk             (clk_net_root),
    .rst_n           (rst_net_sync_n),
    .desc_valid      (desc_valid),
    .desc_class      (desc_class),
    .desc_timestamp  (desc_timestamp),
    .desc_srd_count  (desc_srd_count),
    .desc_srd_line   (desc_srd_line),
    .desc_srd_offset (desc_srd_offset),
    .desc_srd_length (desc_srd_length),
    .verdict_valid   (verdict_valid),
    .verdict_drop    (verdict_drop),
    .pay_valid       (pay_valid),
    .pay_data        (pay_data),
    .pay_first       (pay_first),
    .pay_start       (pay_start),
    .pay_last        (pay_last),
    .pay_end         (pay_end),
    .pay_error       (pay_error),
    .row_valid       (row_valid),
    .row_line        (row_line),
    .row_index       (row_index),
    .row_mask        (row_mask),
    .row_data        (row_data),
    .row_timestamp   (row_timestamp)
  );

  sdigw_slice_write u_slice_write (
    .clk                   (clk_net_root),
    .rst_n                 (rst_net_sync_n),
    .row_valid             (row_valid),
    .row_line              (row_line),
    .row_index             (row_index),
    .row_mask              (row_mask),
    .row_data              (row_data),
    .row_timestamp         (row_timestamp),
    .position_gray         (position_gray),
    .frame_valid           (frame_valid),
    .frame_base            (frame_base),
    .frame_timestamp       (frame_timestamp),
    .frame_parity          (frame_parity),
    .frame_relock          (frame_relock),
    .frame_position        (frame_position),
    .video_alive           (video_alive),
    .control_active_filter (control_active_filter),
    .active_filter         (active_filter),
    .position_valid        (position_valid),
    .caught_up             (caught_up),
    .write_enable          (write_enable),
    .write_address         (write_address),
    .write_mask            (write_mask),
    .write_data            (write_data),
    .event_row_late        (event_row_late),
    .event_row_early       (event_row_early),
    .event_row_lost        (event_row_lost)
  );

  // SLICE BUFFER BANKS
  // Banks 0 to 4 and 5 to 9 are read at their own addresses.
  sdigw_sram_bank u_bank0 (
    .clk_write     (clk_net_root),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_mask    (write_mask[3:0]),
    .write_data    (write_data[31:0]),
    .clk_read      (clk_vid4_root),
    .read_enable   (read_enable),
    .read_address  (read_address_low),
    .read_data     (read_data[31:0]),
    .scan_mode     (scan_mode)
  );

  sdigw_sram_bank u_bank1 (
    .clk_write     (clk_net_root),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_mask    (write_mask[7:4]),
    .write_data    (write_data[63:32]),
    .clk_read      (clk_vid4_root),
    .read_enable   (read_enable),
    .read_address  (read_address_low),
    .read_data     (read_data[63:32]),
    .scan_mode     (scan_mode)
  );

  sdigw_sram_bank u_bank2 (
    .clk_write     (clk_net_root),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_mask    (write_mask[11:8]),
    .write_data    (write_data[95:64]),
    .clk_read      (clk_vid4_root),
    .read_enable   (read_enable),
    .read_address  (read_address_low),
    .read_data     (read_data[95:64]),
    .scan_mode     (scan_mode)
  );

  sdigw_sram_bank u_bank3 (
    .clk_write     (clk_net_root),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_mask    (write_mask[15:12]),
    .write_data    (write_data[127:96]),
    .clk_read      (clk_vid4_root),
    .read_enable   (read_enable),
    .read_address  (read_address_low),
    .read_data     (read_data[127:96]),
    .scan_mode     (scan_mode)
  );

  sdigw_sram_bank u_bank4 (
    .clk_write     (clk_net_root),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_mask    (write_mask[19:16]),
    .write_data    (write_data[159:128]),
    .clk_read      (clk_vid4_root),
    .read_enable   (read_enable),
    .read_address  (read_address_low),
    .read_data     (read_data[159:128]),
    .scan_mode     (scan_mode)
  );

  sdigw_sram_bank u_bank5 (
    .clk_write     (clk_net_root),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_mask    (write_mask[23:20]),
    .write_data    (write_data[191:160]),
    .clk_read      (clk_vid4_root),
    .read_enable   (read_enable),
    .read_address  (read_address_high),
    .read_data     (read_data[191:160]),
    .scan_mode     (scan_mode)
  );

  sdigw_sram_bank u_bank6 (
    .clk_write     (clk_net_root),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_mask    (write_mask[27:24]),
    .write_data    (write_data[223:192]),
    .clk_read      (clk_vid4_root),
    .read_enable   (read_enable),
    .read_address  (read_address_high),
    .read_data     (read_data[223:192]),
    .scan_mode     (scan_mode)
  );

  sdigw_sram_bank u_bank7 (
    .clk_write     (clk_net_root),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_mask    (write_mask[31:28]),
    .write_data    (write_data[255:224]),
    .clk_read      (clk_vid4_root),
    .read_enable   (read_enable),
    .read_address  (read_address_high),
    .read_data     (read_data[255:224]),
    .scan_mode     (scan_mode)
  );

  sdigw_sram_bank u_bank8 (
    .clk_write     (clk_net_root),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_mask    (write_mask[35:32]),
    .write_data    (write_data[287:256]),
    .clk_read      (clk_vid4_root),
    .read_enable   (read_enable),
    .read_address  (read_address_high),
    .read_data     (read_data[287:256]),
    .scan_mode     (scan_mode)
  );

  sdigw_sram_bank u_bank9 (
    .clk_write     (clk_net_root),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_mask    (write_mask[39:36]),
    .write_data    (write_data[319:288]),
    .clk_read      (clk_vid4_root),
    .read_enable   (read_enable),
    .read_address  (read_address_high),
    .read_data     (read_data[319:288]),
    .scan_mode     (scan_mode)
  );

  // VIDEO SIDE
  sdigw_reference u_reference (
    .clk            (clk_vid_root),
    .rst_n          (rst_vid_sync_n),
    .ref_frame_sync (ref_frame_sync),
    .ref_media_time (ref_media_time),
    .divider_phase  (divider_phase),
    .sync_held      (sync_held),
    .media_time     (media_time),
    .sync_phase     (sync_phase)
  );

  sdigw_playout u_playout (
    .clk               (clk_vid4_root),
    .rst_n             (rst_vid4_sync_n),
    .reference_sync    (sync_held),
    .settings_loaded   (settings_loaded),
    .genlock_line      (genlock_line),
    .genlock_cycle     (genlock_cycle),
    .read_enable       (read_enable),
    .read_address_low  (read_address_low),
    .read_address_high (read_address_high),
    .read_data         (read_data),
    .link_words        (link_words),
    .word_valid        (word_valid),
    .word_picture      (word_picture),
    .word_active       (word_active),
    .word_start        (word_start),
    .word_eav          (word_eav),
    .word_ln_crc       (word_ln_crc),
    .word_sav          (word_sav),
    .word_vertical     (word_vertical),
    .word_line         (word_line),
    .word_load         (word_load),
    .frame_event       (frame_event),
    .frame_open        (frame_open),
    .frame_sent        (frame_sent),
    .frame_acknowledged (frame_acknowledged),
    .caught_up         (caught_up_video),
    .frame_base        (frame_base_video),
    .frame_parity      (frame_parity_video),
    .frame_relock      (frame_relock_video),
    .position          (position_video),
    .position_gray     (position_gray_video)
  );

  sdigw_framer u_framer0 (
    .clk              (clk_vid2_root),
    .rst_n            (rst_vid2_sync_n),
    .first_half       (first_half),
    .words            (link_words[79:0]),
    .word_valid       (word_valid),
    .word_picture     (word_picture),
    .word_active      (word_active),
    .word_start       (word_start),
    .word_eav         (word_eav),
    .word_ln_crc      (word_ln_crc),
    .word_sav         (word_sav),
    .word_vertical    (word_vertical),
    .word_line        (word_line),
    .word_load        (word_load),
    .word_pair        (word_pair0),
    .pair_load        (pair_load0)
  );

  sdigw_framer u_framer1 (
    .clk              (clk_vid2_root),
    .rst_n            (rst_vid2_sync_n),
    .first_half       (first_half),
    .words            (link_words[159:80]),
    .word_valid       (word_valid),
    .word_picture     (word_picture),
    .word_active      (word_active),
    .word_start       (word_start),
    .word_eav         (word_eav),
    .word_ln_crc      (word_ln_crc),
    .word_sav         (word_sav),
    .word_vertical    (word_vertical),
    .word_line        (word_line),
    .word_load        (word_load),
    .word_pair        (word_pair1),
    .pair_load        (pair_load1)
  );

  sdigw_framer u_framer2 (
    .clk              (clk_vid2_root),
    .rst_n            (rst_vid2_sync_n),
    .first_half       (first_half),
    .words            (link_words[239:160]),
    .word_valid       (word_valid),
    .word_picture     (word_picture),
    .word_active      (word_active),
    .word_start       (word_start),
    .word_eav         (word_eav),
    .word_ln_crc      (word_ln_crc),
    .word_sav         (word_sav),
    .word_vertical    (word_vertical),
    .word_line        (word_line),
    .word_load        (word_load),
    .word_pair        (word_pair2),
    .pair_load        (pair_load2)
  );

  sdigw_framer u_framer3 (
    .clk              (clk_vid2_root),
    .rst_n            (rst_vid2_sync_n),
    .first_half       (first_half),
    .words            (link_words[319:240]),
    .word_valid       (word_valid),
    .word_picture     (word_picture),
    .word_active      (word_active),
    .word_start       (word_start),
    .word_eav         (word_eav),
    .word_ln_crc      (word_ln_crc),
    .word_sav         (word_sav),
    .word_vertical    (word_vertical),
    .word_line        (word_line),
    .word_load        (word_load),
    .word_pair        (word_pair3),
    .pair_load        (pair_load3)
  );

  sdigw_link_mux u_link_mux0 (
    .clk         (clk_vid_root),
    .rst_n       (rst_vid_sync_n),
    .word_select (divider_phase[0]),
    .sync_phase  (sync_phase),
    .word_pair   (word_pair0),
    .pair_load   (pair_load0),
    .sdi_word    (sdi0_word)
  );

  sdigw_link_mux u_link_mux1 (
    .clk         (clk_vid_root),
    .rst_n       (rst_vid_sync_n),
    .word_select (divider_phase[0]),
    .sync_phase  (sync_phase),
    .word_pair   (word_pair1),
    .pair_load   (pair_load1),
    .sdi_word    (sdi1_word)
  );

  sdigw_link_mux u_link_mux2 (
    .clk         (clk_vid_root),
    .rst_n       (rst_vid_sync_n),
    .word_select (divider_phase[0]),
    .sync_phase  (sync_phase),
    .word_pair   (word_pair2),
    .pair_load   (pair_load2),
    .sdi_word    (sdi2_word)
  );

  sdigw_link_mux u_link_mux3 (
    .clk         (clk_vid_root),
    .rst_n       (rst_vid_sync_n),
    .word_select (divider_phase[0]),
    .sync_phase  (sync_phase),
    .word_pair   (word_pair3),
    .pair_load   (pair_load3),
    .sdi_word    (sdi3_word)
  );

  // CROSSINGS
  sdigw_config_crossing u_config_crossing (
    .clk_net                (clk_net_root),
    .rst_net_n              (rst_net_sync_n),
    .genlock_write          (genlock_write),
    .genlock_line_in        (genlock_value[26:16]),
    .genlock_cycle_in       (genlock_value[9:0]),
    .video_alive            (video_alive),
    .settings_loaded_status (settings_loaded_status),
    .clk_vid4               (clk_vid4_root),
    .rst_vid4_n             (rst_vid4_sync_n),
    .genlock_line           (genlock_line),
    .genlock_cycle          (genlock_cycle),
    .settings_loaded        (settings_loaded)
  );

  sdigw_frame_crossing u_frame_crossing (
    .clk_vid4           (clk_vid4_root),
    .rst_vid4_n         (rst_vid4_sync_n),
    .frame_event        (frame_event),
    .frame_open         (frame_open),
    .frame_sent         (frame_sent),
    .frame_acknowledged (frame_acknowledged),
    .caught_up_video    (caught_up_video),
    .frame_base_in      (frame_base_video),
    .frame_timestamp_in (media_time),
    .frame_parity_in    (frame_parity_video),
    .frame_relock_in    (frame_relock_video),
    .frame_position_in  (position_video),
    .clk_net            (clk_net_root),
    .rst_net_n          (rst_net_sync_n),
    .frame_valid        (frame_valid),
    .frame_base         (frame_base),
    .frame_timestamp    (frame_timestamp),
    .frame_parity       (frame_parity),
    .frame_relock       (frame_relock),
    .frame_position     (frame_position),
    .caught_up          (caught_up)
  );

  sdigw_position_crossing u_position_crossing (
    .clk              (clk_net_root),
    .rst_n            (rst_net_sync_n),
    .position_gray_in (position_gray_video),
    .position_gray    (position_gray)
  );

endmodule
