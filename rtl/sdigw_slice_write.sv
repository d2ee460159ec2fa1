// Write side of the slice buffer: read position, window, slot clearing and port 0 of the banks.
module sdigw_slice_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         row_valid,
  input  logic [11:0]  row_line,
  input  logic [7:0]   row_index,
  input  logic [39:0]  row_mask,
  input  logic [319:0] row_data,
  input  logic [31:0]  row_timestamp,
  input  logic [3:0]   position_gray,
  input  logic         frame_valid,
  input  logic [19:0]  frame_base,
  input  logic [31:0]  frame_timestamp,
  input  logic         frame_parity,
  input  logic         frame_relock,
  input  logic [19:0]  frame_position,
  input  logic         video_alive,
  input  logic [1:0]   control_active_filter,
  output logic [1:0]   active_filter,
  output logic         position_valid,
  output logic         caught_up,
  output logic         write_enable,
  output logic [8:0]   write_address,
  output logic [39:0]  write_mask,
  output logic [319:0] write_data,
  output logic         event_row_late,
  output logic         event_row_early,
  output logic         event_row_lost
);

  localparam logic [11:0] FRAME_PAIRS = 12'd1125;                // 309,375 steps of 275
  localparam logic [8:0]  PAIR_STEPS = 9'd275;
  localparam logic [11:0] LAST_LINE = 12'd2159;
  // black pixel groups (Cb 0x200, Y 0x040, Cr 0x200, Y 0x040) in bank order, bank 0 in bits 31:0
  localparam logic [319:0] BLACK = {2{160'h04080040_08004080_00408004_40800408_80040800}};
  localparam int SLOTS = 3;                                     // behind the head register, four rows in all

  typedef struct packed {
    logic [319:0] data;          // bank order
    logic [39:0]  mask;
    logic [8:0]   slot;          // frame parity not yet applied
    logic [11:0]  late_pair;     // T - G as line pair and step
    logic [8:0]   late_step;
    logic [11:0]  open_pair;     // T - D + 1 + G as line pair and step
    logic [8:0]   open_step;
    logic         second;        // the later of the two slots that open at this step
    logic         same_frame;
    logic         newer;
  } entry_t;

  // READ POSITION COPY
  logic [3:0]  step_now;
  logic [3:0]  step_seen;
  logic [3:0]  step_delta;       // steps since the last cycle
  logic [19:0] step_count;

  assign step_now[3] = position_gray[3];
  assign step_now[2] = ^position_gray[3:2];
  assign step_now[1] = ^position_gray[3:1];
  assign step_now[0] = ^position_gray[3:0];

  // Each message carries P as it was sent. The copy is rebuilt from it with the steps seen since, fewer than 16,
  // so it also holds after a net reset alone. Bits 19:4 of the copy are read only in the cycle after a message has
  // rebuilt them, so between messages only bits 3:0 follow the steps. At a message bits 19:4 are those of
  // frame_position, plus one for each wrap of bits 3:0 since it was sent, chosen from increments formed beside.
  logic [3:0]  step_low_next;
  logic        step_low_carry;
  logic        step_low_behind;       // bits 3:0 of the copy below those of frame_position
  logic [15:0] message_high;
  logic [15:0] message_high_one;
  logic [15:0] message_high_two;

  assign {step_low_carry, step_low_next} = 5'(step_count[3:0]) + 5'(step_delta);
  assign step_low_behind = step_count[3:0] < frame_position[3:0];

  // The increments are written out bit by bit, because Yosys shares two adders behind one mux as a single adder
  // after the mux, which put the choice at the head of a 16-bit carry chain.
  logic carry_one;
  logic carry_two;

  always_comb begin
    carry_one = 1'b1;
    carry_two = 1'b1;
    message_high_two[0] = frame_position[4];
    for (int i = 0; i < 16; i++) begin
      message_high_one[i] = frame_position[4 + i] ^ carry_one;
      carry_one = carry_one & frame_position[4 + i];
    end
    for (int i = 1; i < 16; i++) begin
      message_high_two[i] = frame_position[4 + i] ^ carry_two;
      carry_two = carry_two & frame_position[4 + i];
    end
  end

  always_comb begin
    case ({step_low_behind, step_low_carry})
      2'b00: message_high = frame_position[19:4];
      2'b11: message_high = message_high_two;
      default: message_high = message_high_one;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_seen <= '0;
      step_delta <= '0;
      step_count <= '0;
    end else begin
      step_seen <= step_now;
      step_delta <= video_alive ? step_now - step_seen : 4'd0;
      if (!video_alive) begin
        step_count <= 20'(step_seen);
      end else if (frame_valid) begin
        step_count <= {message_high, step_low_next};
      end else begin
        step_count[3:0] <= step_low_next;
      end
    end
  end

  // FRAME-START MESSAGE
  logic        message;
  logic [31:0] current_timestamp;
  logic        current_parity;

  assign message = frame_valid && video_alive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_timestamp <= '0;
      current_parity <= 1'b0;
      active_filter <= '0;
    end else if (message) begin
      current_timestamp <= frame_timestamp;
      current_parity <= frame_parity;
      active_filter <= control_active_filter;
    end
  end

  // POSITION IN THE FRAME
  // The position is kept as line pair and step, so the window bounds need no multiplication. The message's
  // position is found in the cycle after the message and divided by 275 in twelve more, and steps seen meanwhile
  // are added when the division ends. The position is formed in two halves, with the upper half both with and
  // without the borrow, and the division brings down one bit a cycle into a 10-bit partial remainder, so that
  // no cycle holds a subtraction wider than 12 bits.
  logic        locating;
  logic        dividing;
  logic        loading;
  logic [3:0]  divide_left;
  logic [11:0] position_low;           // bits 10:0 of p, then the bits still to bring down, and the borrow
  logic [8:0]  position_high;          // bits 19:11 of p without the borrow
  logic [8:0]  position_high_borrow;
  logic [9:0]  partial;
  logic [9:0]  partial_in;
  logic [10:0] trial;
  logic [8:0]  partial_out;
  logic [11:0] quotient;
  logic [5:0]  pending;
  logic        settling;

  assign partial_in = divide_left == 4'd11 ? 10'(position_low[11] ? position_high_borrow : position_high) : partial;
  assign trial = {1'b0, partial_in} - 11'(PAIR_STEPS);
  assign partial_out = trial[10] ? partial_in[8:0] : trial[8:0];
  assign settling = locating || dividing || loading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locating <= 1'b0;
      dividing <= 1'b0;
      loading <= 1'b0;
      divide_left <= '0;
      pending <= '0;
    end else if (!video_alive) begin
      locating <= 1'b0;
      dividing <= 1'b0;
      loading <= 1'b0;
    end else if (message) begin
      locating <= 1'b1;
      dividing <= 1'b0;
      loading <= 1'b0;
      divide_left <= 4'd11;
    end else begin
      if (dividing) begin
        divide_left <= divide_left - 4'd1;
      end
      locating <= 1'b0;
      dividing <= locating || (dividing && divide_left != 4'd0);
      loading <= dividing && divide_left == 4'd0;
      pending <= locating ? 6'(step_delta) : pending + 6'(step_delta);
    end
  end

  always_ff @(posedge clk) begin
    if (message) begin
      position_low <= {1'b0, frame_base[10:0]};
      position_high <= frame_base[19:11];
    end else if (locating) begin
      position_low <= {1'b0, step_count[10:0]} - {1'b0, position_low[10:0]};
      position_high <= step_count[19:11] - position_high;
      position_high_borrow <= step_count[19:11] + ~position_high;
    end else if (dividing) begin
      position_low[10:0] <= {position_low[9:0], 1'b0};
      partial <= divide_left == 4'd0 ? 10'(partial_out) : {partial_out, position_low[10]};
      quotient <= {quotient[10:0], !trial[10]};
    end
  end

  logic [11:0] pair;
  logic [8:0]  pair_step;
  logic        valid;
  logic [11:0] pair_base;
  logic [9:0]  step_sum;
  logic        step_wrap;
  logic [11:0] pair_next;
  logic [8:0]  step_next;
  logic        frame_end;

  assign pair_base = loading ? quotient : pair;
  assign step_sum = loading ? partial + 10'(pending) + 10'(step_delta) : 10'(pair_step) + 10'(step_delta);
  assign step_wrap = step_sum >= 10'(PAIR_STEPS);
  assign step_next = step_wrap ? 9'(step_sum - 10'(PAIR_STEPS)) : step_sum[8:0];
  assign pair_next = pair_base + 12'(step_wrap);
  assign frame_end = pair_base >= FRAME_PAIRS || (pair_base == FRAME_PAIRS - 12'd1 && step_wrap);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= '0;
      pair_step <= '0;
      valid <= 1'b0;
    end else begin
      pair <= pair_next;
      pair_step <= step_next;
      if (!video_alive || message) begin
        valid <= 1'b0;
      end else if (loading) begin
        valid <= !frame_end;
      end else if (frame_end) begin
        valid <= 1'b0;
      end
    end
  end

  assign position_valid = valid;

  // CLEARING POINTER
  // Slots are cleared in the order in which their windows open, two a step, which is not the ring order.
  // clear_pair and clear_step hold that step and clear_second marks the later slot of the two. Slots of line -1
  // and of lines past 2159 are passed over without a write. So is a slot whose row is already past its upper
  // edge T - G, as after a message in active video, because a clear there could meet the read of that row.
  logic [11:0] clear_line;
  logic [8:0]  clear_slot;
  logic [11:0] clear_pair;
  logic [8:0]  clear_step;
  logic        clear_second;
  logic        clear_present;
  logic [11:0] clear_upper_pair;   // T - G of the row under the pointer
  logic [8:0]  clear_upper_step;
  logic [11:0] clear_line_next;
  logic        clear_ready;
  logic        clear_past;
  logic        clear_pass;
  logic        clear_advance;
  logic        clear_now;
  logic        write_now;

  assign clear_ready = valid && (pair > clear_pair || (pair == clear_pair && pair_step >= clear_step));
  assign clear_past = pair > clear_upper_pair || (pair == clear_upper_pair && pair_step > clear_upper_step);
  assign clear_pass = !clear_present || clear_past;
  assign clear_advance = clear_ready && (clear_pass || !write_now);
  assign clear_now = clear_ready && !clear_pass && !write_now && !message;

  always_comb begin
    if (!clear_second) begin
      clear_line_next = clear_line + 12'd1;
    end else if (clear_step == 9'd212 || clear_step == 9'd244) begin
      clear_line_next = clear_line;
    end else begin
      clear_line_next = clear_line - 12'd1;
    end
  end

  // The upper edge is the opening step plus 298 for rows 32 to 239, 333 for rows 0 to 31 of even lines and 58
  // for rows 0 to 31 of odd lines. It is kept as pair and step, and falls back by up to a pair wherever the
  // pointer enters rows 0 to 31 of an odd line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_line <= '0;
      clear_slot <= '0;
      clear_pair <= '0;
      clear_step <= '0;
      clear_second <= 1'b0;
      clear_present <= 1'b0;
      clear_upper_pair <= '0;
      clear_upper_step <= '0;
    end else if (message) begin
      clear_line <= '0;
      clear_slot <= {frame_parity, 8'd0};
      clear_pair <= 12'd39;
      clear_step <= 9'd213;
      clear_second <= 1'b1;
      clear_present <= 1'b1;
      clear_upper_pair <= 12'd40;
      clear_upper_step <= 9'd271;
    end else if (clear_advance) begin
      clear_line <= clear_line_next;
      clear_present <= clear_line_next <= LAST_LINE;
      clear_second <= !clear_second;
      if (!clear_second) begin
        clear_slot <= clear_slot + 9'd240;
        clear_upper_pair <= clear_upper_pair + 12'(clear_step >= 9'd213);
      end else begin
        clear_slot <= clear_step == 9'd244 ? clear_slot + 9'd1 : clear_slot - 9'd239;
        clear_step <= clear_step == 9'd244 ? 9'd5 : clear_step + 9'd1;
        clear_pair <= clear_step == 9'd244 ? clear_pair + 12'd1 : clear_pair;
        if (clear_step >= 9'd212 && clear_step != 9'd216 && clear_step != 9'd244) begin
          clear_upper_pair <= clear_upper_pair - 12'd1;
        end
        if (clear_step == 9'd212) begin
          clear_upper_step <= 9'd271;
        end else if (clear_step == 9'd216) begin
          clear_upper_step <= 9'd0;
        end else begin
          clear_upper_step <= clear_upper_step + 9'd1;
        end
      end
    end
  end

  // After a message that left in active video the play-out plays black until it has seen this flag low and then
  // high, so that it never shows a slot that the pointer passed over.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      caught_up <= 1'b0;
    end else if (!video_alive || message) begin
      caught_up <= 1'b0;
    end else if (valid && !clear_ready) begin
      caught_up <= 1'b1;
    end
  end

  // ROW ENTRY
  entry_t      entry;
  logic [31:0] age;

  assign age = row_timestamp - current_timestamp;

  always_comb begin
    for (int b = 0; b < 10; b++) begin
      entry.data[32*b +: 32] = row_line[0] ? row_data[319 - 32*((b + 5) % 10) -: 32] : row_data[319 - 32*b -: 32];
      entry.mask[4*b +: 4] = row_line[0] ? row_mask[39 - 4*((b + 5) % 10) -: 4] : row_mask[39 - 4*b -: 4];
    end
    entry.slot = {row_line[0], 8'd0} - {row_line[4:0], 4'd0} + 9'(row_index);
    entry.late_pair = 12'd41 + 12'(row_line[11:1]) - 12'(row_index < 8'd4);
    entry.late_step = row_index < 8'd4 ? 9'(row_index) + 9'd271 : 9'(row_index) - 9'd4;
    entry.open_pair = 12'd40 + 12'(row_line[11:1]) - 12'(row_index < 8'd32 && !row_line[0]);
    entry.open_step = row_index < 8'd32 ? 9'(row_index) + 9'd213 : 9'(row_index) - 9'd27;
    entry.second = row_line[0] ^ (row_index < 8'd32);
    entry.same_frame = age == 32'd0 && !message;
    entry.newer = !age[31] && age != 32'd0;
  end

  // WRITE QUEUE
  // A row always enters a slot and reaches the head from there, so the head and everything compared with it are
  // registers. The compares for the row that is loaded or kept at the head are made in the cycle before it is
  // judged, on the position and clearing pointer of that cycle. The judgement thus falls one cycle after the row
  // reaches the head and uses p as it stood then, and the write takes the port one cycle later.
  entry_t     slot [SLOTS];
  logic [1:0] slot_read;
  logic [1:0] slot_write;
  logic [1:0] slot_count;
  entry_t     head;
  logic       head_valid;
  logic       head_pop;
  logic       head_load;
  logic       head_take;         // a slot moves to the head
  logic       slot_store;
  logic       row_refused;

  assign head_load = !head_valid || head_pop;
  assign head_take = head_load && slot_count != 2'd0;
  assign slot_store = row_valid && (slot_count != 2'(SLOTS) || head_load);
  assign row_refused = row_valid && !head_load && slot_count == 2'(SLOTS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      slot_read <= '0;
      slot_write <= '0;
      slot_count <= '0;
    end else begin
      if (head_load) begin
        head_valid <= slot_count != 2'd0;
      end

      if (head_take) begin
        slot_read <= slot_read == 2'(SLOTS - 1) ? 2'd0 : slot_read + 2'd1;
      end

      if (slot_store) begin
        slot_write <= slot_write == 2'(SLOTS - 1) ? 2'd0 : slot_write + 2'd1;
      end

      if (slot_store && !head_take) begin
        slot_count <= slot_count + 2'd1;
      end else if (!slot_store && head_take) begin
        slot_count <= slot_count - 2'd1;
      end
    end
  end

  // A frame-start message ends the frame of every row still queued, so their rows become late.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_store && slot_write == 2'(i)) begin
        slot[i] <= entry;
      end else if (message) begin
        slot[i].same_frame <= 1'b0;
      end
    end

    if (head_take) begin
      head <= slot[slot_read];
      head.same_frame <= slot[slot_read].same_frame && !message;
    end else if (message) begin
      head.same_frame <= 1'b0;
    end
  end

  // WINDOW DECISION
  // Both rows that can be at the head next are compared, the head and the oldest slot, and the choice between
  // them is made on the results.
  entry_t oldest;
  logic   head_late;
  logic   head_due;
  logic   head_cleared;
  logic   oldest_late;
  logic   oldest_due;
  logic   oldest_cleared;
  logic   judge_late;
  logic   judge_due;
  logic   judge_cleared;
  logic   judge_same_frame;
  logic   judge_valid;
  logic   judge_settling;
  logic   judge_clear_ready;
  logic   head_wait;
  logic   drop_late;
  logic   drop_early;

  assign oldest = slot[slot_read];
  assign head_late = pair > head.late_pair || (pair == head.late_pair && pair_step > head.late_step);
  assign head_due = pair > head.open_pair || (pair == head.open_pair && pair_step >= head.open_step);
  assign head_cleared = {head.open_pair, head.open_step, head.second} < {clear_pair, clear_step, clear_second};
  assign oldest_late = pair > oldest.late_pair || (pair == oldest.late_pair && pair_step > oldest.late_step);
  assign oldest_due = pair > oldest.open_pair || (pair == oldest.open_pair && pair_step >= oldest.open_step);
  assign oldest_cleared = {oldest.open_pair, oldest.open_step, oldest.second} < {clear_pair, clear_step, clear_second};

  always_ff @(posedge clk) begin
    judge_late <= head_take ? oldest_late : head_late;
    judge_due <= head_take ? oldest_due : head_due;
    judge_cleared <= head_take ? oldest_cleared : head_cleared;
    judge_same_frame <= head_take ? oldest.same_frame : head.same_frame;
    judge_valid <= valid;
    judge_settling <= settling;
    judge_clear_ready <= clear_ready;
  end

  assign head_wait = judge_settling || (judge_valid && judge_same_frame && !judge_late && !judge_cleared && judge_due &&
                                        judge_clear_ready);
  assign head_pop = head_valid && !head_wait;
  assign write_now = head_pop && judge_valid && judge_same_frame && !judge_late && judge_cleared;
  assign drop_late = head_pop && judge_valid && !head.newer && (!judge_same_frame || judge_late);
  assign drop_early = head_pop && !write_now && !drop_late;

  // PORT 0
  logic port_row;                // the write in flight is a row, not a clear

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      port_row <= 1'b0;
    end else begin
      write_enable <= write_now || clear_now;
      port_row <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      write_address <= head.slot ^ {current_parity, 8'd0};
      write_mask <= head.mask;
      write_data <= head.data;
    end else if (clear_now) begin
      write_address <= clear_slot;
      write_mask <= '1;
      write_data <= BLACK;
    end
  end

  // ARRIVAL FLAGS
  // A flag is 0 from the clearing of its slot to the first row written there, and is updated from the port
  // registers. Every flag is set while the video side is in reset and at a message after a re-lock, so slots
  // opened before a reset or a raster jump are not counted as lost. A slot passed over keeps its flag, so a row
  // passed over is never counted as lost. No slot is cleared in the cycle of a message, so no clear of the frame
  // left behind lands after the flags are set.
  logic [511:0] arrived;
  logic         lost_now;

  assign lost_now = clear_now && !arrived[clear_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= '1;
    end else if (!video_alive) begin
      arrived <= '1;
    end else if (message && frame_relock) begin
      arrived <= '1;
    end else if (write_enable) begin
      arrived[write_address] <= port_row;
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_row_late <= 1'b0;
      event_row_early <= 1'b0;
      event_row_lost <= 1'b0;
    end else begin
      event_row_late <= drop_late;
      event_row_early <= drop_early || row_refused;
      event_row_lost <= lost_now;
    end
  end

endmodule
