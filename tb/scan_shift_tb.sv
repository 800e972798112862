// Scan shift of the tdmr_sova netlist: every chain shifts a stream from a file and scan_out is logged each cycle.
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 22;
  parameter int MAX_CYCLES = 4096;
  localparam real PERIOD = 10.0;    // shift clock, 100 MHz on all three domains

  logic det_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic pclk = 1'b0;

  // Resets held released and scan_en held high, as in shift mode
  logic det_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // STIMULUS AND LOG
  logic [CHAINS-1:0] stimulus [0:MAX_CYCLES-1];
  string  stimulus_file;
  string  log_file;
  integer cycles;
  integer log;

  // scan_out is logged just before each rising edge, so line k holds what k edges have shifted out.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("log=%s", log_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: +stimulus, +log and +cycles are required");
      $fatal(1);
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    log = $fopen(log_file, "w");

    #(2 * PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(0.4 * PERIOD);
      $fdisplay(log, "%b", scan_out);
      #(0.1 * PERIOD);
      det_clk = 1'b1;
      fab_clk = 1'b1;
      pclk = 1'b1;
      #(0.5 * PERIOD);
      det_clk = 1'b0;
      fab_clk = 1'b0;
      pclk = 1'b0;
    end
    $fdisplay(log, "end %0d", cycles);
    $fclose(log);
    $finish;
  end

endmodule
