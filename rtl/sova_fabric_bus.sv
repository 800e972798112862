// Two register stages of the fabric bus on its way across the block.
`default_nettype none

module sova_fabric_bus (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          fbus_in_valid,
  input  wire  [287:0] fbus_in_data,
  output logic         fbus_out_valid,
  output logic [287:0] fbus_out_data
);

  logic         first_valid;
  logic         second_valid;
  logic [287:0] first_data;
  logic         first_gclk;
  logic         second_gclk;

  // STAGE VALID BITS
  // The valid bits are not reset. The synchronized reset blocks the output until the beats taken in reset have
  // left, so a beat presented at the first edge after the reset still leaves.
  always_ff @(posedge clk) begin
    first_valid <= fbus_in_valid;
    second_valid <= first_valid;
  end

  assign fbus_out_valid = second_valid & rst_n;

  // STAGE DATA
  sova_clock_gate u_gate_first (
    .clk     (clk),
    .enable  (fbus_in_valid),
    .scan_en (scan_en),
    .gclk    (first_gclk)
  );

  always_ff @(posedge first_gclk) begin
    first_data <= fbus_in_data;
  end

  sova_clock_gate u_gate_second (
    .clk     (clk),
    .enable  (first_valid),
    .scan_en (scan_en),
    .gclk    (second_gclk)
  );

  always_ff @(posedge second_gclk) begin
    fbus_out_data <= first_data;
  end

endmodule

`default_nettype wire
