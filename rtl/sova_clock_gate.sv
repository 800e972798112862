// Integrated clock gate, opened by the enable or by scan shift.
`default_nettype none

module sova_clock_gate (
  input  wire  clk,
  input  wire  enable,
  input  wire  scan_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule

`default_nettype wire
