// Store of three configuration replies and the status stream that sends them one word a cycle.
module sdigw_reply_queue (
  input  logic         clk,
  input  logic         rst_n,

  // reservation at classification
  input  logic         reserve,
  output logic         slot_available,

  // reply of the packet being executed
  input  logic         capture,
  input  logic [511:0] capture_words,      // register of bank b in bits 32b+31:32b
  input  logic [4:0]   capture_count,      // read words, 1 to 16
  input  logic [3:0]   capture_start,      // bank of the first read word
  input  logic         finish,
  input  logic [18:0]  finish_status,      // errored, malformed, truncated, tag

  output logic         ready_allow,

  // status stream
  output logic [31:0]  st_data,
  output logic         st_valid,
  output logic         st_last
);

  localparam int SLOTS = 3;

  function automatic logic [1:0] following(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // SLOTS
  // Each slot holds one reply: up to 16 read words, kept by register bank so that a read is
  // taken in one cycle, and the status word.
  logic [31:0] block [SLOTS][16];
  logic [SLOTS-1:0] slot_captured;
  logic [SLOTS-1:0] slot_done;
  logic [4:0] slot_count [SLOTS];
  logic [3:0] slot_start [SLOTS];
  logic [18:0] slot_status [SLOTS];

  logic [1:0] reserve_slot;
  logic [1:0] fill_slot;
  logic [1:0] send_slot;
  logic [1:0] live_count;
  logic [4:0] send_index;

  // SEND SELECTION
  logic send_word;
  logic send_status;
  logic [3:0] send_bank;
  logic granted;

  assign send_word = slot_captured[send_slot] & (send_index < slot_count[send_slot]);
  assign send_status = slot_done[send_slot] & ~send_word;
  assign send_bank = slot_start[send_slot] + send_index[3:0];
  assign slot_available = live_count != 2'd3;
  assign granted = reserve & slot_available;

  // SLOT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_captured <= '0;
      slot_done <= '0;
      reserve_slot <= 2'd0;
      fill_slot <= 2'd0;
      send_slot <= 2'd0;
      live_count <= 2'd0;
      send_index <= 5'd0;
      ready_allow <= 1'b1;
    end else begin
      if (granted) begin
        reserve_slot <= following(reserve_slot);
      end

      if (capture) begin
        slot_captured[fill_slot] <= 1'b1;
      end

      if (finish) begin
        slot_done[fill_slot] <= 1'b1;
        fill_slot <= following(fill_slot);
      end

      if (send_word) begin
        send_index <= send_index + 5'd1;
      end else if (send_status) begin
        slot_captured[send_slot] <= 1'b0;
        slot_done[send_slot] <= 1'b0;
        send_slot <= following(send_slot);
        send_index <= 5'd0;
      end

      live_count <= live_count + {1'b0, granted} - {1'b0, send_status};
      ready_allow <= (live_count + {1'b0, granted} - {1'b0, send_status}) == 2'd0;
    end
  end

  // SLOT CONTENTS
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (capture && fill_slot == 2'(s)) begin
        slot_count[s] <= capture_count;
        slot_start[s] <= capture_start;
        for (int bank = 0; bank < 16; bank++) begin
          block[s][bank] <= capture_words[32 * bank +: 32];
        end
      end
      if (finish && fill_slot == 2'(s)) begin
        slot_status[s] <= finish_status;
      end
    end
  end

  // STATUS STREAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_data <= 32'd0;
      st_valid <= 1'b0;
      st_last <= 1'b0;
    end else begin
      st_valid <= send_word | send_status;
      st_last <= send_status;
      if (send_word) begin
        st_data <= block[send_slot][send_bank];
      end else if (send_status) begin
        st_data <= {8'hA5, 5'd0, slot_status[send_slot]};
      end
    end
  end

endmodule
