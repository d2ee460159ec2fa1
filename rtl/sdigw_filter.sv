// One stream filter: registered compare of a packet's addresses, port and payload type.
module sdigw_filter (
  input  logic        clk,
  input  logic        rst_n,

  // filter registers
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] control,              // 0 enable, 15 type check, 14:8 payload type
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] destination_address,
  input  logic [31:0] source_address,       // 0 matches any source
  input  logic [15:0] destination_port,

  // packet fields
  input  logic [31:0] packet_destination_address,
  input  logic [31:0] packet_source_address,
  input  logic [15:0] packet_destination_port,
  input  logic [6:0]  packet_payload_type,

  output logic        match
);

  logic destination_hit;
  logic source_hit;
  logic port_hit;
  logic type_hit;

  assign destination_hit = packet_destination_address == destination_address;
  assign source_hit = (source_address == 32'd0) | (packet_source_address == source_address);
  assign port_hit = packet_destination_port == destination_port;
  assign type_hit = ~control[15] | (packet_payload_type == control[14:8]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match <= 1'b0;
    end else begin
      match <= control[0] & destination_hit & source_hit & port_hit & type_hit;
    end
  end

endmodule
