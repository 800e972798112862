// Detector registers and table access behind the APB crossing.
`default_nettype none

module sova_regs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         req_async,
  input  wire         op_write,
  input  wire  [14:2] op_addr,
  input  wire  [31:0] op_data,
  input  wire  [31:0] op_data_low,
  output logic        ack,
  output logic [31:0] rdata_hold,
  output logic        access_request,
  output logic        access_write,
  output logic [10:0] access_word,
  output logic [63:0] access_wdata,
  input  wire         access_grant,
  input  wire  [63:0] access_rdata,
  output logic        table_write,
  output logic [5:0]  table_write_zone,
  output logic        reload_request,
  input  wire         loader_busy,
  input  wire         reload_pending,
  input  wire         zone_loaded,
  input  wire  [5:0]  loaded_zone,
  input  wire         sector_open,
  input  wire         count_sector,
  input  wire         count_cut,
  input  wire         count_drop,
  output logic [2:0]  llr_scale
);

  localparam logic [2:0] CONTROL = 3'd1;
  localparam logic [2:0] STATUS = 3'd2;
  localparam logic [2:0] SECTORS = 3'd3;
  localparam logic [2:0] ERRORS = 3'd4;
  localparam logic [2:0] LLR_SCALE = 3'd5;

  logic        req;
  logic        busy;
  logic        read_wait;
  logic        start;
  logic [15:0] sector_count;
  logic [15:0] cut_count;
  logic [15:0] drop_count;

  // REQUEST SYNCHRONIZER
  sova_sync #(
    .W (1)
  ) u_req_sync (
    .clk (clk),
    .d   (req_async),
    .q   (req)
  );

  assign start = req & ~ack & ~busy;

  // HELD OPERATION
  // Captured once the synchronized request is seen, by which time the APB side has held it for several cycles.
  logic        write;
  logic        is_table;
  logic [11:0] word_half;
  logic [31:0] data;
  logic [31:0] data_low;
  logic        op_gclk;

  sova_clock_gate u_gate_op (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (op_gclk)
  );

  always_ff @(posedge op_gclk) begin
    write <= op_write;
    is_table <= op_addr[14];
    word_half <= op_addr[13:2];
    data <= op_data;
    data_low <= op_data_low;
  end

  // OPERATION
  logic [2:0] index;
  logic       operate;
  logic       register_done;
  logic       register_write;
  logic       table_done;
  logic       table_read_done;
  logic       finish;

  assign index = word_half[2:0];
  assign operate = busy & ~read_wait;
  assign register_done = operate & ~is_table;
  assign register_write = register_done & write;
  assign table_done = access_grant & write;
  assign table_read_done = read_wait;
  assign finish = register_done | table_done | table_read_done;

  assign access_request = operate & is_table;
  assign access_write = write;
  assign access_word = word_half[11:1];
  assign access_wdata = {data, data_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      read_wait <= 1'b0;
      ack <= 1'b0;
      table_write <= 1'b0;
    end else begin
      busy <= start | (busy & ~finish);
      read_wait <= access_grant & ~write;
      ack <= finish | (ack & req);
      table_write <= table_done;
    end
  end

  assign table_write_zone = access_word[10:5];

  // READ DATA
  logic [31:0] register_value;
  logic [31:0] table_value;
  logic        rdata_gclk;

  always_comb begin
    case (index)
      STATUS: register_value = {18'd0, loaded_zone, 4'd0, sector_open, zone_loaded, reload_pending, loader_busy};
      SECTORS: register_value = {16'd0, sector_count};
      ERRORS: register_value = {drop_count, cut_count};
      LLR_SCALE: register_value = {29'd0, llr_scale};
      default: register_value = 32'd0;
    endcase
  end

  assign table_value = word_half[0] ? access_rdata[63:32] : access_rdata[31:0];

  sova_clock_gate u_gate_rdata (
    .clk     (clk),
    .enable  ((register_done & ~write) | table_read_done),
    .scan_en (scan_en),
    .gclk    (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    rdata_hold <= is_table ? table_value : register_value;
  end

  // CONTROL
  logic clear;

  assign clear = register_write & (index == CONTROL) & data[0];
  assign reload_request = register_write & (index == CONTROL) & data[1];

  // LLR SCALING
  logic scale_enable;
  logic scale_gclk;

  assign scale_enable = (register_write & (index == LLR_SCALE)) | ~rst_n;

  sova_clock_gate u_gate_scale (
    .clk     (clk),
    .enable  (scale_enable),
    .scan_en (scan_en),
    .gclk    (scale_gclk)
  );

  always_ff @(posedge scale_gclk) begin
    llr_scale <= rst_n ? data[2:0] : 3'd2;
  end

  // COUNTERS
  // A clear in the cycle of an event wins, so the event is not counted.
  logic        sector_gclk;
  logic        cut_gclk;
  logic        drop_gclk;

  sova_clock_gate u_gate_sectors (
    .clk     (clk),
    .enable  (count_sector | clear | ~rst_n),
    .scan_en (scan_en),
    .gclk    (sector_gclk)
  );

  always_ff @(posedge sector_gclk) begin
    if (!rst_n || clear) begin
      sector_count <= 16'd0;
    end else begin
      sector_count <= sector_count + 16'd1;
    end
  end

  sova_clock_gate u_gate_cuts (
    .clk     (clk),
    .enable  ((count_cut & ~&cut_count) | clear | ~rst_n),
    .scan_en (scan_en),
    .gclk    (cut_gclk)
  );

  always_ff @(posedge cut_gclk) begin
    if (!rst_n || clear) begin
      cut_count <= 16'd0;
    end else begin
      cut_count <= cut_count + 16'd1;
    end
  end

  sova_clock_gate u_gate_drops (
    .clk     (clk),
    .enable  ((count_drop & ~&drop_count) | clear | ~rst_n),
    .scan_en (scan_en),
    .gclk    (drop_gclk)
  );

  always_ff @(posedge drop_gclk) begin
    if (!rst_n || clear) begin
      drop_count <= 16'd0;
    end else begin
      drop_count <= drop_count + 16'd1;
    end
  end

endmodule

`default_nettype wire
