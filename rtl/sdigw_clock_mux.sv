// Scan clock mux around one kit cell.
module sdigw_clock_mux (
  input  logic clock_func,
  input  logic clock_scan,
  input  logic scan_mode,
  output logic clock_out
);

  sky130_fd_sc_hd__mux2_2 u_cell (
    .A0 (clock_func),
    .A1 (clock_scan),
    .S  (scan_mode),
    .X  (clock_out)
  );

endmodule
