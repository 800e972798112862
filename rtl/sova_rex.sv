// Register-exchange reliability rows, best state and sector step count.
`default_nettype none

module sova_rex (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              scan_en,
  input  wire              e4_valid,
  input  wire              e4_sos,
  input  wire              e4_eos,
  input  wire              e4_cut,
  input  wire [2:0]        e4_scale,
  input  wire [7:0][12:0]  e4_metric,
  input  wire [7:0][12:0]  e4_runner,
  input  wire [7:0][1:0]   e4_surv,
  input  wire [7:0][1:0]   e4_runup,
  output logic             e5_step,
  output logic             e5_eos,
  output logic             e5_emit,
  output logic             e5_first,
  output logic             drain_copy,
  output logic [4:0]       drain_length,
  output logic [2:0]       best_state,
  output logic [2:0][4:0]  best_tail_rel,
  output logic [15:0]      best_main_bit,
  output logic [15:0][4:0] best_main_rel,
  output logic [16:0]      best_adj_bit,
  output logic [16:0][4:0] best_adj_rel
);

  localparam int MAIN_DEPTH = 16;
  localparam int ADJ_DEPTH = 17;
  localparam logic [4:0] WINDOW = 5'd17;
  localparam logic [4:0] STEP_LIMIT = 5'd18;
  localparam logic [4:0] FULL_RELIABILITY = 5'd31;

  logic [MAIN_DEPTH-1:0]      main_bit [8];
  logic [MAIN_DEPTH-1:0][4:0] main_rel [8];
  logic [ADJ_DEPTH-1:0]       adj_bit [8];
  logic [ADJ_DEPTH-1:0][4:0]  adj_rel [8];
  logic [4:0]                 step_index;    // of the last step, saturates at 18

  logic [7:0][4:0]            delta;
  logic [7:0][7:0]            beats;         // [state][other]: metric of state beats the other
  logic [7:0]                 best;          // one-hot
  logic [2:0]                 next_best_state;
  logic [4:0]                 next_step_index;

  // STEP CLOCK
  logic gclk_rows;

  sova_clock_gate u_gate_rows (
    .clk     (clk),
    .enable  (e4_valid),
    .scan_en (scan_en),
    .gclk    (gclk_rows)
  );

  // METRIC DIFFERENCE
  for (genvar n = 0; n < 8; n++) begin : g_delta
    logic [12:0] margin;
    logic [12:0] scaled;

    assign margin = e4_runner[n] - e4_metric[n];
    assign scaled = margin >> e4_scale;
    assign delta[n] = (|scaled[12:5]) ? FULL_RELIABILITY : scaled[4:0];
  end

  // ROW UPDATE
  // The predecessors of state n are the four states {n[1], q}. Each entry is an AND-OR select over them by
  // the decoded survivor and runner-up index, which maps to two complex gates per bit.
  for (genvar n = 0; n < 8; n++) begin : g_row
    localparam int BASE = 4 * ((n >> 1) & 1);

    logic [1:0]                 surv;
    logic [1:0]                 runup;
    logic [3:0]                 survivor_select;
    logic [3:0]                 runner_select;
    logic [MAIN_DEPTH-1:0]      next_main_bit;
    logic [MAIN_DEPTH-1:0][4:0] next_main_rel;
    logic [ADJ_DEPTH-1:0]       next_adj_bit;
    logic [ADJ_DEPTH-1:0][4:0]  next_adj_rel;

    assign surv = e4_surv[n];
    assign runup = e4_runup[n];
    assign survivor_select = 4'b0001 << surv;
    assign runner_select = 4'b0001 << runup;

    assign next_main_bit[0] = surv[1];
    assign next_main_rel[0] = (surv[1] != runup[1]) ? delta[n] : FULL_RELIABILITY;
    assign next_adj_bit[0] = surv[0];
    assign next_adj_rel[0] = (surv[0] != runup[0]) ? delta[n] : FULL_RELIABILITY;

    for (genvar i = 1; i < MAIN_DEPTH; i++) begin : g_main
      logic [3:0]      bits;
      logic [3:0][4:0] rels;
      logic            survivor_bit;
      logic            runner_bit;
      logic [4:0]      survivor_rel;
      logic            lower;

      for (genvar q = 0; q < 4; q++) begin : g_pred
        assign bits[q] = main_bit[BASE + q][i-1];
        assign rels[q] = main_rel[BASE + q][i-1];
      end

      assign survivor_bit = |(survivor_select & bits);
      assign runner_bit = |(runner_select & bits);
      assign survivor_rel = ({5{survivor_select[0]}} & rels[0])
                          | ({5{survivor_select[1]}} & rels[1])
                          | ({5{survivor_select[2]}} & rels[2])
                          | ({5{survivor_select[3]}} & rels[3]);
      assign lower = survivor_bit != runner_bit && delta[n] < survivor_rel;
      assign next_main_bit[i] = survivor_bit;
      assign next_main_rel[i] = lower ? delta[n] : survivor_rel;
    end

    for (genvar i = 1; i < ADJ_DEPTH; i++) begin : g_adj
      logic [3:0]      bits;
      logic [3:0][4:0] rels;
      logic            survivor_bit;
      logic            runner_bit;
      logic [4:0]      survivor_rel;
      logic            lower;

      for (genvar q = 0; q < 4; q++) begin : g_pred
        assign bits[q] = adj_bit[BASE + q][i-1];
        assign rels[q] = adj_rel[BASE + q][i-1];
      end

      assign survivor_bit = |(survivor_select & bits);
      assign runner_bit = |(runner_select & bits);
      assign survivor_rel = ({5{survivor_select[0]}} & rels[0])
                          | ({5{survivor_select[1]}} & rels[1])
                          | ({5{survivor_select[2]}} & rels[2])
                          | ({5{survivor_select[3]}} & rels[3]);
      assign lower = survivor_bit != runner_bit && delta[n] < survivor_rel;
      assign next_adj_bit[i] = survivor_bit;
      assign next_adj_rel[i] = lower ? delta[n] : survivor_rel;
    end

    always_ff @(posedge gclk_rows) begin
      main_bit[n] <= next_main_bit;
      main_rel[n] <= next_main_rel;
      adj_bit[n] <= next_adj_bit;
      adj_rel[n] <= next_adj_rel;
    end
  end

  // BEST STATE
  // All 28 pairs are compared at once. The lower index wins a tie because only a negative difference
  // lets the higher index win.
  for (genvar a = 0; a < 8; a++) begin : g_best_row
    for (genvar b = 0; b < 8; b++) begin : g_best_column
      if (a == b) begin : g_self
        assign beats[a][b] = 1'b1;
      end else if (a < b) begin : g_pair
        logic later_wins;

        assign later_wins = 1'((e4_metric[b] - e4_metric[a]) >> 12);
        assign beats[b][a] = later_wins;
        assign beats[a][b] = ~later_wins;
      end
    end
  end

  for (genvar a = 0; a < 8; a++) begin : g_best
    assign best[a] = &beats[a];
  end

  always_comb begin
    next_best_state = '0;
    for (int a = 0; a < 8; a++) begin
      if (best[a]) begin
        next_best_state = next_best_state | 3'(a);
      end
    end
  end

  // TAIL RELIABILITY
  // The best state's own bits m[k], m[k-1] and a[k] have met no comparison yet. At a sector's last step each
  // takes the metric margin between the best state and the best state that differs in that bit, scaled and
  // clipped as delta is. All metrics lie within 2 * 1023 of each other, so the 13-bit difference is exact.
  logic [2:0][4:0] next_tail_rel;

  for (genvar i = 0; i < 3; i++) begin : g_tail
    logic [7:0]  leads_zero;    // one-hot best state with bit i clear
    logic [7:0]  leads_one;     // one-hot best state with bit i set
    logic [12:0] metric_zero;
    logic [12:0] metric_one;
    logic [12:0] one_over_zero;
    logic [12:0] zero_over_one;
    logic [12:0] margin;
    logic [12:0] scaled;

    for (genvar a = 0; a < 8; a++) begin : g_lead
      logic [7:0] same_bit;

      for (genvar b = 0; b < 8; b++) begin : g_member
        assign same_bit[b] = ((a >> i) & 1) == ((b >> i) & 1);
      end

      if (((a >> i) & 1) == 1) begin : g_one
        assign leads_one[a] = &(beats[a] | ~same_bit);
        assign leads_zero[a] = 1'b0;
      end else begin : g_zero
        assign leads_zero[a] = &(beats[a] | ~same_bit);
        assign leads_one[a] = 1'b0;
      end
    end

    always_comb begin
      metric_zero = '0;
      metric_one = '0;
      for (int a = 0; a < 8; a++) begin
        metric_zero = metric_zero | ({13{leads_zero[a]}} & e4_metric[a]);
        metric_one = metric_one | ({13{leads_one[a]}} & e4_metric[a]);
      end
    end

    assign one_over_zero = metric_one - metric_zero;
    assign zero_over_one = metric_zero - metric_one;
    assign margin = one_over_zero[12] ? zero_over_one : one_over_zero;
    assign scaled = margin >> e4_scale;
    assign next_tail_rel[i] = (|scaled[12:5]) ? FULL_RELIABILITY : scaled[4:0];
  end

  always_ff @(posedge gclk_rows) begin
    best_state <= next_best_state;
    best_tail_rel <= next_tail_rel;
  end

  // STEP COUNT
  always_comb begin
    if (e4_sos) begin
      next_step_index = '0;
    end else if (step_index == STEP_LIMIT) begin
      next_step_index = STEP_LIMIT;
    end else begin
      next_step_index = step_index + 5'd1;
    end
  end

  logic gclk_count;

  sova_clock_gate u_gate_count (
    .clk     (clk),
    .enable  (e4_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk_count)
  );

  always_ff @(posedge gclk_count) begin
    if (!rst_n) begin
      step_index <= '0;
    end else begin
      step_index <= next_step_index;
    end
  end

  // STEP FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e5_step <= 1'b0;
      e5_eos <= 1'b0;
      e5_emit <= 1'b0;
      e5_first <= 1'b0;
    end else begin
      e5_step <= e4_valid;
      e5_eos <= e4_valid & e4_eos;
      e5_emit <= e4_valid & (next_step_index >= WINDOW);
      e5_first <= e4_valid & (next_step_index == WINDOW);
    end
  end

  // DRAIN TRIGGER
  // A cut copies the rows at the edge where the cutting sample's step overwrites them. The best state and
  // the step index then still belong to the cut sector.
  assign drain_copy = (e5_step & e5_eos) | (e4_valid & e4_cut);
  assign drain_length = (step_index >= WINDOW - 5'd1) ? WINDOW : step_index + 5'd1;

  // BEST ROW
  logic [7:0] best_select;

  assign best_select = 8'b0000_0001 << best_state;

  always_comb begin
    best_main_bit = '0;
    best_main_rel = '0;
    best_adj_bit = '0;
    best_adj_rel = '0;
    for (int n = 0; n < 8; n++) begin
      best_main_bit = best_main_bit | ({MAIN_DEPTH{best_select[n]}} & main_bit[n]);
      best_main_rel = best_main_rel | ({5 * MAIN_DEPTH{best_select[n]}} & main_rel[n]);
      best_adj_bit = best_adj_bit | ({ADJ_DEPTH{best_select[n]}} & adj_bit[n]);
      best_adj_rel = best_adj_rel | ({5 * ADJ_DEPTH{best_select[n]}} & adj_rel[n]);
    end
  end

endmodule

`default_nettype wire
