// One slice buffer bank: write port on clk_net, read port on clk_vid4.
module sdigw_sram_bank (
  input  logic        clk_write,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [3:0]  write_mask,
  input  logic [31:0] write_data,

  input  logic        clk_read,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,     // valid after the falling edge of clk_read

  input  logic        scan_mode
);

  // CHIP SELECTS
  // Shifting drives the port pins from scan state on scan_clk, so both ports are deselected in scan
  // mode to keep the test from writing the buffer.
  logic write_select_n;
  logic read_select_n;

  sdigw_chip_select u_write_select (
    .select    (write_enable),
    .scan_mode (scan_mode),
    .select_n  (write_select_n)
  );

  sdigw_chip_select u_read_select (
    .select    (read_enable),
    .scan_mode (scan_mode),
    .select_n  (read_select_n)
  );

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk_write),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk_read),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
