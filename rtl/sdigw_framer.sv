// HD-SDI framer for one link: timing reference codes, line number, CRC and blanking.
module sdigw_framer (
  input  logic        clk,              // clk_vid2
  input  logic        rst_n,
  input  logic        first_half,       // divider phase: words 0 and 1 are due

  input  logic [79:0] words,            // four words of one clk_vid4 cycle
  input  logic        word_valid,
  input  logic        word_picture,
  input  logic        word_active,
  input  logic        word_start,
  input  logic        word_eav,
  input  logic        word_ln_crc,
  input  logic        word_sav,
  input  logic        word_vertical,
  input  logic [10:0] word_line,
  input  logic        word_load,

  output logic [39:0] word_pair,        // word 0 in bits 19:0 leaves first
  output logic        pair_load         // first pair after a raster load
);

  localparam logic [19:0] BLANK_WORD = {10'h040, 10'h200};
  localparam logic [17:0] CRC_POLYNOMIAL = 18'h23000;

  logic [39:0] pair_next;
  logic [9:0]  xyz;
  logic [9:0]  line_number0;
  logic [9:0]  line_number1;

  logic [39:0] pair;
  logic        pair_valid;
  logic        pair_loaded;
  logic        crc_start;
  logic        crc_cover;
  logic        crc_insert;
  logic [17:0] crc_luma;
  logic [17:0] crc_chroma;
  logic [17:0] crc_luma_in;
  logic [17:0] crc_chroma_in;

  // One bit at a time, least significant bit of each word first
  function automatic logic [17:0] crc_step(input logic [17:0] crc_in, input logic [9:0] first,
                                           input logic [9:0] second);
    logic [17:0] crc;
    logic [19:0] bits;
    bits = {second, first};
    crc = crc_in;
    for (int i = 0; i < 20; i++) begin
      crc = (crc >> 1) ^ ((crc[0] ^ bits[i]) ? CRC_POLYNOMIAL : 18'd0);
    end
    return crc;
  endfunction

  // WORD SELECTION
  assign xyz = {1'b1, 1'b0, word_vertical, word_eav, word_vertical ^ word_eav, word_eav,
                word_vertical, word_vertical ^ word_eav, 2'b00};
  assign line_number0 = {~word_line[6], word_line[6:0], 2'b00};
  assign line_number1 = {4'b1000, word_line[10:7], 2'b00};

  always_comb begin
    if (word_picture) begin
      pair_next = first_half ? words[39:0] : words[79:40];
    end else if (word_eav || word_sav) begin
      pair_next = first_half ? {20'h00000, 20'hFFFFF} : {xyz, xyz, 20'h00000};
    end else if (word_ln_crc) begin
      pair_next = first_half ? {line_number1, line_number1, line_number0, line_number0} : 40'd0;
    end else begin
      pair_next = {BLANK_WORD, BLANK_WORD};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_loaded <= 1'b0;
      crc_start <= 1'b0;
      crc_cover <= 1'b0;
      crc_insert <= 1'b0;
    end else begin
      pair_valid <= word_valid;
      pair_loaded <= word_load & first_half;
      crc_start <= word_valid & word_start & first_half;
      crc_cover <= word_valid & (word_active | word_eav | (word_ln_crc & first_half));
      crc_insert <= word_ln_crc & ~first_half;
    end
  end

  always_ff @(posedge clk) begin
    pair <= pair_next;
  end

  // CRC
  assign crc_luma_in = crc_start ? 18'd0 : crc_luma;
  assign crc_chroma_in = crc_start ? 18'd0 : crc_chroma;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_luma <= 18'd0;
      crc_chroma <= 18'd0;
    end else if (crc_cover) begin
      crc_luma <= crc_step(crc_luma_in, pair[19:10], pair[39:30]);
      crc_chroma <= crc_step(crc_chroma_in, pair[9:0], pair[29:20]);
    end
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_load <= 1'b0;
    end else begin
      pair_load <= pair_loaded;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pair <= 40'd0;
    end else if (!pair_valid) begin
      word_pair <= 40'd0;
    end else if (crc_insert) begin
      word_pair <= {~crc_luma[17], crc_luma[17:9], ~crc_chroma[17], crc_chroma[17:9],
                    ~crc_luma[8], crc_luma[8:0], ~crc_chroma[8], crc_chroma[8:0]};
    end else begin
      word_pair <= pair;
    end
  end

endmodule
