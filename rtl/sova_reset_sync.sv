// Reset synchronizer that asserts and releases a clock domain's reset on its own clock edges.
`default_nettype none

module sova_reset_sync (
  input  wire  clk,
  input  wire  async_rst_n,
  output logic port_rst_n,    // handshake registers at the ports
  output logic rst_n          // the rest of the domain, one edge later
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= async_rst_n;
    port_rst_n <= first_stage;
    rst_n <= port_rst_n;
  end

endmodule

`default_nettype wire
