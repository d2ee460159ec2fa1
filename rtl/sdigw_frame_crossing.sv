// Frame-start message from clk_vid4 to clk_net by four-phase handshake.
module sdigw_frame_crossing (
  input  logic        clk_vid4,
  input  logic        rst_vid4_n,
  input  logic        frame_event,
  input  logic        frame_open,
  output logic        frame_sent,
  output logic        frame_acknowledged,
  input  logic [19:0] frame_base_in,
  input  logic [31:0] frame_timestamp_in,
  input  logic        frame_parity_in,
  input  logic        frame_relock_in,
  input  logic [19:0] frame_position_in,
  output logic        caught_up_video,

  input  logic        clk_net,
  input  logic        rst_net_n,
  output logic        frame_valid,
  output logic [19:0] frame_base,
  output logic [31:0] frame_timestamp,
  output logic        frame_parity,
  output logic        frame_relock,
  output logic [19:0] frame_position,    // P when the message was sent
  input  logic        caught_up
);

  logic        request;
  logic        pending;
  logic        relock_pending;
  logic        acknowledge_video;
  logic        wanted;
  logic        idle;
  logic        send;
  logic [19:0] hold_base;
  logic [31:0] hold_timestamp;
  logic        hold_parity;
  logic        hold_relock;
  logic [19:0] hold_position;

  logic        request_net;
  logic        acknowledge;
  logic        take;
  logic [1:0]  settle;
  logic        armed;

  // VIDEO SIDE
  // A message that finds the previous one in flight is merged into the next,
  // which carries the latest values and any re-lock of either. A message that
  // cannot leave while its frame is open waits for the next sync.
  sdigw_sync u_acknowledge_sync (
    .clk      (clk_vid4),
    .rst_n    (rst_vid4_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_video)
  );

  // clearing pointer caught up
  sdigw_sync u_caught_up_sync (
    .clk      (clk_vid4),
    .rst_n    (rst_vid4_n),
    .data_in  (caught_up),
    .data_out (caught_up_video)
  );

  assign wanted = pending | frame_event;
  assign idle = ~request & ~acknowledge_video;
  assign send = wanted & idle & frame_open;
  assign frame_sent = send;
  assign frame_acknowledged = request & acknowledge_video;

  always_ff @(posedge clk_vid4 or negedge rst_vid4_n) begin
    if (!rst_vid4_n) begin
      pending <= 1'b0;
      relock_pending <= 1'b0;
      request <= 1'b0;
    end else begin
      pending <= wanted & ~send;
      relock_pending <= (relock_pending | (frame_event & frame_relock_in)) & ~send;
      if (send) begin
        request <= 1'b1;
      end else if (acknowledge_video) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_vid4) begin
    if (send) begin
      hold_base <= frame_base_in;
      hold_timestamp <= frame_timestamp_in;
      hold_parity <= frame_parity_in;
      hold_relock <= relock_pending | (frame_event & frame_relock_in);
      hold_position <= frame_position_in;
    end
  end

  // NET SIDE
  sdigw_sync u_request_sync (
    .clk      (clk_net),
    .rst_n    (rst_net_n),
    .data_in  (request),
    .data_out (request_net)
  );

  // A request still high from before a net reset is acknowledged but not taken, because its
  // position may be many steps old or belong to a raster that has re-locked since. The side is
  // armed once the synchronizer has filled and shows the request low.
  assign take = request_net & ~acknowledge & armed;

  always_ff @(posedge clk_net or negedge rst_net_n) begin
    if (!rst_net_n) begin
      settle <= 2'b00;
      armed <= 1'b0;
      acknowledge <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      armed <= armed | (settle[1] & ~request_net);
      acknowledge <= request_net;
      frame_valid <= take;
    end
  end

  always_ff @(posedge clk_net) begin
    if (take) begin
      frame_base <= hold_base;
      frame_timestamp <= hold_timestamp;
      frame_parity <= hold_parity;
      frame_relock <= hold_relock;
      frame_position <= hold_position;
    end
  end

endmodule
