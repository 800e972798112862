// Joint two-track SOVA detector of a TDMR read channel.
`default_nettype none

module tdmr_sova #(
  parameter int PREDICTOR_SETS = 4,
  localparam int SCAN_CHAINS = 22
) (
  input  wire                    det_clk,
  input  wire                    det_rst_n,
  input  wire                    smp_valid,
  output logic                   smp_ready,
  input  wire  [5:0]             smp_data0,
  input  wire  [5:0]             smp_data1,
  input  wire                    smp_sos,
  input  wire                    smp_eos,
  input  wire  [5:0]             smp_zone,
  output logic                   llr_valid,
  input  wire                    llr_ready,
  output logic [5:0]             llr_main,
  output logic [5:0]             llr_adj,
  output logic                   llr_sos,
  output logic                   llr_eos,
  input  wire                    pclk,
  input  wire                    presetn,
  input  wire                    apb_psel,
  input  wire                    apb_penable,
  input  wire                    apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire  [14:0]            apb_paddr,     // bits 1:0 unused
  input  wire  [31:0]            apb_pwdata,
  input  wire  [3:0]             apb_pstrb,
  input  wire  [2:0]             apb_pprot,     // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  input  wire                    fab_clk,
  input  wire                    fab_rst_n,
  input  wire                    fbus_in_valid,
  input  wire  [287:0]           fbus_in_data,
  output logic                   fbus_out_valid,
  output logic [287:0]           fbus_out_data,
  input  wire                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire  [SCAN_CHAINS-1:0] scan_in,       // stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int P = PREDICTOR_SETS;

  // RESET SYNCHRONIZERS
  // Each reset asserts and releases on its own clock. The handshake registers at the ports clear one edge
  // before the logic behind them, so no transfer is taken at the edge that resets that logic.
  logic det_port_rst_n;
  logic det_rst_sync_n;
  logic fab_rst_sync_n;
  logic apb_port_rst_n;
  logic apb_rst_sync_n;

  sova_reset_sync u_det_reset_sync (
    .clk         (det_clk),
    .async_rst_n (det_rst_n),
    .port_rst_n  (det_port_rst_n),
    .rst_n       (det_rst_sync_n)
  );

  sova_reset_sync u_fab_reset_sync (
    .clk         (fab_clk),
    .async_rst_n (fab_rst_n),
    .port_rst_n  (fab_rst_sync_n),
    .rst_n       ()
  );

  sova_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .port_rst_n  (apb_port_rst_n),
    .rst_n       (apb_rst_sync_n)
  );

  // INPUT STAGE
  logic                      pop;
  logic [2:0]                llr_scale;
  logic                      in_use_current;
  logic                      spare_current;
  logic                      set_ready;
  logic                      load_hold;
  logic                      wait_copy;
  logic [5:0]                next_zone;
  logic                      take_switch;
  logic                      e0_switch;
  logic                      e0_wait;
  logic                      copy_taps;
  logic                      e0_load;
  logic [1:0][5:0]           hist1;
  logic [1:0][5:0]           hist2;
  logic                      e0_sos;
  logic                      e0_eos;
  logic                      e0_cut;
  logic [2:0]                e0_scale;
  logic [5:0]                e0_zone;
  logic [1:0][5:0]           e0_data;
  logic                      e0_advance;
  logic                      sector_open;
  logic                      count_sector;
  logic                      count_cut;
  logic                      count_drop;

  sova_input #(
    .P (P)
  ) u_input (
    .clk            (det_clk),
    .rst_n          (det_rst_sync_n),
    .scan_en        (scan_en),
    .port_rst_n     (det_port_rst_n),
    .smp_valid      (smp_valid),
    .smp_data0      (smp_data0),
    .smp_data1      (smp_data1),
    .smp_sos        (smp_sos),
    .smp_eos        (smp_eos),
    .smp_zone       (smp_zone),
    .smp_ready      (smp_ready),
    .pop            (pop),
    .llr_scale      (llr_scale),
    .in_use_current (in_use_current),
    .spare_current  (spare_current),
    .set_ready      (set_ready),
    .load_hold      (load_hold),
    .wait_copy      (wait_copy),
    .next_zone      (next_zone),
    .take_switch    (take_switch),
    .e0_switch      (e0_switch),
    .e0_wait        (e0_wait),
    .copy_taps      (copy_taps),
    .e0_load        (e0_load),
    .hist1          (hist1),
    .hist2          (hist2),
    .e0_sos         (e0_sos),
    .e0_eos         (e0_eos),
    .e0_cut         (e0_cut),
    .e0_scale       (e0_scale),
    .e0_zone        (e0_zone),
    .e0_data        (e0_data),
    .e0_advance     (e0_advance),
    .sector_open    (sector_open),
    .count_sector   (count_sector),
    .count_cut      (count_cut),
    .count_drop     (count_drop)
  );

  // FILTER BANK
  logic [1:0][P-1:0][1:0][7:0] taps;
  logic                        e1_valid;
  logic                        e1_sos;
  logic                        e1_eos;
  logic                        e1_cut;
  logic [2:0]                  e1_scale;
  logic [1:0][P-1:0][8:0]      e1_f;

  sova_filter_bank #(
    .P (P)
  ) u_filter_bank (
    .clk        (det_clk),
    .rst_n      (det_rst_sync_n),
    .scan_en    (scan_en),
    .e0_load    (e0_load),
    .hist1      (hist1),
    .hist2      (hist2),
    .taps       (taps),
    .e0_advance (e0_advance),
    .e0_sos     (e0_sos),
    .e0_eos     (e0_eos),
    .e0_cut     (e0_cut),
    .e0_scale   (e0_scale),
    .e0_data    (e0_data),
    .e1_valid   (e1_valid),
    .e1_sos     (e1_sos),
    .e1_eos     (e1_eos),
    .e1_cut     (e1_cut),
    .e1_scale   (e1_scale),
    .e1_f       (e1_f)
  );

  // BRANCH METRICS
  logic [1:0][31:0][7:0] level;
  logic [1:0][31:0][7:0] weight;
  logic                  e3_valid;
  logic                  e3_sos;
  logic [7:0]            e3_restart;
  logic                  e3_eos;
  logic                  e3_cut;
  logic [2:0]            e3_scale;
  logic [31:0][9:0]      e3_bm;

  sova_bmu #(
    .P (P)
  ) u_bmu (
    .clk      (det_clk),
    .rst_n    (det_rst_sync_n),
    .scan_en  (scan_en),
    .e1_valid (e1_valid),
    .e1_sos   (e1_sos),
    .e1_eos   (e1_eos),
    .e1_cut   (e1_cut),
    .e1_scale (e1_scale),
    .e1_f     (e1_f),
    .level    (level),
    .weight   (weight),
    .e2_valid (),
    .e3_valid (e3_valid),
    .e3_sos   (e3_sos),
    .e3_restart (e3_restart),
    .e3_eos   (e3_eos),
    .e3_cut   (e3_cut),
    .e3_scale (e3_scale),
    .e3_bm    (e3_bm)
  );

  // ADD-COMPARE-SELECT
  logic                  e4_valid;
  logic                  e4_sos;
  logic                  e4_eos;
  logic                  e4_cut;
  logic [2:0]            e4_scale;
  logic [7:0][12:0]      e4_metric;
  logic [7:0][12:0]      e4_runner;
  logic [7:0][1:0]       e4_surv;
  logic [7:0][1:0]       e4_runup;

  sova_acs u_acs (
    .clk       (det_clk),
    .rst_n     (det_rst_sync_n),
    .scan_en   (scan_en),
    .e3_valid  (e3_valid),
    .e3_sos    (e3_sos),
    .e3_restart (e3_restart),
    .e3_eos    (e3_eos),
    .e3_cut    (e3_cut),
    .e3_scale  (e3_scale),
    .e3_bm     (e3_bm),
    .e4_valid  (e4_valid),
    .e4_sos    (e4_sos),
    .e4_eos    (e4_eos),
    .e4_cut    (e4_cut),
    .e4_scale  (e4_scale),
    .e4_metric (e4_metric),
    .e4_runner (e4_runner),
    .e4_surv   (e4_surv),
    .e4_runup  (e4_runup)
  );

  // REGISTER EXCHANGE
  logic                  e5_emit;
  logic                  e5_first;
  logic                  drain_copy;
  logic [4:0]            drain_length;
  logic [2:0]            best_state;
  logic [2:0][4:0]       best_tail_rel;
  logic [15:0]           best_main_bit;
  logic [15:0][4:0]      best_main_rel;
  logic [16:0]           best_adj_bit;
  logic [16:0][4:0]      best_adj_rel;

  sova_rex u_rex (
    .clk           (det_clk),
    .rst_n         (det_rst_sync_n),
    .scan_en       (scan_en),
    .e4_valid      (e4_valid),
    .e4_sos        (e4_sos),
    .e4_eos        (e4_eos),
    .e4_cut        (e4_cut),
    .e4_scale      (e4_scale),
    .e4_metric     (e4_metric),
    .e4_runner     (e4_runner),
    .e4_surv       (e4_surv),
    .e4_runup      (e4_runup),
    .e5_step       (),
    .e5_eos        (),
    .e5_emit       (e5_emit),
    .e5_first      (e5_first),
    .drain_copy    (drain_copy),
    .drain_length  (drain_length),
    .best_state    (best_state),
    .best_tail_rel (best_tail_rel),
    .best_main_bit (best_main_bit),
    .best_main_rel (best_main_rel),
    .best_adj_bit  (best_adj_bit),
    .best_adj_rel  (best_adj_rel)
  );

  // OUTPUT STAGE
  sova_output u_output (
    .clk           (det_clk),
    .rst_n         (det_rst_sync_n),
    .scan_en       (scan_en),
    .port_rst_n    (det_port_rst_n),
    .e5_emit       (e5_emit),
    .e5_first      (e5_first),
    .drain_copy    (drain_copy),
    .drain_length  (drain_length),
    .best_state    (best_state),
    .best_tail_rel (best_tail_rel),
    .best_main_bit (best_main_bit),
    .best_main_rel (best_main_rel),
    .best_adj_bit  (best_adj_bit),
    .best_adj_rel  (best_adj_rel),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_main      (llr_main),
    .llr_adj       (llr_adj),
    .llr_sos       (llr_sos),
    .llr_eos       (llr_eos),
    .pop           (pop)
  );

  // ZONE LOADER AND REGISTERS
  logic                  table_write;
  logic [5:0]            table_write_zone;
  logic                  reload_request;
  logic                  read_enable;
  logic [7:0]            read_address;
  logic [7:0][63:0]      read_data;
  logic                  beat_write;
  logic [1:0]            beat;
  logic                  copy_levels;
  logic                  copy_weights;
  logic                  loader_busy;
  logic                  reload_pending;
  logic                  zone_loaded;
  logic [5:0]            loaded_zone;

  sova_loader u_loader (
    .clk              (det_clk),
    .rst_n            (det_rst_sync_n),
    .scan_en          (scan_en),
    .smp_zone         (smp_zone),
    .next_zone        (next_zone),
    .take_switch      (take_switch),
    .e0_switch        (e0_switch),
    .e0_wait          (e0_wait),
    .e0_zone          (e0_zone),
    .e0_advance       (e0_advance),
    .copy_taps        (copy_taps),
    .table_write      (table_write),
    .table_write_zone (table_write_zone),
    .reload_request   (reload_request),
    .in_use_current   (in_use_current),
    .spare_current    (spare_current),
    .set_ready        (set_ready),
    .load_hold        (load_hold),
    .wait_copy        (wait_copy),
    .copy_levels      (copy_levels),
    .copy_weights     (copy_weights),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .beat_write       (beat_write),
    .beat             (beat),
    .busy             (loader_busy),
    .reload_pending   (reload_pending),
    .zone_loaded      (zone_loaded),
    .loaded_zone      (loaded_zone)
  );

  sova_zone_regs #(
    .P (P)
  ) u_zone_regs (
    .clk          (det_clk),
    .scan_en      (scan_en),
    .beat_write   (beat_write),
    .beat         (beat),
    .beat_data    (read_data),
    .copy_taps    (copy_taps),
    .copy_levels  (copy_levels),
    .copy_weights (copy_weights),
    .level        (level),
    .weight       (weight),
    .taps         (taps)
  );

  // ZONE TABLE
  logic                  access_request;
  logic                  access_write;
  logic [10:0]           access_word;
  logic [63:0]           access_wdata;
  logic                  access_grant;
  logic [63:0]           access_rdata;

  sova_table u_table (
    .clk            (det_clk),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .access_request (access_request),
    .access_write   (access_write),
    .access_word    (access_word),
    .access_wdata   (access_wdata),
    .access_grant   (access_grant),
    .access_rdata   (access_rdata)
  );

  // DETECTOR REGISTERS
  logic                  req;
  logic                  op_write;
  logic [14:2]           op_addr;
  logic [31:0]           op_data;
  logic [31:0]           staging;
  logic                  ack;
  logic [31:0]           rdata_hold;

  sova_regs u_regs (
    .clk              (det_clk),
    .rst_n            (det_rst_sync_n),
    .scan_en          (scan_en),
    .req_async        (req),
    .op_write         (op_write),
    .op_addr          (op_addr),
    .op_data          (op_data),
    .op_data_low      (staging),
    .ack              (ack),
    .rdata_hold       (rdata_hold),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_word      (access_word),
    .access_wdata     (access_wdata),
    .access_grant     (access_grant),
    .access_rdata     (access_rdata),
    .table_write      (table_write),
    .table_write_zone (table_write_zone),
    .reload_request   (reload_request),
    .loader_busy      (loader_busy),
    .reload_pending   (reload_pending),
    .zone_loaded      (zone_loaded),
    .loaded_zone      (loaded_zone),
    .sector_open      (sector_open),
    .count_sector     (count_sector),
    .count_cut        (count_cut),
    .count_drop       (count_drop),
    .llr_scale        (llr_scale)
  );

  // APB SLAVE
  sova_apb #(
    .PREDICTOR_SETS (PREDICTOR_SETS)
  ) u_apb (
    .clk            (pclk),
    .rst_n          (apb_rst_sync_n),
    .port_rst_n     (apb_port_rst_n),
    .scan_en        (scan_en),
    .det_rst_n      (det_rst_n),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr[14:2]),
    .pwdata         (apb_pwdata),
    .pstrb          (apb_pstrb),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .req            (req),
    .op_write       (op_write),
    .op_addr        (op_addr),
    .op_data        (op_data),
    .staging        (staging),
    .ack_async      (ack),
    .rdata_async    (rdata_hold)
  );

  // FABRIC BUS
  sova_fabric_bus u_fabric_bus (
    .clk            (fab_clk),
    .rst_n          (fab_rst_sync_n),
    .scan_en        (scan_en),
    .fbus_in_valid  (fbus_in_valid),
    .fbus_in_data   (fbus_in_data),
    .fbus_out_valid (fbus_out_valid),
    .fbus_out_data  (fbus_out_data)
  );

  // SCAN
  assign scan_out = '0;

endmodule

`default_nettype wire
