// Capture of the MAC receive stream at the west pins, with the registered ready and its start rule.
module sdigw_ingress (
  input  logic         clk,
  input  logic         rst_n,

  // MAC
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [3:0]   rx_empty,
  input  logic         rx_error,
  output logic         rx_ready,

  // config unit
  input  logic         ready_allow,

  // parser
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic [3:0]   beat_empty,
  output logic         beat_error,
  output logic         event_ready_violation
);

  // CAPTURE FLOPS
  logic capture_valid;
  logic capture_sop;
  logic capture_eop;
  logic [3:0] capture_empty;
  logic capture_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= rx_data;
    capture_sop <= rx_sop;
    capture_eop <= rx_eop;
    capture_empty <= rx_empty;
    capture_error <= rx_error;
  end

  // READY AND ITS HISTORY
  // A captured beat left the pins one cycle ago, so the rx_ready that the MAC saw two cycles
  // before that is three cycles old.
  logic [2:0] ready_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
      ready_history <= 3'b000;
    end else begin
      rx_ready <= ready_allow;
      ready_history <= {ready_history[1:0], rx_ready};
    end
  end

  // START AGAINST READY
  logic violation;
  logic dropping;
  logic drop_beat;

  assign violation = capture_valid & capture_sop & ~ready_history[2];
  assign drop_beat = violation | (dropping & ~capture_sop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
    end else if (violation) begin
      dropping <= ~capture_eop;
    end else if (capture_valid & (capture_sop | capture_eop)) begin
      dropping <= 1'b0;
    end
  end

  // BEAT TO PARSER
  assign beat_valid = capture_valid & ~drop_beat;
  assign beat_sop = capture_sop;
  assign beat_eop = capture_eop;
  assign beat_empty = capture_empty;
  assign beat_error = capture_error;
  assign event_ready_violation = violation;

endmodule
