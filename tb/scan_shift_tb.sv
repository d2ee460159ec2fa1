`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 256;      // bits checked at each scan_out
  localparam int MAX_CYCLES = 65536;

  // PORTS
  logic         clk_net = 1'b0;
  logic         clk_vid = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_net_n = 1'b1;
  logic         rst_vid_n = 1'b1;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [127:0] rx_data = '0;
  logic         rx_valid = 1'b0;
  logic         rx_sop = 1'b0;
  logic         rx_eop = 1'b0;
  logic [3:0]   rx_empty = '0;
  logic         rx_error = 1'b0;
  logic         rx_ready;
  logic         ref_frame_sync = 1'b0;
  logic [31:0]  ref_media_time = '0;
  logic [19:0]  sdi0_word;
  logic [19:0]  sdi1_word;
  logic [19:0]  sdi2_word;
  logic [19:0]  sdi3_word;
  logic [31:0]  st_data;
  logic         st_valid;
  logic         st_last;

  sdigw dut (
    .clk_net        (clk_net),
    .rst_net_n      (rst_net_n),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .rx_sop         (rx_sop),
    .rx_eop         (rx_eop),
    .rx_empty       (rx_empty),
    .rx_error       (rx_error),
    .rx_ready       (rx_ready),
    .clk_vid        (clk_vid),
    .rst_vid_n      (rst_vid_n),
    .sdi0_word      (sdi0_word),
    .sdi1_word      (sdi1_word),
    .sdi2_word      (sdi2_word),
    .sdi3_word      (sdi3_word),
    .ref_frame_sync (ref_frame_sync),
    .ref_media_time (ref_media_time),
    .st_data        (st_data),
    .st_valid       (st_valid),
    .st_last        (st_last),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SRAM CHIP SELECTS
  // The netlist's own names of every csb0 and csb1, written by scripts/scan_shift.py beside the simulation
  `include "sram_selects.svh"

  // CLOCKS
  // The functional clocks keep running, so the scan muxes must hold them off the trees.
  always #20.000 scan_clk = ~scan_clk;
  always #6.400 clk_net = ~clk_net;
  always #6.734 clk_vid = ~clk_vid;

  // SETTINGS
  int          length [CHAINS];
  bit          invert [CHAINS];
  int          cycles;
  bit [31:0]   seed;
  int          value;
  logic [7:0]  sent [MAX_CYCLES];
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          unknown [CHAINS];
  int          first_error [CHAINS];
  int          select_low [SELECTS];
  int          select_unknown [SELECTS];
  int          select_first [SELECTS];
  int          select_edges = 0;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("ERROR: no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      invert[chain] = $value$plusargs($sformatf("invert%0d=%%d", chain), value) && value != 0;
      if (length[chain] + PATTERN > cycles) begin
        cycles = length[chain] + PATTERN;
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
    end
    for (int select = 0; select < SELECTS; select++) begin
      select_low[select] = 0;
      select_unknown[select] = 0;
      select_first[select] = -1;
    end
    if (cycles >= MAX_CYCLES) begin
      $display("ERROR: chains longer than %0d cycles", MAX_CYCLES - PATTERN);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed) || seed == 0) begin
      seed = 1;
    end
    sent[0] = next_bits();
    scan_in = sent[0];
  end

  // Xorshift, so that every simulator shifts the same bits for a seed
  function automatic logic [7:0] next_bits();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed[15:8];
  endfunction

  // The SRAM clocks see scan_clk in shift mode, so no port may be selected at any rising edge of the shift.
  always @(posedge scan_clk) begin
    select_edges = select_edges + 1;
    for (int select = 0; select < SELECTS; select++) begin
      if ($isunknown(sram_selects[select])) begin
        select_unknown[select] = select_unknown[select] + 1;
      end else if (sram_selects[select] == 1'b0) begin
        select_low[select] = select_low[select] + 1;
      end
      if (select_first[select] < 0 && sram_selects[select] !== 1'b1) begin
        select_first[select] = select_edges;
      end
    end
  end

  // SHIFT AND CHECK
  // scan_in changes and scan_out is sampled at the falling edge. At falling edge n the
  // chain has shifted n times, so scan_out holds the bit sent at edge n minus its length.
  int edge_count = 0;

  always @(negedge scan_clk) begin
    edge_count = edge_count + 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0 && edge_count >= length[chain]) begin
        checked[chain] = checked[chain] + 1;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain] = unknown[chain] + 1;
        end else if (scan_out[chain] !== (sent[edge_count - length[chain]][chain] ^ invert[chain])) begin
          mismatches[chain] = mismatches[chain] + 1;
        end
        if (first_error[chain] < 0 && scan_out[chain] !== (sent[edge_count - length[chain]][chain] ^ invert[chain])) begin
          first_error[chain] = edge_count;
        end
      end
    end

    if (edge_count == cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d length %0d checked %0d mismatches %0d unknown %0d first_error %0d",
                 chain, length[chain], checked[chain], mismatches[chain], unknown[chain],
                 first_error[chain]);
      end
      for (int select = 0; select < SELECTS; select++) begin
        $display("select %0d edges %0d low %0d unknown %0d first %0d", select, select_edges, select_low[select],
                 select_unknown[select], select_first[select]);
      end
      $finish;
    end
    sent[edge_count] = next_bits();
    scan_in = sent[edge_count];
  end

endmodule
