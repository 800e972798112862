// Spare and in-use zone sets: levels, weights and predictor taps.
`default_nettype none

module sova_zone_regs #(
  parameter int P = 8
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        beat_write,
  input  logic [1:0]                  beat,
  input  logic [7:0][63:0]            beat_data,
  input  logic                        copy_taps,
  input  logic                        copy_levels,
  input  logic                        copy_weights,
  output logic [1:0][31:0][7:0]       level,
  output logic [1:0][31:0][7:0]       weight,
  output logic [1:0][P-1:0][1:0][7:0] taps
);

  localparam int SET_STRIDE = 32 / P;

  // SPARE SET
  // Beat b brings patterns 8b to 8b+7, pattern j from SRAM j[2:0]. Set p keeps the taps of
  // pattern p * 32 / P, and the tap fields of the other words are not stored.
  logic [31:0][31:0]  spare_word;
  logic [P-1:0][31:0] spare_taps;

  for (genvar j = 0; j < 32; j++) begin : g_pattern
    logic        word_clk;
    logic        word_load;
    logic [31:0] word_q;

    assign word_load = beat_write & (beat == 2'(j / 8));

    sova_clock_gate u_gate_word (
      .clk     (clk),
      .enable  (word_load),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= beat_data[j % 8][31:0];
    end

    assign spare_word[j] = word_q;

    if (j % SET_STRIDE == 0) begin : g_taps
      logic [31:0] taps_q;

      always_ff @(posedge word_clk) begin
        taps_q <= beat_data[j % 8][63:32];
      end

      assign spare_taps[j / SET_STRIDE] = taps_q;
    end
  end

  // SET IN USE
  // Lane s holds the patterns whose levels and weights come from SRAM s, as in the BMU.
  for (genvar s = 0; s < 8; s++) begin : g_lane
    logic level_clk;
    logic weight_clk;

    sova_clock_gate u_gate_level (
      .clk     (clk),
      .enable  (copy_levels),
      .scan_en (scan_en),
      .gclk    (level_clk)
    );

    sova_clock_gate u_gate_weight (
      .clk     (clk),
      .enable  (copy_weights),
      .scan_en (scan_en),
      .gclk    (weight_clk)
    );

    for (genvar q = 0; q < 4; q++) begin : g_pattern
      localparam int J = 8 * q + s;

      logic [15:0] level_q;
      logic [15:0] weight_q;

      always_ff @(posedge level_clk) begin
        level_q <= spare_word[J][15:0];
      end

      always_ff @(posedge weight_clk) begin
        weight_q <= spare_word[J][31:16];
      end

      assign level[0][J] = level_q[7:0];
      assign level[1][J] = level_q[15:8];
      assign weight[0][J] = weight_q[7:0];
      assign weight[1][J] = weight_q[15:8];
    end
  end

  logic taps_clk;

  sova_clock_gate u_gate_taps (
    .clk     (clk),
    .enable  (copy_taps),
    .scan_en (scan_en),
    .gclk    (taps_clk)
  );

  for (genvar p = 0; p < P; p++) begin : g_set
    logic [31:0] taps_q;

    always_ff @(posedge taps_clk) begin
      taps_q <= spare_taps[p];
    end

    assign taps[0][p][0] = taps_q[7:0];
    assign taps[0][p][1] = taps_q[15:8];
    assign taps[1][p][0] = taps_q[23:16];
    assign taps[1][p][1] = taps_q[31:24];
  end

endmodule

`default_nettype wire
