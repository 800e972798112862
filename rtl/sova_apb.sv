// APB4 slave on pclk with the request side of the detector crossing.
`default_nettype none

module sova_apb #(
  parameter int PREDICTOR_SETS = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         port_rst_n,
  input  wire         scan_en,
  input  wire         det_rst_n,
  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire  [14:2] paddr,
  input  wire  [31:0] pwdata,
  input  wire  [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        req,
  output logic        op_write,
  output logic [14:2] op_addr,
  output logic [31:0] op_data,
  output logic [31:0] staging,
  input  wire         ack_async,
  input  wire  [31:0] rdata_async
);

  localparam logic [31:0] ID_VALUE = {16'h5356, 8'h01, 8'(PREDICTOR_SETS)};

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        ack;
  logic        det_rst_seen_n;
  logic        det_in_reset;
  logic        read_id;
  logic        read_det;
  logic [31:0] rdata;

  // CROSSING SYNCHRONIZERS
  sova_sync #(
    .W (1)
  ) u_ack_sync (
    .clk (clk),
    .d   (ack_async),
    .q   (ack)
  );

  sova_reset_sync u_det_reset_sync (
    .clk         (clk),
    .async_rst_n (det_rst_n),
    .port_rst_n  (det_rst_seen_n),
    .rst_n       ()
  );

  assign det_in_reset = ~det_rst_seen_n;

  // ADDRESS DECODE
  logic [2:0] index;
  logic       is_table;
  logic       is_register;
  logic       is_id;
  logic       is_read_only;
  logic       is_low_write;
  logic       to_detector;
  logic       error;
  logic       start;
  logic       crossing;
  logic       answer;

  assign index = paddr[4:2];
  assign is_table = paddr[14];
  assign is_register = ~paddr[14] & (paddr[13:5] == 9'd0) & (index <= 3'd5);
  assign is_id = is_register & (index == 3'd0);
  assign is_read_only = is_register & (index != 3'd1) & (index != 3'd5);
  assign is_low_write = is_table & pwrite & ~paddr[2];
  assign to_detector = (is_table | is_register) & ~is_id & ~is_low_write;

  assign error = ~(is_table | is_register)
               | (pwrite & (pstrb != 4'hF))
               | (pwrite & is_read_only)
               | (to_detector & det_in_reset);

  // An access starts on psel alone, so one whose setup phase fell in the reset of this domain still completes.
  assign start = (state == IDLE) & psel;
  assign crossing = start & to_detector & ~error;
  assign answer = start & ~crossing;

  // CONTROL
  logic abort;
  logic done;

  assign abort = ((state == START) | (state == WAIT)) & det_in_reset;
  assign done = (state == WAIT) & ack & ~det_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      read_id <= 1'b0;
      read_det <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (crossing) begin
            state <= START;
          end else if (answer) begin
            state <= RESPOND;
            pready <= 1'b1;
            pslverr <= error;
            read_id <= is_id & ~pwrite & ~error;
          end
        end
        START: begin
          if (abort) begin
            state <= RESPOND;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (!ack) begin
            state <= WAIT;
            req <= 1'b1;
          end
        end
        WAIT: begin
          if (abort) begin
            state <= RESPOND;
            req <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (done) begin
            state <= RESPOND;
            req <= 1'b0;
            pready <= 1'b1;
            read_det <= ~op_write;
          end
        end
        RESPOND: begin
          if (psel && penable) begin
            state <= IDLE;
            pready <= 1'b0;
            pslverr <= 1'b0;
            read_id <= 1'b0;
            read_det <= 1'b0;
          end
        end
      endcase
    end

    if (!port_rst_n) begin
      pready <= 1'b0;
    end
  end

  // STAGING REGISTER
  logic staging_enable;
  logic staging_gclk;

  assign staging_enable = (answer & is_low_write & ~error) | ~rst_n;

  sova_clock_gate u_gate_staging (
    .clk     (clk),
    .enable  (staging_enable),
    .scan_en (scan_en),
    .gclk    (staging_gclk)
  );

  always_ff @(posedge staging_gclk) begin
    staging <= rst_n ? pwdata : 32'd0;
  end

  // HELD REQUEST
  // The operation and the staging register stay stable from before req rises until the next access starts.
  logic op_gclk;

  sova_clock_gate u_gate_op (
    .clk     (clk),
    .enable  (crossing),
    .scan_en (scan_en),
    .gclk    (op_gclk)
  );

  always_ff @(posedge op_gclk) begin
    op_write <= pwrite;
    op_addr <= paddr[14:2];
    op_data <= pwdata;
  end

  // READ DATA
  logic rdata_gclk;

  sova_clock_gate u_gate_rdata (
    .clk     (clk),
    .enable  (done & ~op_write),
    .scan_en (scan_en),
    .gclk    (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    rdata <= rdata_async;
  end

  always_comb begin
    if (read_id) begin
      prdata = ID_VALUE;
    end else if (read_det) begin
      prdata = rdata;
    end else begin
      prdata = 32'd0;
    end
  end

endmodule

`default_nettype wire
