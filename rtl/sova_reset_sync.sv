// Two-flop synchronizer that gives a clock domain its reset.
`default_nettype none

module sova_reset_sync (
  input  wire  clk,
  input  wire  port_rst_n,
  output logic rst_n
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= port_rst_n;
    rst_n <= first_stage;
  end

endmodule

`default_nettype wire
