// Two-flop synchronizer for signals from another clock domain.
`default_nettype none

module sova_sync #(
  parameter int W = 1
) (
  input  wire          clk,
  input  wire  [W-1:0] d,
  output logic [W-1:0] q
);

  logic [W-1:0] first_stage;

  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule

`default_nettype wire
