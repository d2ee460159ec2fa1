// Read position Gray count into the clk_net domain.
module sdigw_position_crossing (
  input  logic       clk,                // clk_net
  input  logic       rst_n,
  input  logic [3:0] position_gray_in,   // clk_vid4 register
  output logic [3:0] position_gray
);

  sdigw_sync #(
    .WIDTH (4)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (position_gray_in),
    .data_out (position_gray)
  );

endmodule
