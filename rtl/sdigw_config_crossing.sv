// Video settings from clk_net to clk_vid4 by four-phase handshake.
module sdigw_config_crossing (
  input  logic        clk_net,
  input  logic        rst_net_n,
  input  logic        genlock_write,
  input  logic [10:0] genlock_line_in,
  input  logic [9:0]  genlock_cycle_in,
  input  logic        video_alive,
  output logic        settings_loaded_status,   // clk_net

  input  logic        clk_vid4,
  input  logic        rst_vid4_n,
  output logic [10:0] genlock_line,
  output logic [9:0]  genlock_cycle,
  output logic        settings_loaded
);

  logic        request;
  logic        pending;
  logic        acknowledge_net;
  logic        idle;
  logic        send;
  logic [10:0] hold_line;
  logic [9:0]  hold_cycle;

  logic        request_video;
  logic        acknowledge;
  logic        take;

  // NET SIDE
  sdigw_sync u_acknowledge_sync (
    .clk      (clk_net),
    .rst_n    (rst_net_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_net)
  );

  // Starts at 1 so that a net reset alone never resends the settings
  sdigw_sync #(
    .RESET_VALUE (1'b1)
  ) u_loaded_sync (
    .clk      (clk_net),
    .rst_n    (rst_net_n),
    .data_in  (settings_loaded),
    .data_out (settings_loaded_status)
  );

  assign idle = ~request & ~acknowledge_net;
  assign send = idle & (pending | (video_alive & ~settings_loaded_status));

  always_ff @(posedge clk_net or negedge rst_net_n) begin
    if (!rst_net_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      pending <= (pending & ~send) | genlock_write;
      if (send) begin
        request <= 1'b1;
      end else if (acknowledge_net) begin
        request <= 1'b0;
      end
    end
  end

  // Not reset, so a request cut short by a net reset still carries the
  // value that was being sent
  always_ff @(posedge clk_net) begin
    if (send) begin
      hold_line <= genlock_line_in;
      hold_cycle <= genlock_cycle_in;
    end
  end

  // VIDEO SIDE
  sdigw_sync u_request_sync (
    .clk      (clk_vid4),
    .rst_n    (rst_vid4_n),
    .data_in  (request),
    .data_out (request_video)
  );

  assign take = request_video & ~acknowledge;

  always_ff @(posedge clk_vid4 or negedge rst_vid4_n) begin
    if (!rst_vid4_n) begin
      acknowledge <= 1'b0;
      settings_loaded <= 1'b0;
      genlock_line <= 11'd1;
      genlock_cycle <= 10'd0;
    end else begin
      acknowledge <= request_video;
      if (take) begin
        settings_loaded <= 1'b1;
        genlock_line <= hold_line;
        genlock_cycle <= hold_cycle;
      end
    end
  end

endmodule
