// Reset synchronizer: asynchronous assertion, release on the clock.
module sdigw_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= '0;
    end else begin
      chain[0] <= 1'b1;
      for (int i = 1; i < STAGES; i++) begin
        chain[i] <= chain[i-1];
      end
    end
  end

  // Shifting zeros through the chain must never reset the domain
  assign rst_sync_n = scan_mode ? rst_n : chain[STAGES-1];

endmodule
