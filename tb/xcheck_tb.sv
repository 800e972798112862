// Four-state check that no control output of tdmr_sova is unknown once each domain's reset has acted.
`timescale 1ns/1ps

module xcheck_tb;

  logic det_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic pclk = 1'b0;
  logic det_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.588 det_clk = ~det_clk;
  always #0.938 fab_clk = ~fab_clk;
  always #5.0 pclk = ~pclk;

  logic        smp_ready;
  logic        llr_valid;
  logic [5:0]  llr_main;
  logic [5:0]  llr_adj;
  logic        llr_sos;
  logic        llr_eos;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        fbus_out_valid;
  logic [287:0] fbus_out_data;
  logic [21:0] scan_out;

  tdmr_sova dut (
    .det_clk        (det_clk),
    .det_rst_n      (det_rst_n),
    .smp_valid      (1'b0),
    .smp_ready      (smp_ready),
    .smp_data0      (6'd0),
    .smp_data1      (6'd0),
    .smp_sos        (1'b0),
    .smp_eos        (1'b0),
    .smp_zone       (6'd0),
    .llr_valid      (llr_valid),
    .llr_ready      (1'b1),
    .llr_main       (llr_main),
    .llr_adj        (llr_adj),
    .llr_sos        (llr_sos),
    .llr_eos        (llr_eos),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (15'd0),
    .apb_pwdata     (32'd0),
    .apb_pstrb      (4'd0),
    .apb_pprot      (3'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .fbus_in_valid  (1'b0),
    .fbus_in_data   (288'd0),
    .fbus_out_valid (fbus_out_valid),
    .fbus_out_data  (fbus_out_data),
    .scan_en        (1'b0),
    .scan_in        (22'd0),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  wire [8:0] control = {smp_ready, llr_valid, llr_sos, llr_eos, apb_pready, apb_pslverr, fbus_out_valid,
                        ^scan_out, 1'b0};
  integer failures = 0;
  integer checks = 0;

  task automatic look(input string when);
    checks = checks + 1;
    if ($isunknown(control)) begin
      failures = failures + 1;
      $display("FAIL %s: control outputs %b (smp_ready llr_valid llr_sos llr_eos apb_pready apb_pslverr fbus_out_valid scan_out)",
               when, control[8:1]);
    end
  endtask

  // SEQUENCE
  // Resets are held for five cycles of the slowest clock with every input known, as the interface requires.
  initial begin
    #50.0;
    look("in reset");
    det_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    presetn = 1'b1;
    repeat (200) begin
      @(negedge det_clk);
      look("after reset");
    end
    if (failures == 0) begin
      $display("xcheck: %0d checks, no unknown control output", checks);
      $display("1 passed, 0 failed");
    end else begin
      $display("xcheck: %0d of %0d checks saw an unknown control output", failures, checks);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
