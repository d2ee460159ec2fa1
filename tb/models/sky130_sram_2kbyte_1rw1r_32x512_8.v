`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output reg [31:0] dout1
);

  localparam real READ_DELAY = 3.0;
  localparam real COLLISION_WINDOW = 60.0;   // about one clk_vid4 period

  reg [31:0] memory [0:511];

  // START STATE
  // Every bit starts at 1, so a row read from a slot that was never cleared plays samples of 3FF, a code
  // that SDI reserves for timing references and that no stream row or blanking can carry. The testbench
  // flags such a sample in active video. This initial block also overrides a random start in gate-level runs.
  integer word;

  initial
    for (word = 0; word < 512; word = word + 1)
      memory[word] = 32'hFFFFFFFF;

  // PORT 0 INPUT REGISTERS
  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [8:0]  addr0_reg;
  reg [31:0] din0_reg;

  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  // PORT 1 INPUT REGISTERS
  reg       csb1_reg;
  reg [8:0] addr1_reg;

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // COLLISION CHECK
  // A port 0 write and a port 1 read of one address must never meet, so each access records its time and
  // the other port's latest access to the same address must lie outside the window.
  real write_time [0:511];
  real read_time [0:511];

  integer index;

  initial begin
    for (index = 0; index < 512; index = index + 1) begin
      write_time[index] = -1.0e9;
      read_time[index] = -1.0e9;
    end
  end

  always @(posedge clk1) begin
    if (!csb1) begin
      read_time[addr1] = $realtime;
      if ($realtime - write_time[addr1] < COLLISION_WINDOW)
        $error("%m: port 1 read of address %0d at %0.1f ns, %0.1f ns after a port 0 write", addr1, $realtime,
               $realtime - write_time[addr1]);
    end
  end

  // PORT 0 WRITE AND READ
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0]) memory[addr0_reg][7:0] <= din0_reg[7:0];
      if (wmask0_reg[1]) memory[addr0_reg][15:8] <= din0_reg[15:8];
      if (wmask0_reg[2]) memory[addr0_reg][23:16] <= din0_reg[23:16];
      if (wmask0_reg[3]) memory[addr0_reg][31:24] <= din0_reg[31:24];
      write_time[addr0_reg] = $realtime;
      if ($realtime - read_time[addr0_reg] < COLLISION_WINDOW)
        $error("%m: port 0 write of address %0d at %0.1f ns, %0.1f ns after a port 1 read", addr0_reg,
               $realtime, $realtime - read_time[addr0_reg]);
    end
    if (!csb0_reg && web0_reg)
      dout0 <= #(READ_DELAY) memory[addr0_reg];
  end

  // PORT 1 READ
  always @(negedge clk1) begin
    if (!csb1_reg)
      dout1 <= #(READ_DELAY) memory[addr1_reg];
  end

endmodule
