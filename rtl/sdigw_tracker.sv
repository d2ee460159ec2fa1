// Sequence window of the active stream, judged three cycles after each descriptor.
module sdigw_tracker #(
  parameter int TRACKER_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        desc_valid,
  input  logic [2:0]  desc_class,
  input  logic [1:0]  desc_filter,
  input  logic [31:0] desc_sequence,
  input  logic [31:0] desc_ssrc,
  input  logic        reorder_depth_clear,
  output logic        verdict_valid,
  output logic        verdict_drop,
  output logic        event_sequence_late,
  output logic        event_sequence_duplicate,
  output logic        event_sequence_lost,
  output logic [9:0]  lost_count,
  output logic        event_window_restart,
  output logic [7:0]  reorder_depth
);

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int ENTRY_BITS = ENTRIES > 16 ? 5 : (ENTRIES > 8 ? 4 : 3);
  localparam logic [4:0] WINDOW_LOW = 5'(33 - ENTRIES);   // d[4:0] of the oldest number, -(ENTRIES - 1)

  // WINDOW STATE
  logic                started;
  logic [31:0]         highest;
  logic [21:0]         highest_above;    // highest[31:10] + 1
  logic [21:0]         highest_below;    // highest[31:10] - 1
  logic [31:0]         window_ssrc;
  logic [1:0]          window_filter;
  logic [ENTRIES-1:0]  received;         // bit m stands for highest - m
  logic [4:0]          span;             // numbers down to highest - span are expected, older ones precede a restart
  logic                candidate_valid;
  logic [31:0]         candidate_next;   // restart candidate plus one

  // CAPTURE
  logic        capture_valid;
  logic [31:0] capture_sequence;
  logic [31:0] capture_ssrc;
  logic [1:0]  capture_filter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= desc_valid && desc_class == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid) begin
      capture_sequence <= desc_sequence;
      capture_ssrc <= desc_ssrc;
      capture_filter <= desc_filter;
    end
  end

  // DISTANCE
  // The difference from the highest number is formed on its low ten bits only. Above them the judgement needs to
  // know only whether the difference is all zeros or all ones, which equality with highest and its neighbours
  // gives without a 32-bit subtraction.
  logic        source_change;
  logic        restart_needed;
  logic        candidate_hit;
  logic [10:0] capture_low;        // difference bits 9:0 and the borrow out of them
  logic        capture_high_zero;  // difference bits 31:10 all zeros
  logic        capture_high_ones;  // difference bits 31:10 all ones
  logic [4:0]  capture_distance;

  assign source_change = capture_ssrc != window_ssrc || capture_filter != window_filter;
  assign restart_needed = !started || source_change;
  assign candidate_hit = candidate_valid && capture_sequence == candidate_next;
  assign capture_low = {1'b0, capture_sequence[9:0]} - {1'b0, highest[9:0]};
  assign capture_high_zero = capture_sequence[31:10] == (capture_low[10] ? highest_above : highest[31:10]);
  assign capture_high_ones = capture_sequence[31:10] == (capture_low[10] ? highest[31:10] : highest_below);
  assign capture_distance = highest[4:0] - capture_sequence[4:0];

  logic        judge_valid;
  logic        judge_restart;
  logic        judge_candidate_hit;
  logic [9:0]  judge_low;
  logic        judge_high_zero;
  logic        judge_high_ones;
  logic [4:0]  judge_distance;
  logic [31:0] judge_sequence;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_valid <= 1'b0;
      judge_restart <= 1'b0;
      judge_candidate_hit <= 1'b0;
    end else begin
      judge_valid <= capture_valid;
      judge_restart <= restart_needed;
      judge_candidate_hit <= candidate_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      judge_low <= capture_low[9:0];
      judge_high_zero <= capture_high_zero;
      judge_high_ones <= capture_high_ones;
      judge_distance <= capture_distance;
      judge_sequence <= capture_sequence;
    end
  end

  // A restart for a new source is certain once seen, so the source of the window is taken here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_ssrc <= '0;
      window_filter <= '0;
    end else if (capture_valid && restart_needed) begin
      window_ssrc <= capture_ssrc;
      window_filter <= capture_filter;
    end
  end

  // JUDGEMENT
  logic ahead;
  logic behind;
  logic same;
  logic in_window;
  logic far;
  logic entry_received;
  logic restart;
  logic advance;
  logic duplicate;
  logic reordered;
  logic late;

  assign same = judge_high_zero && judge_low == 10'd0;
  assign ahead = judge_high_zero && !same;
  assign behind = judge_high_ones && judge_low != 10'd0;
  assign in_window = same || (judge_high_ones && &judge_low[9:5] && judge_low[4:0] >= WINDOW_LOW);
  assign far = !ahead && !behind && !same;
  assign entry_received = judge_distance < 5'(ENTRIES) && received[judge_distance[ENTRY_BITS-1:0]];

  assign restart = judge_restart || (far && judge_candidate_hit);
  assign advance = !restart && ahead;
  assign duplicate = !restart && in_window && entry_received;
  assign reordered = !restart && in_window && !entry_received;
  assign late = !judge_restart && !in_window && (behind || far);

  // window advance
  logic [4:0]         shift;
  logic [ENTRIES-1:0] shifted;
  logic [ENTRIES-1:0] leaving;
  logic [5:0]         span_sum;

  assign shift = judge_low[9:5] != 5'd0 ? 5'd31 : judge_low[4:0];
  assign shifted = received << shift;
  assign span_sum = 6'(span) + 6'(shift);

  always_comb begin
    for (int m = 0; m < ENTRIES; m++) begin
      leaving[m] = 32'(shift) + m >= ENTRIES && 5'(m) <= span && !received[m];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      highest <= '0;
      highest_above <= 22'd1;
      highest_below <= '1;
      received <= '0;
      span <= '0;
      candidate_valid <= 1'b0;
    end else begin
      if (judge_valid && restart) begin
        started <= 1'b1;
      end

      if (judge_valid && (restart || advance)) begin
        highest <= judge_sequence;
        highest_above <= judge_sequence[31:10] + 22'd1;
        highest_below <= judge_sequence[31:10] - 22'd1;
      end

      // a restart by the candidate keeps the candidate as received
      if (judge_valid && restart) begin
        received <= ENTRIES'({!judge_restart, 1'b1});
        span <= 5'(!judge_restart);
      end else if (judge_valid && advance) begin
        received <= shifted | ENTRIES'(1);
        span <= span_sum[5] ? 5'd31 : span_sum[4:0];
      end else if (judge_valid && reordered) begin
        received[judge_distance[ENTRY_BITS-1:0]] <= 1'b1;
      end

      if (judge_valid) begin
        candidate_valid <= !restart && far;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (judge_valid && far) begin
      candidate_next <= judge_sequence + 32'd1;
    end
  end

  // VERDICT AND EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict_drop <= 1'b0;
      event_sequence_late <= 1'b0;
      event_sequence_duplicate <= 1'b0;
      event_window_restart <= 1'b0;
    end else begin
      verdict_valid <= judge_valid;
      verdict_drop <= judge_valid && duplicate;
      event_sequence_late <= judge_valid && late;
      event_sequence_duplicate <= judge_valid && duplicate;
      event_window_restart <= judge_valid && restart;
    end
  end

  // reorder depth
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reorder_depth <= '0;
    end else if (judge_valid && reordered && (reorder_depth_clear || 8'(judge_distance) > reorder_depth)) begin
      reorder_depth <= 8'(judge_distance);
    end else if (reorder_depth_clear) begin
      reorder_depth <= '0;
    end
  end

  // LOST NUMBERS
  // The count is taken one cycle after the verdict to keep the population count out of the judgement cycle.
  // An advance by d > ENTRIES also passes over d - ENTRIES numbers that never enter the window, and they are
  // counted with the entries that leave it.
  logic [ENTRIES-1:0] lost_entries;
  logic [9:0]         lost_skipped;
  logic [9:0]         skip;
  logic [9:0]         lost_sum;

  assign skip = judge_low > 10'(ENTRIES) ? judge_low - 10'(ENTRIES) : 10'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_entries <= '0;
      lost_skipped <= '0;
    end else begin
      lost_entries <= judge_valid && advance ? leaving : '0;
      lost_skipped <= judge_valid && advance ? skip : 10'd0;
    end
  end

  always_comb begin
    lost_sum = lost_skipped;
    for (int m = 0; m < ENTRIES; m++) begin
      lost_sum = lost_sum + 10'(lost_entries[m]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_sequence_lost <= 1'b0;
      lost_count <= '0;
    end else begin
      event_sequence_lost <= lost_entries != '0 || lost_skipped != 10'd0;
      lost_count <= lost_sum;
    end
  end

endmodule
