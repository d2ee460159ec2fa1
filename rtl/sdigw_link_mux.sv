// Link output: 2:1 word mux, sync phase delay and pin register.
module sdigw_link_mux (
  input  logic        clk,            // clk_vid
  input  logic        rst_n,
  input  logic        word_select,    // divider phase: word 0 is due
  input  logic [1:0]  sync_phase,
  input  logic [39:0] word_pair,      // clk_vid2
  input  logic        pair_load,      // clk_vid2, first pair after a raster load
  output logic [19:0] sdi_word
);

  logic [19:0] word;
  logic        delay_change;
  logic [1:0]  delay_next;
  logic [1:0]  delay;
  logic [19:0] delayed1;
  logic [19:0] delayed2;
  logic [19:0] delayed3;

  assign word = word_select ? word_pair[19:0] : word_pair[39:20];

  // WORD DELAY
  // The raster loads 3 to 6 clk_vid cycles after the sync, as set by the
  // divider phase at the sync. The delay makes up the difference to 6. It
  // changes with the first word of the loaded raster, so the words before it
  // leave as they were.
  assign delay_change = pair_load & word_select;
  assign delay_next = delay_change ? 2'd1 - sync_phase : delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= 2'd0;
      delayed1 <= 20'd0;
      delayed2 <= 20'd0;
      delayed3 <= 20'd0;
    end else begin
      delay <= delay_next;
      delayed1 <= word;
      delayed2 <= delayed1;
      delayed3 <= delayed2;
    end
  end

  // PIN REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sdi_word <= 20'd0;
    end else begin
      case (delay_next)
        2'd0: sdi_word <= word;
        2'd1: sdi_word <= delayed1;
        2'd2: sdi_word <= delayed2;
        default: sdi_word <= delayed3;
      endcase
    end
  end

endmodule
