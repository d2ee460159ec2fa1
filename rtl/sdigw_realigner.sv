// Payload byte alignment and packing of pixel groups into 40-byte rows.
module sdigw_realigner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desc_valid,
  input  logic [2:0]   desc_class,
  input  logic [31:0]  desc_timestamp,
  input  logic [1:0]   desc_srd_count,
  input  logic [35:0]  desc_srd_line,
  input  logic [35:0]  desc_srd_offset,
  input  logic [47:0]  desc_srd_length,
  input  logic         verdict_valid,
  input  logic         verdict_drop,
  input  logic         pay_valid,
  input  logic [127:0] pay_data,
  input  logic         pay_first,
  input  logic [3:0]   pay_start,
  input  logic         pay_last,
  input  logic [4:0]   pay_end,
  input  logic         pay_error,
  output logic         row_valid,
  output logic [11:0]  row_line,
  output logic [7:0]   row_index,
  output logic [39:0]  row_mask,
  output logic [319:0] row_data,
  output logic [31:0]  row_timestamp
);

  typedef struct packed {
    logic        discard;
    logic [31:0] timestamp;
    logic [1:0]  count;
    logic [11:0] line_2;
    logic [11:0] line_1;
    logic [11:0] line_0;
    logic [7:0]  row_2;
    logic [7:0]  row_1;
    logic [7:0]  row_0;
    logic [5:0]  position_2;
    logic [5:0]  position_1;
    logic [5:0]  position_0;
    logic [16:0] end_2;          // payload byte after the SRD
    logic [16:0] end_1;
    logic [16:0] end_0;
  } descriptor_t;

  typedef struct packed {
    logic [127:0] data;
    logic         first;
    logic [3:0]   start;
    logic         last;
    logic [4:0]   finish;        // pay_end
    logic         error;
  } beat_t;

  localparam int DESCRIPTOR_SLOTS = 3;   // behind the head register, four packets in all
  localparam int BEAT_SLOTS = 4;         // behind the head register, five beats in all

  // DESCRIPTOR STAGING
  // A packet of the active stream waits here for its verdict, which comes three cycles after desc_valid.
  logic        staged_valid;
  logic        staged_wait;
  logic        staged_discard;
  logic [31:0] staged_timestamp;
  logic [1:0]  staged_count;
  logic [35:0] staged_line;
  logic [23:0] staged_row;
  logic [17:0] staged_position;
  logic [47:0] staged_length;
  logic [7:0]  staged_low_1;      // bits 5:0 of end_1 and their carry
  logic [7:0]  staged_low_2;
  logic [7:0]  staged_middle_1;   // bits 11:6 of end_1 and their carry
  logic [7:0]  staged_middle_2;
  logic [16:0] staged_end_1;
  logic [16:0] staged_end_2;
  logic        staged_push;
  logic        desc_payload;

  assign desc_payload = desc_valid && (desc_class == 3'd0 || desc_class == 3'd1 || desc_class == 3'd3);
  assign staged_push = staged_valid && (!staged_wait || verdict_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_wait <= 1'b0;
      staged_discard <= 1'b0;
    end else if (desc_payload) begin
      staged_valid <= 1'b1;
      staged_wait <= desc_class == 3'd0;
      staged_discard <= desc_class != 3'd0;
    end else if (staged_push) begin
      staged_valid <= 1'b0;
      staged_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_payload) begin
      staged_timestamp <= desc_timestamp;
      staged_count <= desc_srd_count;
      staged_line <= desc_srd_line;
      staged_length <= desc_srd_length;
      staged_low_1 <= 8'(desc_srd_length[5:0]) + 8'(desc_srd_length[21:16]);
      staged_low_2 <= 8'(desc_srd_length[5:0]) + 8'(desc_srd_length[21:16]) + 8'(desc_srd_length[37:32]);
      for (int k = 0; k < 3; k++) begin
        staged_row[8*k +: 8] <= desc_srd_offset[12*k+4 +: 8];
        staged_position[6*k +: 6] <= 6'(desc_srd_offset[12*k+1 +: 3]) * 6'd5;
      end
    end
  end

  // SRD END SUMS
  // The ends are summed six bits a cycle from desc_valid on, because a 17-bit ripple adder does not fit one
  // cycle. Only a packet of the active stream uses them, and it waits three cycles for its verdict, by which
  // time they are complete.
  always_ff @(posedge clk) begin
    staged_middle_1 <= 8'(staged_length[11:6]) + 8'(staged_length[27:22]) + 8'(staged_low_1[7:6]);
    staged_middle_2 <= 8'(staged_length[11:6]) + 8'(staged_length[27:22]) + 8'(staged_length[43:38]) +
                       8'(staged_low_2[7:6]);
    staged_end_1[16:12] <= 5'(staged_length[15:12]) + 5'(staged_length[31:28]) + 5'(staged_middle_1[7:6]);
    staged_end_1[11:0] <= {staged_middle_1[5:0], staged_low_1[5:0]};
    staged_end_2[16:12] <= 5'(staged_length[15:12]) + 5'(staged_length[31:28]) + 5'(staged_length[47:44]) +
                           5'(staged_middle_2[7:6]);
    staged_end_2[11:0] <= {staged_middle_2[5:0], staged_low_2[5:0]};
  end

  descriptor_t staged_entry;

  always_comb begin
    staged_entry.discard = staged_discard || (staged_wait && verdict_drop);
    staged_entry.timestamp = staged_timestamp;
    staged_entry.count = staged_count;
    staged_entry.line_0 = staged_line[11:0];
    staged_entry.line_1 = staged_line[23:12];
    staged_entry.line_2 = staged_line[35:24];
    staged_entry.row_0 = staged_row[7:0];
    staged_entry.row_1 = staged_row[15:8];
    staged_entry.row_2 = staged_row[23:16];
    staged_entry.position_0 = staged_position[5:0];
    staged_entry.position_1 = staged_position[11:6];
    staged_entry.position_2 = staged_position[17:12];
    staged_entry.end_0 = 17'(staged_length[15:0]);
    staged_entry.end_1 = staged_end_1;
    staged_entry.end_2 = staged_end_2;
  end

  // DESCRIPTOR QUEUE
  descriptor_t descriptor_slot [DESCRIPTOR_SLOTS];
  logic [1:0]  descriptor_read;
  logic [1:0]  descriptor_write;
  logic [1:0]  descriptor_count;
  descriptor_t descriptor;       // head, used by the segment stage
  logic        descriptor_valid;
  logic        descriptor_pop;
  logic        descriptor_load;
  logic        descriptor_store;

  assign descriptor_load = !descriptor_valid || descriptor_pop;
  assign descriptor_store = staged_push && !(descriptor_load && descriptor_count == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_valid <= 1'b0;
      descriptor_read <= '0;
      descriptor_write <= '0;
      descriptor_count <= '0;
    end else begin
      if (descriptor_load) begin
        descriptor_valid <= descriptor_count != 2'd0 || staged_push;
      end

      if (descriptor_load && descriptor_count != 2'd0) begin
        descriptor_read <= descriptor_read == 2'(DESCRIPTOR_SLOTS - 1) ? 2'd0 : descriptor_read + 2'd1;
      end

      if (descriptor_store) begin
        descriptor_write <= descriptor_write == 2'(DESCRIPTOR_SLOTS - 1) ? 2'd0 : descriptor_write + 2'd1;
      end

      if (descriptor_store && !(descriptor_load && descriptor_count != 2'd0)) begin
        descriptor_count <= descriptor_count + 2'd1;
      end else if (!descriptor_store && descriptor_load && descriptor_count != 2'd0) begin
        descriptor_count <= descriptor_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_store) begin
      descriptor_slot[descriptor_write] <= staged_entry;
    end

    if (descriptor_load && descriptor_count != 2'd0) begin
      descriptor <= descriptor_slot[descriptor_read];
    end else if (descriptor_load && staged_push) begin
      descriptor <= staged_entry;
    end
  end

  // BEAT QUEUE
  beat_t      beat_in;
  beat_t      beat_slot [BEAT_SLOTS];
  logic [1:0] beat_read;
  logic [1:0] beat_write;
  logic [2:0] beat_count;
  beat_t      beat;              // head, used by the segment stage
  logic       beat_valid;
  logic       beat_pop;
  logic       beat_load;
  logic       beat_store;

  assign beat_in.data = pay_data;
  assign beat_in.first = pay_first;
  assign beat_in.start = pay_start;
  assign beat_in.last = pay_last;
  assign beat_in.finish = pay_last ? pay_end : 5'd16;
  assign beat_in.error = pay_error;

  assign beat_load = !beat_valid || beat_pop;
  assign beat_store = pay_valid && !(beat_load && beat_count == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_read <= '0;
      beat_write <= '0;
      beat_count <= '0;
    end else begin
      if (beat_load) begin
        beat_valid <= beat_count != 3'd0 || pay_valid;
      end

      if (beat_load && beat_count != 3'd0) begin
        beat_read <= beat_read + 2'd1;
      end

      if (beat_store) begin
        beat_write <= beat_write + 2'd1;
      end

      if (beat_store && !(beat_load && beat_count != 3'd0)) begin
        beat_count <= beat_count + 3'd1;
      end else if (!beat_store && beat_load && beat_count != 3'd0) begin
        beat_count <= beat_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_store) begin
      beat_slot[beat_write] <= beat_in;
    end

    if (beat_load && beat_count != 3'd0) begin
      beat <= beat_slot[beat_read];
    end else if (beat_load && pay_valid) begin
      beat <= beat_in;
    end
  end

  // SEGMENT STAGE
  // Each pass takes the bytes of one SRD from one beat. A beat that holds the end of an SRD and the start of the
  // next takes a pass for each.
  logic        in_packet;
  logic        skipping;         // dropped packet, or bytes after the last SRD
  logic [1:0]  srd;
  logic [1:0]  srd_count;
  logic        srd_fresh;
  logic [3:0]  cursor;
  logic [16:0] srd_end [3];      // byte index in the head beat at which each SRD ends
  logic [31:0] packet_timestamp;
  logic        hold;

  logic        starting;
  logic        stray;
  logic        act;
  logic [1:0]  srd_now;
  logic [1:0]  count_now;
  logic        skip_now;
  logic [16:0] end_now;
  logic [16:0] end_start [3];
  logic [3:0]  base;
  logic [3:0]  cursor_now;
  logic [4:0]  limit;
  logic        srd_ends;
  logic [4:0]  stop;
  logic        last_srd;
  logic        error_end;
  logic        beat_done;
  logic        packet_end;
  logic        pass;

  assign starting = !in_packet;
  assign stray = starting && !beat.first;
  assign act = beat_valid && !hold && (!starting || descriptor_valid || stray);
  assign srd_now = starting ? 2'd0 : srd;
  assign count_now = starting ? descriptor.count : srd_count;
  assign skip_now = stray || (starting ? descriptor.discard : skipping);
  assign end_start[0] = descriptor.end_0;
  assign end_start[1] = descriptor.end_1;
  assign end_start[2] = descriptor.end_2;
  assign end_now = starting ? descriptor.end_0 : srd_end[srd];
  assign base = starting ? beat.start : 4'd0;
  assign cursor_now = starting ? beat.start : cursor;
  assign limit = beat.finish - 5'(base);
  assign srd_ends = end_now[16:5] == 12'd0 && end_now[4:0] <= limit;
  assign stop = srd_ends ? end_now[4:0] + 5'(base) : beat.finish;
  assign last_srd = srd_now + 2'd1 >= count_now;
  assign error_end = beat.last && beat.error;
  assign beat_done = skip_now || error_end || !srd_ends || end_now[4:0] == limit || last_srd;
  assign packet_end = beat_done && beat.last && !stray;
  assign pass = act && !skip_now;

  assign beat_pop = act && beat_done;
  assign descriptor_pop = act && packet_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      skipping <= 1'b0;
      srd <= '0;
      srd_count <= '0;
      srd_fresh <= 1'b0;
      cursor <= '0;
    end else if (act) begin
      in_packet <= !packet_end && !stray;
      skipping <= !packet_end && (skip_now || error_end || (srd_ends && last_srd));
      srd <= srd_ends ? srd_now + 2'd1 : srd_now;
      srd_count <= count_now;
      srd_fresh <= srd_ends;
      cursor <= beat_done ? 4'd0 : stop[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (act) begin
      for (int k = 0; k < 3; k++) begin
        srd_end[k] <= (starting ? end_start[k] + 17'(beat.start) : srd_end[k]) - (beat_done ? 17'd16 : 17'd0);
      end
    end

    if (act && starting) begin
      packet_timestamp <= descriptor.timestamp;
    end
  end

  // segment to the row stage
  logic         segment_valid;
  logic [127:0] segment_data;
  logic [3:0]   segment_cursor;
  logic [4:0]   segment_size;
  logic         segment_srd_start;
  logic [5:0]   segment_position;
  logic [7:0]   segment_row;
  logic [11:0]  segment_line;
  logic         segment_ends;
  logic         segment_error;
  logic [31:0]  segment_timestamp;

  logic [5:0]   srd_position;
  logic [7:0]   srd_row;
  logic [11:0]  srd_line;

  always_comb begin
    case (srd_now)
      2'd1: begin
        srd_position = descriptor.position_1;
        srd_row = descriptor.row_1;
        srd_line = descriptor.line_1;
      end
      2'd2: begin
        srd_position = descriptor.position_2;
        srd_row = descriptor.row_2;
        srd_line = descriptor.line_2;
      end
      default: begin
        srd_position = descriptor.position_0;
        srd_row = descriptor.row_0;
        srd_line = descriptor.line_0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
    end else if (!hold) begin
      segment_valid <= pass;
    end
  end

  always_ff @(posedge clk) begin
    if (pass && !hold) begin
      segment_data <= beat.data;
      segment_cursor <= cursor_now;
      segment_size <= error_end ? 5'd0 : stop - 5'(cursor_now);
      segment_srd_start <= starting || srd_fresh;
      segment_position <= srd_position;
      segment_row <= srd_row;
      segment_line <= srd_line;
      segment_ends <= srd_ends || packet_end;
      segment_error <= error_end;
      segment_timestamp <= starting ? descriptor.timestamp : packet_timestamp;
    end
  end

  // ROW STAGE
  // A pass that completes a row and also ends its SRD with bytes left over owes a second row. The spill goes to
  // the carry register of the merge stage, which sends it in the next cycle without a row of its own. If the
  // carry is still taken, the spill stays in the row and is sent in the next cycle while the segment stage holds.
  // This keeps the extra cycles of a packet within its header beats, so the beat queue cannot grow.
  logic [5:0]  position;
  logic [7:0]  row;
  logic [11:0] line;
  logic        row_open;
  logic        flush_pending;
  logic        carry_busy;       // the merge stage's carry holds a row
  logic [7:0]  flush_row;
  logic [11:0] flush_line;
  logic [31:0] flush_timestamp;

  logic [5:0]  position_now;
  logic [7:0]  row_now;
  logic [11:0] line_now;
  logic        open_now;
  logic [6:0]  filled;
  logic [6:0]  excess;
  logic        crossing;
  logic        overflow;
  logic        open_after;
  logic        ending;
  logic        complete;
  logic        flush_now;
  logic        defer;
  logic        carry;
  logic        sends;
  logic        step;

  assign hold = flush_pending;
  assign step = segment_valid && !flush_pending;
  assign position_now = segment_srd_start ? segment_position : position;
  assign row_now = segment_srd_start ? segment_row : row;
  assign line_now = segment_srd_start ? segment_line : line;
  assign open_now = !segment_srd_start && row_open;
  assign filled = 7'(position_now) + 7'(segment_size);
  assign excess = filled - 7'd40;
  assign crossing = !excess[6];
  assign overflow = crossing && excess != 7'd0;
  assign open_after = crossing ? overflow : open_now || segment_size != 5'd0;
  assign ending = segment_ends && !segment_error;
  assign complete = crossing;
  assign flush_now = ending && !crossing && open_after;
  assign defer = ending && overflow && carry_busy;
  assign carry = ending && overflow && !carry_busy;
  assign sends = flush_pending || (step && (complete || flush_now));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      row <= '0;
      line <= '0;
      row_open <= 1'b0;
      flush_pending <= 1'b0;
      carry_busy <= 1'b0;
    end else begin
      if (step) begin
        position <= crossing ? excess[5:0] : filled[5:0];
        row <= crossing ? row_now + 8'd1 : row_now;
        line <= line_now;
        row_open <= !segment_ends && open_after;
      end
      flush_pending <= step && defer;
      carry_busy <= (step && carry) || (carry_busy && sends);
    end
  end

  always_ff @(posedge clk) begin
    if (step && defer) begin
      flush_row <= row_now + 8'd1;
      flush_line <= line_now;
      flush_timestamp <= segment_timestamp;
    end
  end

  // row stage to the merge stage
  logic         merge_valid;
  logic [127:0] merge_data;
  logic [3:0]   merge_rotate;
  logic [5:0]   merge_low;
  logic [6:0]   merge_high;
  logic         merge_complete;
  logic         merge_flush;
  logic         merge_clear;
  logic         merge_carry;
  logic [11:0]  merge_line;
  logic [7:0]   merge_row;
  logic [31:0]  merge_timestamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_complete <= 1'b0;
      merge_flush <= 1'b0;
      merge_clear <= 1'b0;
      merge_carry <= 1'b0;
    end else begin
      merge_valid <= step || flush_pending;
      merge_complete <= step && complete;
      merge_flush <= flush_pending || (step && flush_now);
      merge_clear <= step && segment_error;
      merge_carry <= step && carry;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_pending) begin
      merge_low <= '0;
      merge_high <= '0;
      merge_line <= flush_line;
      merge_row <= flush_row;
      merge_timestamp <= flush_timestamp;
    end else if (step) begin
      merge_data <= segment_data;
      merge_rotate <= position_now[3:0] - segment_cursor;
      merge_low <= position_now;
      merge_high <= filled;
      merge_line <= line_now;
      merge_row <= row_now;
      merge_timestamp <= segment_timestamp;
    end
  end

  // MERGE STAGE
  logic [319:0] held_data;       // row byte 0 in bits 319:312
  logic [39:0]  held_mask;       // bit 39 is row byte 0
  logic [127:0] rotated;
  logic [55:0]  enable;          // bit 55 is window byte 0
  logic [319:0] merged_data;
  logic [39:0]  merged_mask;
  logic [127:0] spill_data;
  logic [15:0]  spill_mask;

  assign rotated = 128'({merge_data, merge_data} >> {merge_rotate, 3'b000});

  always_comb begin
    for (int w = 0; w < 56; w++) begin
      enable[55 - w] = 7'(w) >= 7'(merge_low) && 7'(w) < merge_high;
    end

    for (int i = 0; i < 40; i++) begin
      merged_data[319 - 8*i -: 8] = enable[55 - i] ? rotated[127 - 8*(i % 16) -: 8] : held_data[319 - 8*i -: 8];
      merged_mask[39 - i] = enable[55 - i] || held_mask[39 - i];
    end

    for (int i = 0; i < 16; i++) begin
      spill_data[127 - 8*i -: 8] = rotated[127 - 8*((i + 8) % 16) -: 8];
      spill_mask[15 - i] = enable[15 - i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_mask <= '0;
    end else if (merge_valid) begin
      if (merge_carry) begin
        held_mask <= '0;
      end else if (merge_complete) begin
        held_mask <= {spill_mask, 24'd0};
      end else if (merge_flush || merge_clear) begin
        held_mask <= '0;
      end else begin
        held_mask <= merged_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      held_data <= merge_complete ? {spill_data, merged_data[191:0]} : merged_data;
    end
  end

  // carry
  logic         carry_valid;
  logic [127:0] carry_data;
  logic [15:0]  carry_mask;
  logic [11:0]  carry_line;
  logic [7:0]   carry_row;
  logic [31:0]  carry_timestamp;
  logic         merge_sends;

  assign merge_sends = merge_valid && (merge_complete || merge_flush);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
    end else if (merge_valid && merge_carry) begin
      carry_valid <= 1'b1;
    end else if (!merge_sends) begin
      carry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid && merge_carry) begin
      carry_data <= spill_data;
      carry_mask <= spill_mask;
      carry_line <= merge_line;
      carry_row <= merge_row + 8'd1;
      carry_timestamp <= merge_timestamp;
    end
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= merge_sends || carry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_sends) begin
      row_line <= merge_line;
      row_index <= merge_row;
      row_mask <= merged_mask;
      row_data <= merged_data;
      row_timestamp <= merge_timestamp;
    end else if (carry_valid) begin
      row_line <= carry_line;
      row_index <= carry_row;
      row_mask <= {carry_mask, 24'd0};
      row_data <= {carry_data, merged_data[191:0]};
      row_timestamp <= carry_timestamp;
    end
  end

endmodule
