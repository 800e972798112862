// Radix-4 add-compare-select over the eight joint-trellis states.
`default_nettype none

module sova_acs (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              scan_en,
  input  wire              e3_valid,
  input  wire              e3_sos,
  input  wire [7:0]        e3_restart,
  input  wire              e3_eos,
  input  wire              e3_cut,
  input  wire [2:0]        e3_scale,
  input  wire [31:0][9:0]  e3_bm,
  output logic             e4_valid,
  output logic             e4_sos,
  output logic             e4_eos,
  output logic             e4_cut,
  output logic [2:0]       e4_scale,
  output logic [7:0][12:0] e4_metric,
  output logic [7:0][12:0] e4_runner,
  output logic [7:0][1:0]  e4_surv,
  output logic [7:0][1:0]  e4_runup
);

  localparam logic [12:0] RESTART_METRIC = 13'd512;

  // Most significant bit of a 13-bit sum.
  function automatic logic sum_sign(input logic [12:0] left, input logic [12:0] right);
    return 1'((left + right) >> 12);
  endfunction

  logic [7:0][12:0]      start_metric;
  logic [7:0][3:0][12:0] candidate;
  logic [7:0][3:0][3:0]  beats;         // [state][q][other]: candidate q beats the other
  logic [7:0][3:0]       survivor;      // one-hot over q
  logic [7:0][3:0]       runner;        // one-hot over q
  logic [7:0][12:0]      next_metric;
  logic [7:0][12:0]      next_runner;
  logic [7:0][1:0]       next_surv;
  logic [7:0][1:0]       next_runup;

  // RESTART
  // State s restarts from its own copy of the start flag (sova_bmu).
  for (genvar s = 0; s < 8; s++) begin : g_start
    if (s == 0) begin : g_zero
      assign start_metric[s] = e3_restart[s] ? 13'd0 : e4_metric[s];
    end else begin : g_other
      assign start_metric[s] = e3_restart[s] ? RESTART_METRIC : e4_metric[s];
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_state
    localparam int HIGH = (n >> 1) & 1;

    // CANDIDATES
    for (genvar q = 0; q < 4; q++) begin : g_add
      localparam int PRED = 4 * HIGH + q;
      localparam int BRANCH = 16 * ((n >> 2) & 1) + 8 * HIGH + 4 * (q >> 1) + 2 * (n & 1) + (q & 1);
      assign candidate[n][q] = start_metric[PRED] + {3'b000, e3_bm[BRANCH]};
    end

    // PAIRWISE COMPARE
    // The sign of c(b) - c(a) is taken from one carry-save reduction of the four terms, so the loop holds a
    // single carry chain and the candidate adders run beside it. A tie leaves the sign clear and a wins.
    for (genvar a = 0; a < 4; a++) begin : g_row
      for (genvar b = 0; b < 4; b++) begin : g_column
        if (a == b) begin : g_self
          assign beats[n][a][b] = 1'b1;
        end else if (a < b) begin : g_pair
          localparam int PRED_A = 4 * HIGH + a;
          localparam int PRED_B = 4 * HIGH + b;
          localparam int BRANCH_A = 16 * ((n >> 2) & 1) + 8 * HIGH + 4 * (a >> 1) + 2 * (n & 1) + (a & 1);
          localparam int BRANCH_B = 16 * ((n >> 2) & 1) + 8 * HIGH + 4 * (b >> 1) + 2 * (n & 1) + (b & 1);
          logic [12:0] term_metric;
          logic [12:0] term_branch;
          logic [12:0] term_minus_metric;
          logic [12:0] term_minus_branch;
          logic [12:0] first_sum;
          logic [11:0] first_carry;
          logic [12:0] first_shifted;
          logic [12:0] second_sum;
          logic [11:0] second_carry;
          logic        later_wins;

          assign term_metric = start_metric[PRED_B];
          assign term_branch = {3'b000, e3_bm[BRANCH_B]};
          assign term_minus_metric = ~start_metric[PRED_A];
          assign term_minus_branch = {3'b111, ~e3_bm[BRANCH_A]};

          // Each inverted term needs a +1, placed in the free low bit of a carry vector.
          assign first_sum = term_metric ^ term_branch ^ term_minus_metric;
          assign first_carry = (term_metric[11:0] & term_branch[11:0])
                             | (term_metric[11:0] & term_minus_metric[11:0])
                             | (term_branch[11:0] & term_minus_metric[11:0]);
          assign first_shifted = {first_carry, 1'b1};
          assign second_sum = first_sum ^ first_shifted ^ term_minus_branch;
          assign second_carry = (first_sum[11:0] & first_shifted[11:0])
                              | (first_sum[11:0] & term_minus_branch[11:0])
                              | (first_shifted[11:0] & term_minus_branch[11:0]);
          assign later_wins = sum_sign(second_sum, {second_carry, 1'b1});

          assign beats[n][b][a] = later_wins;
          assign beats[n][a][b] = ~later_wins;
        end
      end
    end

    // SELECT
    for (genvar q = 0; q < 4; q++) begin : g_rank
      assign survivor[n][q] = &beats[n][q];
      assign runner[n][q] = ~survivor[n][q] & (&(beats[n][q] | survivor[n]));
    end

    assign next_metric[n] = ({13{survivor[n][0]}} & candidate[n][0])
                          | ({13{survivor[n][1]}} & candidate[n][1])
                          | ({13{survivor[n][2]}} & candidate[n][2])
                          | ({13{survivor[n][3]}} & candidate[n][3]);
    assign next_runner[n] = ({13{runner[n][0]}} & candidate[n][0])
                          | ({13{runner[n][1]}} & candidate[n][1])
                          | ({13{runner[n][2]}} & candidate[n][2])
                          | ({13{runner[n][3]}} & candidate[n][3]);

    assign next_surv[n] = {survivor[n][3] | survivor[n][2], survivor[n][3] | survivor[n][1]};
    assign next_runup[n] = {runner[n][3] | runner[n][2], runner[n][3] | runner[n][1]};
  end

  // STEP REGISTERS
  logic gclk_step;

  sova_clock_gate u_gate_step (
    .clk     (clk),
    .enable  (e3_valid),
    .scan_en (scan_en),
    .gclk    (gclk_step)
  );

  always_ff @(posedge gclk_step) begin
    e4_metric <= next_metric;
    e4_runner <= next_runner;
    e4_surv <= next_surv;
    e4_runup <= next_runup;
    e4_sos <= e3_sos;
    e4_eos <= e3_eos;
    e4_cut <= e3_cut;
    e4_scale <= e3_scale;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
    end else begin
      e4_valid <= e3_valid;
    end
  end

endmodule

`default_nettype wire
