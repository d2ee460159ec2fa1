// Clock buffer around one kit cell.
module sdigw_clock_buffer (
  input  logic clock_in,
  output logic clock_out
);

  sky130_fd_sc_hd__clkbuf_4 u_cell (
    .A (clock_in),
    .X (clock_out)
  );

endmodule
