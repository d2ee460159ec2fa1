// Clock roots, video clock divider and reset synchronizers.
module sdigw_clocking (
  input  logic       clk_net,
  input  logic       clk_vid,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       rst_net_n,
  input  logic       rst_vid_n,

  output logic       clk_net_root,
  output logic       clk_vid_root,
  output logic       clk_vid2_root,
  output logic       clk_vid4_root,

  output logic       rst_net_sync_n,
  output logic       rst_vid_sync_n,
  output logic       rst_vid2_sync_n,
  output logic       rst_vid4_sync_n,

  output logic       video_alive,       // clk_net
  output logic [1:0] divider_phase,     // clk_vid, equal to {div4, div2}
  output logic       first_half         // clk_vid, for clk_vid2 flops
);

  logic clk_vid_port;
  logic clk_vid2;
  logic clk_vid4;
  logic vid_release_n;
  logic div2;
  logic div4;

  // CLOCK ROOTS
  sdigw_clock_buffer u_vid_port_buffer (
    .clock_in  (clk_vid),
    .clock_out (clk_vid_port)
  );

  sdigw_clock_mux u_net_mux (
    .clock_func (clk_net),
    .clock_scan (scan_clk),
    .scan_mode  (scan_mode),
    .clock_out  (clk_net_root)
  );

  sdigw_clock_mux u_vid_mux (
    .clock_func (clk_vid_port),
    .clock_scan (scan_clk),
    .scan_mode  (scan_mode),
    .clock_out  (clk_vid_root)
  );

  // DIVIDER
  // Plain flops on the port buffer, ahead of the scan mux, to keep the
  // divided trees short. They are cleared synchronously and are not scanned.
  always_ff @(posedge clk_vid_port) begin
    if (scan_mode || !vid_release_n) begin
      div2 <= 1'b0;
      div4 <= 1'b0;
    end else begin
      div2 <= ~div2;
      div4 <= div4 ^ ~div2;
    end
  end

  sdigw_clock_buffer u_vid2_buffer (
    .clock_in  (div2),
    .clock_out (clk_vid2)
  );

  sdigw_clock_buffer u_vid4_buffer (
    .clock_in  (div4),
    .clock_out (clk_vid4)
  );

  sdigw_clock_mux u_vid2_mux (
    .clock_func (clk_vid2),
    .clock_scan (scan_clk),
    .scan_mode  (scan_mode),
    .clock_out  (clk_vid2_root)
  );

  sdigw_clock_mux u_vid4_mux (
    .clock_func (clk_vid4),
    .clock_scan (scan_clk),
    .scan_mode  (scan_mode),
    .clock_out  (clk_vid4_root)
  );

  // Copy of the divider count on the clk_vid tree, so that no data path
  // starts at the early divider flops. It is held with the divider, so the two
  // also agree after shift mode.
  always_ff @(posedge clk_vid_root or negedge vid_release_n) begin
    if (!vid_release_n) begin
      divider_phase <= 2'd0;
    end else if (scan_mode) begin
      divider_phase <= 2'd0;
    end else begin
      divider_phase <= divider_phase - 2'd1;
    end
  end

  // A clk_vid2 flop must not sample a clk_vid signal that changes on its own
  // edge, because in simulation the divided clocks tick after the clk_vid
  // flops have updated. first_half changes only between clk_vid2 edges and is
  // 1 at the edge that takes words 0 and 1 of a clk_vid4 cycle.
  always_ff @(posedge clk_vid_root or negedge vid_release_n) begin
    if (!vid_release_n) begin
      first_half <= 1'b0;
    end else if (divider_phase[0]) begin
      first_half <= divider_phase[1];
    end
  end

  // RESETS
  sdigw_reset_sync u_net_reset (
    .clk        (clk_net_root),
    .rst_n      (rst_net_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_net_sync_n)
  );

  sdigw_reset_sync u_vid_reset (
    .clk        (clk_vid_root),
    .rst_n      (rst_vid_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (vid_release_n)
  );

  // The divider starts on the clk_vid edge after vid_release_n rises, and
  // that edge is the first clk_vid4 edge. One flop per video clock takes the
  // release on it, so all three domains leave reset together.
  sdigw_reset_sync #(
    .STAGES (1)
  ) u_vid_logic_reset (
    .clk        (clk_vid_root),
    .rst_n      (vid_release_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_vid_sync_n)
  );

  sdigw_reset_sync #(
    .STAGES (1)
  ) u_vid2_reset (
    .clk        (clk_vid2_root),
    .rst_n      (vid_release_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_vid2_sync_n)
  );

  sdigw_reset_sync #(
    .STAGES (1)
  ) u_vid4_reset (
    .clk        (clk_vid4_root),
    .rst_n      (vid_release_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_vid4_sync_n)
  );

  // VIDEO ALIVE
  sdigw_reset_sync u_alive_sync (
    .clk        (clk_net_root),
    .rst_n      (rst_vid_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (video_alive)
  );

endmodule
