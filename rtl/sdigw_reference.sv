// Video reference capture and its transfer to clk_vid4.
module sdigw_reference (
  input  logic        clk,               // clk_vid
  input  logic        rst_n,

  input  logic        ref_frame_sync,
  input  logic [31:0] ref_media_time,
  input  logic [1:0]  divider_phase,

  output logic        sync_held,         // one whole clk_vid4 cycle per sync
  output logic [31:0] media_time,        // held from sync to sync
  output logic [1:0]  sync_phase         // divider phase while the captured sync is high
);

  logic sync_captured;
  logic sync_seen;
  logic midway;

  // PIN CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_captured <= 1'b0;
    end else begin
      sync_captured <= ref_frame_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_frame_sync) begin
      media_time <= ref_media_time;
    end
  end

  // SYNC PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_phase <= 2'd0;
    end else if (sync_captured) begin
      sync_phase <= divider_phase;
    end
  end

  // TRANSFER TO CLK_VID4
  // sync_held changes only on the clk_vid edge midway between two clk_vid4
  // edges, so every clk_vid4 flop sees it for exactly one cycle. An update on
  // a clk_vid4 edge would race the divided clock in simulation.
  assign midway = divider_phase == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_seen <= 1'b0;
      sync_held <= 1'b0;
    end else begin
      sync_seen <= (sync_captured | sync_seen) & ~midway;
      if (midway) begin
        sync_held <= sync_captured | sync_seen;
      end
    end
  end

endmodule
