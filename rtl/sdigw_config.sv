// Register file, counters and execution of configuration commands carried in UDP payloads.
module sdigw_config (
  input  logic         clk,
  input  logic         rst_n,

  // descriptor
  input  logic         desc_valid,
  input  logic [2:0]   desc_class,
  input  logic [15:0]  desc_length,

  // payload
  input  logic         pay_valid,
  input  logic [127:0] pay_data,
  input  logic         pay_first,
  input  logic [3:0]   pay_start,
  input  logic         pay_last,
  input  logic [4:0]   pay_end,
  input  logic         pay_error,

  // parser and ingress events
  input  logic         event_packet,
  input  logic         event_errored,
  input  logic         event_malformed,
  input  logic         event_unmatched,
  input  logic         event_config,
  input  logic [3:0]   event_filter,
  input  logic         event_ready_violation,

  // tracker
  input  logic         event_sequence_late,
  input  logic         event_sequence_duplicate,
  input  logic         event_sequence_lost,
  input  logic [9:0]   lost_count,
  input  logic         event_window_restart,
  input  logic [7:0]   reorder_depth,
  output logic         reorder_depth_clear,

  // slice buffer and frame-start messages
  input  logic         event_row_late,
  input  logic         event_row_early,
  input  logic         event_row_lost,
  input  logic         frame_valid,
  input  logic         frame_relock,

  // status bits
  input  logic         video_alive,
  input  logic         video_loaded,
  input  logic         position_valid,
  input  logic [1:0]   active_filter,

  // register outputs
  output logic [15:0]  config_port,
  output logic [1:0]   control_active_filter,
  output logic [63:0]  filter_control,
  output logic [127:0] filter_destination_address,
  output logic [127:0] filter_source_address,
  output logic [63:0]  filter_destination_port,
  output logic [26:0]  genlock_value,
  output logic         genlock_write,

  // ingress and status stream
  output logic         ready_allow,
  output logic [31:0]  st_data,
  output logic         st_valid,
  output logic         st_last
);

  localparam logic [2:0] CLASS_ACTIVE = 3'd0;
  localparam logic [2:0] CLASS_STANDBY = 3'd1;
  localparam logic [2:0] CLASS_CONFIG = 3'd3;

  localparam logic [7:0] OPERATION_WRITE = 8'h01;
  localparam logic [7:0] OPERATION_READ = 8'h02;

  localparam int COUNTERS = 19;

  // Register words are byte addresses over 4. Regions are bits 13:4 of the word: 0 for the
  // general registers, 4 and 5 for the filters, 8 and 9 for the counters.
  typedef struct packed {
    logic        write;
    logic        read;
    logic        unknown;
    logic [7:0]  count;
    logic [3:0]  low;
    logic [4:0]  region;        // one-hot: regions 0, 4, 5, 8, 9
    logic [4:0]  next_region;   // the same for the region after it
    logic [31:0] data;
  } command_t;

  // Bits 1:0 of the byte address are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic command_t decode(input logic valid, input logic [31:0] operation, input logic [31:0] data);
  /* verilator lint_on UNUSEDSIGNAL */
    command_t command;
    logic [9:0] high;
    high = operation[15:6];
    command.write = valid & (operation[31:24] == OPERATION_WRITE);
    command.read = valid & (operation[31:24] == OPERATION_READ);
    command.unknown = valid & (operation[31:24] != OPERATION_WRITE) & (operation[31:24] != OPERATION_READ);
    command.count = operation[23:16];
    command.low = operation[5:2];
    command.region = {high == 10'd9, high == 10'd8, high == 10'd5, high == 10'd4, high == 10'd0};
    command.next_region = {high == 10'd8, high == 10'd7, high == 10'd4, high == 10'd3, high == 10'h3FF};
    command.data = data;
    return command;
  endfunction

  // PAYLOAD OWNERSHIP
  // The next packet's descriptor can arrive before this packet's first payload beat, so the
  // classes that carry payload are queued until their payload starts.
  logic [1:0] pending_count;
  logic pending_config [2];
  logic [15:0] pending_length [2];
  logic reserve;
  logic slot_available;
  logic push;
  logic pop;
  logic push_config;
  logic pending_any;

  assign reserve = desc_valid & (desc_class == CLASS_CONFIG) & slot_available;
  assign push = desc_valid & ((desc_class == CLASS_ACTIVE) | (desc_class == CLASS_STANDBY) | (desc_class == CLASS_CONFIG));
  assign push_config = reserve;
  assign pending_any = pending_count != 2'd0;
  assign pop = pay_valid & pay_first & pending_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= 2'd0;
      pending_config[0] <= 1'b0;
      pending_config[1] <= 1'b0;
    end else begin
      if (pop && pending_count == 2'd2) begin
        pending_config[0] <= pending_config[1];
      end
      if (push && (pending_count - {1'b0, pop}) == 2'd0) begin
        pending_config[0] <= push_config;
      end else if (push) begin
        pending_config[1] <= push_config;
      end
      pending_count <= pending_count + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (pop && pending_count == 2'd2) begin
      pending_length[0] <= pending_length[1];
    end
    if (push && (pending_count - {1'b0, pop}) == 2'd0) begin
      pending_length[0] <= desc_length;
    end else if (push) begin
      pending_length[1] <= desc_length;
    end
  end

  // WORD ASSEMBLY
  // The UDP payload starts at lane 10 or 14 of a beat, so words sit at lanes 2, 6, 10 and 14,
  // and the word at lane 14 ends in the next beat.
  logic first_beat;
  logic config_beat;
  logic packet_active;         // configuration payload in progress
  logic packet_tagged;         // payload started at lane 14
  logic expect_magic;          // word 0 is the next beat's first word
  logic [15:0] carry;
  logic [13:0] words_left;
  logic [31:0] held_operation;
  logic held_valid;

  logic [31:0] word [4];
  logic [3:0] word_valid;
  logic [2:0] words_received;
  logic [13:0] words_before;
  logic [15:0] length_now;
  logic tagged_now;

  assign first_beat = pop & pending_config[0];
  assign config_beat = first_beat | (pay_valid & packet_active & ~pay_first);
  assign tagged_now = first_beat ? (pay_start == 4'd14) : packet_tagged;
  assign length_now = pending_length[0];
  assign words_before = first_beat ? length_now[15:2] : words_left;

  assign word[0] = {carry, pay_data[127:112]};
  assign word[1] = pay_data[111:80];
  assign word[2] = pay_data[79:48];
  assign word[3] = pay_data[47:16];

  // Words that hold packet data in this beat, counted from lane 2 up.
  always_comb begin
    if (!pay_last) begin
      words_received = 3'd4;
    end else if (pay_end >= 5'd14) begin
      words_received = 3'd4;
    end else if (pay_end >= 5'd10) begin
      words_received = 3'd3;
    end else if (pay_end >= 5'd6) begin
      words_received = 3'd2;
    end else if (pay_end >= 5'd2) begin
      words_received = 3'd1;
    end else begin
      words_received = 3'd0;
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      word_valid[j] = ((words_left[13:2] != 12'd0) | (words_left[1:0] > 2'(j))) & (words_received > 3'(j));
    end
  end

  // Word 0, the magic and tag, is lane 10 of the first beat, or the first word of the second
  // beat when the payload starts at lane 14.
  logic magic_here;
  logic [31:0] magic_word;
  logic magic_present;
  logic magic_ok_now;
  logic magic_ok;
  logic [15:0] tag;

  assign magic_here = first_beat ? ~tagged_now : expect_magic;
  assign magic_word = first_beat ? word[3] : word[0];
  assign magic_present = first_beat ? ((length_now[15:2] != 14'd0) & (words_received == 3'd4)) : word_valid[0];
  assign magic_ok_now = magic_present & (magic_word[31:16] == 16'h5344);

  // Commands of this beat in order: slot A then slot B.
  logic a_valid;
  logic b_valid;
  logic [31:0] a_operation;
  logic [31:0] a_data;
  logic [31:0] b_operation;
  logic [31:0] b_data;
  logic commands_allowed;

  assign commands_allowed = expect_magic ? magic_ok_now : magic_ok;

  always_comb begin
    if (packet_tagged) begin
      a_operation = held_operation;
      a_data = word[0];
      a_valid = ~expect_magic & held_valid & word_valid[0];
      b_operation = word[1];
      b_data = word[2];
      b_valid = word_valid[1] & word_valid[2];
    end else begin
      a_operation = word[0];
      a_data = word[1];
      a_valid = word_valid[0] & word_valid[1];
      b_operation = word[2];
      b_data = word[3];
      b_valid = word_valid[2] & word_valid[3];
    end
  end

  // A word is missing when the payload ends before the UDP length says.
  logic [13:0] words_after;
  logic [2:0] words_taken;

  assign words_taken = first_beat ? (tagged_now ? 3'd0 : 3'd1) : 3'd4;
  assign words_after = (words_before > {11'd0, words_taken}) ? words_before - {11'd0, words_taken} : 14'd0;

  logic [2:0] words_present;
  logic missing_words;

  assign words_present = first_beat ? {2'd0, ~tagged_now & magic_present} : words_received;
  assign missing_words = pay_last & (words_before > {11'd0, words_present});

  // Shape of the packet: word 0 correct, whole words, no partial command, nothing missing.
  logic length_error;
  logic words_missing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_active <= 1'b0;
      packet_tagged <= 1'b0;
      expect_magic <= 1'b0;
      magic_ok <= 1'b0;
      held_valid <= 1'b0;
      length_error <= 1'b0;
      words_missing <= 1'b0;
    end else if (config_beat) begin
      packet_active <= ~pay_last;
      packet_tagged <= tagged_now;
      expect_magic <= first_beat & tagged_now;
      if (first_beat) begin
        magic_ok <= ~tagged_now & magic_ok_now;
        length_error <= (length_now[1:0] != 2'd0) | ~length_now[2];
        words_missing <= missing_words;
      end else begin
        if (magic_here) begin
          magic_ok <= magic_ok_now;
        end
        words_missing <= words_missing | missing_words;
      end
      held_valid <= tagged_now & ~first_beat & word_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    if (config_beat) begin
      carry <= pay_data[15:0];
      words_left <= words_after;
      held_operation <= word[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= 16'd0;
    end else if (config_beat && (first_beat || magic_here)) begin
      tag <= (magic_here & magic_present) ? magic_word[15:0] : 16'd0;
    end
  end

  // STAGE B: COMMANDS
  command_t command_a;
  command_t command_b;
  logic b_end;
  logic b_first;
  logic b_errored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_a <= '0;
      command_b <= '0;
      b_end <= 1'b0;
      b_first <= 1'b0;
      b_errored <= 1'b0;
    end else begin
      command_a <= decode(config_beat & ~first_beat & commands_allowed & a_valid, a_operation, a_data);
      command_b <= decode(config_beat & ~first_beat & commands_allowed & b_valid, b_operation, b_data);
      b_end <= config_beat & pay_last;
      b_first <= first_beat;
      b_errored <= pay_error;
    end
  end

  // STAGE B: REGISTER WRITES
  logic [4:0] write_region_a;
  logic [4:0] write_region_b;
  logic [15:0] write_low_a;
  logic [15:0] write_low_b;

  assign write_region_a = {5{command_a.write}} & command_a.region;
  assign write_region_b = {5{command_b.write}} & command_b.region;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      write_low_a[m] = command_a.low == 4'(m);
      write_low_b[m] = command_b.low == 4'(m);
    end
  end

  // Write enables by region (0, 4, 5, 8, 9) and word within it.
  logic [15:0] write_a [5];
  logic [15:0] write_b [5];

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      write_a[r] = {16{write_region_a[r]}} & write_low_a;
      write_b[r] = {16{write_region_b[r]}} & write_low_b;
    end
  end

  logic [10:0] genlock_cycle;
  logic [10:0] genlock_line;
  logic [15:0] filter_control_value [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_port <= 16'h2110;
      control_active_filter <= 2'd0;
      genlock_cycle <= 11'd0;
      genlock_line <= 11'd1;
      genlock_write <= 1'b0;
    end else begin
      if (write_b[0][2]) begin
        config_port <= command_b.data[15:0];
      end else if (write_a[0][2]) begin
        config_port <= command_a.data[15:0];
      end
      if (write_b[0][4]) begin
        control_active_filter <= command_b.data[1:0];
      end else if (write_a[0][4]) begin
        control_active_filter <= command_a.data[1:0];
      end
      if (write_b[0][8]) begin
        genlock_cycle <= command_b.data[10:0];
        genlock_line <= command_b.data[26:16];
      end else if (write_a[0][8]) begin
        genlock_cycle <= command_a.data[10:0];
        genlock_line <= command_a.data[26:16];
      end
      genlock_write <= write_a[0][8] | write_b[0][8];
    end
  end

  // The tracker clears on the same edge as every other register write, so a later read in the packet sees 0.
  assign reorder_depth_clear = write_a[0][6] | write_b[0][6];

  assign genlock_value = {genlock_line, 5'd0, genlock_cycle};

  // Filter n sits at words 8n to 8n+3 of regions 4 and 5.
  for (genvar n = 0; n < 4; n++) begin : g_filter_register
    localparam int REGION = 1 + n / 2;
    localparam int BASE = 8 * (n % 2);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        filter_control_value[n] <= 16'd0;
        filter_destination_address[32 * n +: 32] <= 32'd0;
        filter_source_address[32 * n +: 32] <= 32'd0;
        filter_destination_port[16 * n +: 16] <= 16'd0;
      end else begin
        if (write_b[REGION][BASE]) begin
          filter_control_value[n] <= {command_b.data[15:8], 7'd0, command_b.data[0]};
        end else if (write_a[REGION][BASE]) begin
          filter_control_value[n] <= {command_a.data[15:8], 7'd0, command_a.data[0]};
        end
        if (write_b[REGION][BASE + 1]) begin
          filter_destination_address[32 * n +: 32] <= command_b.data;
        end else if (write_a[REGION][BASE + 1]) begin
          filter_destination_address[32 * n +: 32] <= command_a.data;
        end
        if (write_b[REGION][BASE + 2]) begin
          filter_source_address[32 * n +: 32] <= command_b.data;
        end else if (write_a[REGION][BASE + 2]) begin
          filter_source_address[32 * n +: 32] <= command_a.data;
        end
        if (write_b[REGION][BASE + 3]) begin
          filter_destination_port[16 * n +: 16] <= command_b.data[15:0];
        end else if (write_a[REGION][BASE + 3]) begin
          filter_destination_port[16 * n +: 16] <= command_a.data[15:0];
        end
      end
    end

    assign filter_control[16 * n +: 16] = filter_control_value[n];
  end

  // COUNTERS
  // Counter k sits at word 128 + k, in region 8 for k below 16 and region 9 above.
  logic [COUNTERS-1:0] counter_step;
  logic [COUNTERS-1:0] counter_clear;
  logic [31:0] counter_value [COUNTERS];

  assign counter_step = {frame_valid & frame_relock, frame_valid, event_ready_violation, event_config,
                         event_row_lost, event_row_early, event_row_late, event_window_restart,
                         event_sequence_lost, event_sequence_duplicate, event_sequence_late, event_filter,
                         event_unmatched, event_malformed, event_errored, event_packet};

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      if (k < 16) begin
        counter_clear[k] = write_a[3][k % 16] | write_b[3][k % 16];
      end else begin
        counter_clear[k] = write_a[4][k % 16] | write_b[4][k % 16];
      end
    end
  end

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    if (k == 10) begin : g_lost
      sdigw_counter #(.STEP_WIDTH(10)) u_counter (
        .clk   (clk),
        .rst_n (rst_n),
        .step  (counter_step[k] ? lost_count : 10'd0),
        .clear (counter_clear[k]),
        .value (counter_value[k])
      );
    end else begin : g_event
      sdigw_counter u_counter (
        .clk   (clk),
        .rst_n (rst_n),
        .step  (counter_step[k]),
        .clear (counter_clear[k]),
        .value (counter_value[k])
      );
    end
  end

  // READABLE REGISTERS
  logic [31:0] readable [5][16];

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      for (int m = 0; m < 16; m++) begin
        readable[r][m] = 32'd0;
      end
    end
    readable[0][0] = 32'h5344_4757;
    readable[0][1] = 32'h0001_0000;
    readable[0][2] = {16'd0, config_port};
    readable[0][4] = {30'd0, control_active_filter};
    readable[0][5] = {26'd0, active_filter, 1'b0, position_valid, video_loaded, video_alive};
    readable[0][6] = {24'd0, reorder_depth};
    readable[0][8] = {5'd0, genlock_value};
    for (int n = 0; n < 4; n++) begin
      readable[1 + n / 2][8 * (n % 2)] = {16'd0, filter_control_value[n]};
      readable[1 + n / 2][8 * (n % 2) + 1] = filter_destination_address[32 * n +: 32];
      readable[1 + n / 2][8 * (n % 2) + 2] = filter_source_address[32 * n +: 32];
      readable[1 + n / 2][8 * (n % 2) + 3] = {16'd0, filter_destination_port[16 * n +: 16]};
    end
    for (int k = 0; k < COUNTERS; k++) begin
      readable[3 + k / 16][k % 16] = counter_value[k];
    end
  end

  // READS
  // A packet holds one read. A read in slot A is taken in stage B. A read in slot B is taken a
  // cycle later, after slot A's write of the same beat and before the next beat's writes.
  logic read_taken;            // this packet's read is taken
  logic a_read_take;
  logic b_read_take;
  logic [7:0] delayed_count;
  logic [3:0] delayed_low;
  logic [4:0] delayed_region;
  logic [4:0] delayed_next_region;
  logic delayed_valid;
  logic truncated;
  logic unknown_seen;
  logic capture;
  logic [7:0] read_count;
  logic [3:0] read_low;
  logic [4:0] read_region;
  logic [4:0] read_next_region;
  logic [511:0] capture_words;
  logic [4:0] capture_count;

  assign a_read_take = command_a.read & ~read_taken;
  assign b_read_take = command_b.read & ~read_taken & ~command_a.read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
      delayed_valid <= 1'b0;
      truncated <= 1'b0;
      unknown_seen <= 1'b0;
    end else begin
      delayed_valid <= b_read_take;
      if (b_first) begin
        read_taken <= 1'b0;
        truncated <= 1'b0;
        unknown_seen <= 1'b0;
      end else begin
        read_taken <= read_taken | command_a.read | command_b.read;
        truncated <= truncated | (command_a.read & (read_taken | (command_a.count > 8'd16))) |
                     (command_b.read & (read_taken | command_a.read | (command_b.count > 8'd16)));
        unknown_seen <= unknown_seen | command_a.unknown | command_b.unknown;
      end
    end
  end

  always_ff @(posedge clk) begin
    delayed_count <= command_b.count;
    delayed_low <= command_b.low;
    delayed_region <= command_b.region;
    delayed_next_region <= command_b.next_region;
  end

  assign capture = a_read_take | delayed_valid;
  assign read_count = delayed_valid ? delayed_count : command_a.count;
  assign read_low = delayed_valid ? delayed_low : command_a.low;
  assign read_region = delayed_valid ? delayed_region : command_a.region;
  assign read_next_region = delayed_valid ? delayed_next_region : command_a.next_region;
  assign capture_count = (read_count == 8'd0) ? 5'd1 : (read_count > 8'd16) ? 5'd16 : read_count[4:0];

  // Bank m of a 16-word read from word w holds word w + ((m - w) mod 16), in the region of w
  // for m at or above the low bits of w and in the next region below them.
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      logic [4:0] select;
      logic [31:0] value;
      select = (4'(m) < read_low) ? read_next_region : read_region;
      value = 32'd0;
      for (int r = 0; r < 5; r++) begin
        value = value | ({32{select[r]}} & readable[r][m]);
      end
      capture_words[32 * m +: 32] = value;
    end
  end

  // STAGE C: STATUS
  // The status is written a cycle after the last commands, so a read in slot B of the last
  // beat is in the reply before it.
  logic c_end;
  logic c_errored;
  logic malformed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_end <= 1'b0;
      c_errored <= 1'b0;
    end else begin
      c_end <= b_end;
      c_errored <= b_errored;
    end
  end

  assign malformed = ~magic_ok | length_error | words_missing | unknown_seen;

  // REPLY QUEUE
  sdigw_reply_queue u_reply_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .reserve        (reserve),
    .slot_available (slot_available),
    .capture        (capture),
    .capture_words  (capture_words),
    .capture_count  (capture_count),
    .capture_start  (read_low),
    .finish         (c_end),
    .finish_status  ({c_errored, malformed, truncated, tag}),
    .ready_allow    (ready_allow),
    .st_data        (st_data),
    .st_valid       (st_valid),
    .st_last        (st_last)
  );

endmodule
