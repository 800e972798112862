// Levels, weights and predictor taps of the loaded zone set.
`default_nettype none

module sova_zone_regs #(
  parameter int P = 8
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        beat_write,
  input  logic [1:0]                  beat,
  input  logic [7:0][63:0]            beat_data,
  output logic [1:0][31:0][7:0]       level,
  output logic [1:0][31:0][7:0]       weight,
  output logic [1:0][P-1:0][1:0][7:0] taps
);

  localparam int SET_STRIDE = 32 / P;

  // PATTERN WORDS
  // Beat b brings patterns 8b to 8b+7, pattern j from SRAM j[2:0]. Set p keeps the taps of
  // pattern p * 32 / P, and the tap fields of the other words are not stored.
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

    assign level[0][j] = word_q[7:0];
    assign level[1][j] = word_q[15:8];
    assign weight[0][j] = word_q[23:16];
    assign weight[1][j] = word_q[31:24];

    if (j % SET_STRIDE == 0) begin : g_taps
      logic [31:0] taps_q;

      always_ff @(posedge word_clk) begin
        taps_q <= beat_data[j % 8][63:32];
      end

      assign taps[0][j / SET_STRIDE][0] = taps_q[7:0];
      assign taps[0][j / SET_STRIDE][1] = taps_q[15:8];
      assign taps[1][j / SET_STRIDE][0] = taps_q[23:16];
      assign taps[1][j / SET_STRIDE][1] = taps_q[31:24];
    end
  end

endmodule

`default_nettype wire
