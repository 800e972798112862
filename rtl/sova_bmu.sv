// Branch metrics of the 32 joint patterns, stages E2 and E3.
`default_nettype none

module sova_bmu #(
  parameter int P = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   e1_valid,
  input  logic                   e1_sos,
  input  logic                   e1_eos,
  input  logic                   e1_cut,
  input  logic [2:0]             e1_scale,
  input  logic [1:0][P-1:0][8:0] e1_f,
  input  logic [1:0][31:0][7:0]  level,
  input  logic [1:0][31:0][7:0]  weight,
  output logic                   e2_valid,
  output logic                   e3_valid,
  output logic                   e3_sos,
  output logic [7:0]             e3_restart,
  output logic                   e3_eos,
  output logic                   e3_cut,
  output logic [2:0]             e3_scale,
  output logic [31:0][9:0]       e3_bm
);

  localparam int SET_SHIFT = 5 - $clog2(P);

  // FLAGS
  logic       e2_clk;
  logic       e3_clk;
  logic       e2_sos;
  logic       e2_eos;
  logic       e2_cut;
  logic [2:0] e2_scale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
    end
  end

  sova_clock_gate u_gate_e2 (
    .clk     (clk),
    .enable  (e1_valid),
    .scan_en (scan_en),
    .gclk    (e2_clk)
  );

  sova_clock_gate u_gate_e3 (
    .clk     (clk),
    .enable  (e2_valid),
    .scan_en (scan_en),
    .gclk    (e3_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_sos <= e1_sos;
    e2_eos <= e1_eos;
    e2_cut <= e1_cut;
    e2_scale <= e1_scale;
  end

  always_ff @(posedge e3_clk) begin
    e3_sos <= e2_sos;
    e3_eos <= e2_eos;
    e3_cut <= e2_cut;
    e3_scale <= e2_scale;
  end

  // PATTERN LANES
  // Lane s holds the patterns whose levels and weights come from SRAM s.
  for (genvar s = 0; s < 8; s++) begin : g_lane
    logic square_clk;
    logic metric_clk;
    logic e2_restart;
    logic restart_q;

    sova_clock_gate u_gate_square (
      .clk     (clk),
      .enable  (e1_valid),
      .scan_en (scan_en),
      .gclk    (square_clk)
    );

    sova_clock_gate u_gate_metric (
      .clk     (clk),
      .enable  (e2_valid),
      .scan_en (scan_en),
      .gclk    (metric_clk)
    );

    // START OF SECTOR
    // Each lane keeps its own copy of the E3 start flag, which restarts ACS state s. One register for all
    // eight states drove 104 select bits through five buffer levels and missed setup at SS by 25 ps.
    // Each copy is loaded with its lane's metrics, so it equals e3_sos whenever the ACS reads it.
    always_ff @(posedge square_clk) begin
      e2_restart <= e1_sos;
    end

    always_ff @(posedge metric_clk) begin
      restart_q <= e2_restart;
    end

    assign e3_restart[s] = restart_q;

    for (genvar q = 0; q < 4; q++) begin : g_pattern
      localparam int J = 8 * q + s;

      logic [1:0][8:0] squares;
      logic [10:0]     total;
      logic [9:0]      metric_q;

      // RESIDUALS AND SQUARES
      // Any |e| of 91 or more clips to 511, so only 7 bits of |e| are squared. Both differences
      // are formed at once to keep the negation off the squarer's path.
      for (genvar r = 0; r < 2; r++) begin : g_reader
        logic [8:0]      filter_out;
        logic [9:0]      difference;
        logic [9:0]      reverse;
        logic [9:0]      magnitude;
        logic [2:0]      high;
        logic [3:0]      low;
        logic [5:0]      high_square;
        logic [3:0]      low_square;
        logic [2:0][9:0] mixed;
        logic [8:0]      square;
        logic [8:0]      clipped;
        logic [8:0]      square_q;

        assign filter_out = e1_f[r][J >> SET_SHIFT];
        assign difference = {filter_out[8], filter_out} - {{2{level[r][J][7]}}, level[r][J]};
        assign reverse = {{2{level[r][J][7]}}, level[r][J]} - {filter_out[8], filter_out};
        assign magnitude = difference[9] ? reverse : difference;

        // with |e| = 16 h + l, (e * e) >> 4 is exactly 16 h^2 + 2 h l + (l^2 >> 4)
        assign high = magnitude[6:4];
        assign low = magnitude[3:0];
        assign high_square = 6'({3'd0, high} * {3'd0, high});
        assign low_square = 4'(({4'd0, low} * {4'd0, low}) >> 4);

        always_comb begin
          for (int i = 0; i < 3; i++) begin
            mixed[i] = high[i] ? ({6'd0, low} << (i + 1)) : 10'd0;
          end
        end

        assign square = 9'({high_square, low_square} + mixed[0] + mixed[1] + mixed[2]);
        assign clipped = (magnitude >= 10'd91) ? 9'd511 : square;

        always_ff @(posedge square_clk) begin
          square_q <= clipped;
        end

        assign squares[r] = square_q;
      end

      // BRANCH METRIC
      assign total = {2'd0, squares[0]} + {2'd0, squares[1]} + {3'd0, weight[0][J]} + {3'd0, weight[1][J]};

      always_ff @(posedge metric_clk) begin
        metric_q <= total[10] ? 10'd1023 : total[9:0];
      end

      assign e3_bm[J] = metric_q;
    end
  end

endmodule

`default_nettype wire
