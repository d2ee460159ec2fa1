// SRAM chip select that scan mode holds off, around one kit cell.
module sdigw_chip_select (
  input  logic select,       // active high
  input  logic scan_mode,
  output logic select_n      // to the macro's csb pin
);

  sky130_fd_sc_hd__nand2b_2 u_cell (
    .A_N (scan_mode),
    .B   (select),
    .Y   (select_n)
  );

endmodule
