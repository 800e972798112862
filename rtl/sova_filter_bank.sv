// Two-tap noise-predictive filters of both readers, stages E0 and E1.
`default_nettype none

module sova_filter_bank #(
  parameter int P = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        e0_load,
  input  logic [1:0][5:0]             hist1,
  input  logic [1:0][5:0]             hist2,
  input  logic [1:0][P-1:0][1:0][7:0] taps,
  input  logic                        e0_advance,
  input  logic                        e0_sos,
  input  logic                        e0_eos,
  input  logic                        e0_cut,
  input  logic [2:0]                  e0_scale,
  input  logic [1:0][5:0]             e0_data,
  output logic                        e1_valid,
  output logic                        e1_sos,
  output logic                        e1_eos,
  output logic                        e1_cut,
  output logic [2:0]                  e1_scale,
  output logic [1:0][P-1:0][8:0]      e1_f
);

  // FLAGS
  logic flag_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= e0_advance;
    end
  end

  sova_clock_gate u_gate_flags (
    .clk     (clk),
    .enable  (e0_advance),
    .scan_en (scan_en),
    .gclk    (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    e1_sos <= e0_sos;
    e1_eos <= e0_eos;
    e1_cut <= e0_cut;
    e1_scale <= e0_scale;
  end

  // BOOTH DIGITS
  // Radix-4 digits of each history sample, shared by the P sets of its reader. Index k is 0 for
  // h1 and 1 for h2.
  logic [1:0][1:0][5:0] history;
  logic [1:0][1:0][2:0] single;
  logic [1:0][1:0][2:0] double;
  logic [1:0][1:0][2:0] negative;

  assign history[0] = hist1;
  assign history[1] = hist2;

  for (genvar r = 0; r < 2; r++) begin : g_history
    for (genvar k = 0; k < 2; k++) begin : g_tap
      logic [6:0] padded;

      assign padded = {history[k][r], 1'b0};

      for (genvar d = 0; d < 3; d++) begin : g_digit
        logic [2:0] window;

        assign window = padded[2 * d +: 3];
        assign single[r][k][d] = window[1] ^ window[0];
        assign double[r][k][d] = (window == 3'b011) | (window == 3'b100);
        assign negative[r][k][d] = window[2] & ~(window[1] & window[0]);
      end
    end
  end

  // FILTERS
  // The products need only the history, so they are registered as the sample enters E0 and the
  // E1 edge is left with one three-input sum and the saturation.
  for (genvar p = 0; p < P; p++) begin : g_set
    logic product_clk;
    logic filter_clk;

    sova_clock_gate u_gate_product (
      .clk     (clk),
      .enable  (e0_load),
      .scan_en (scan_en),
      .gclk    (product_clk)
    );

    sova_clock_gate u_gate_filter (
      .clk     (clk),
      .enable  (e0_advance),
      .scan_en (scan_en),
      .gclk    (filter_clk)
    );

    for (genvar r = 0; r < 2; r++) begin : g_reader
      logic [1:0][13:0] products;
      logic [14:0]      sum;
      logic [10:0]      shifted;
      logic             overflow;
      logic [8:0]       filtered;
      logic [8:0]       filter_q;

      // t1 * h1 and t2 * h2 from three Booth rows each, wrapping at 14 bits
      for (genvar k = 0; k < 2; k++) begin : g_tap
        logic [13:0]      extended;
        logic [2:0][13:0] chosen;
        logic [2:0][13:0] rows;
        logic [13:0]      product_q;

        assign extended = {{6{taps[r][p][k][7]}}, taps[r][p][k]};

        always_comb begin
          for (int d = 0; d < 3; d++) begin
            chosen[d] = (single[r][k][d] ? extended : 14'd0) | (double[r][k][d] ? extended << 1 : 14'd0);
            rows[d] = (negative[r][k][d] ? ~chosen[d] : chosen[d]) << (2 * d);
          end
        end

        always_ff @(posedge product_clk) begin
          product_q <= rows[0] + rows[1] + rows[2] + {9'd0, negative[r][k][2], 1'b0, negative[r][k][1], 1'b0, negative[r][k][0]};
        end

        assign products[k] = product_q;
      end

      // sum = 64 * y - t1 * h1 - t2 * h2, then an arithmetic shift by 4 and a clip to 9 bits
      assign sum = {{3{e0_data[r][5]}}, e0_data[r], 6'd0} - {products[0][13], products[0]} - {products[1][13], products[1]};
      assign shifted = 11'(sum >> 4);

      assign overflow = shifted[10:8] != {3{shifted[8]}};
      assign filtered = overflow ? (shifted[10] ? 9'h100 : 9'h0ff) : shifted[8:0];

      always_ff @(posedge filter_clk) begin
        filter_q <= filtered;
      end

      assign e1_f[r][p] = filter_q;
    end
  end

endmodule

`default_nettype wire
