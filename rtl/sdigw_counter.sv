// Saturating 32-bit event counter, cleared by a register write.
module sdigw_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [STEP_WIDTH-1:0] step,
  input  logic                  clear,
  output logic [31:0]           value
);

  logic [32:0] sum;

  assign sum = {1'b0, value} + {{(33 - STEP_WIDTH){1'b0}}, step};

  // A clear in the same cycle as an increment leaves the increment in the counter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= 32'd0;
    end else if (clear) begin
      value <= {{(32 - STEP_WIDTH){1'b0}}, step};
    end else if (sum[32]) begin
      value <= 32'hFFFF_FFFF;
    end else begin
      value <= sum[31:0];
    end
  end

endmodule
