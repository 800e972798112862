// Drain buffer, LLR formation, output register and output FIFO.
`default_nettype none

module sova_output (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              scan_en,
  input  wire              port_rst_n,
  input  wire              e5_emit,
  input  wire              e5_first,
  input  wire              drain_copy,
  input  wire [4:0]        drain_length,
  input  wire [2:0]        best_state,
  input  wire [2:0][4:0]   best_tail_rel,
  input  wire [15:0]       best_main_bit,
  input  wire [15:0][4:0]  best_main_rel,
  input  wire [16:0]       best_adj_bit,
  input  wire [16:0][4:0]  best_adj_rel,
  output logic             llr_valid,
  input  wire              llr_ready,
  output logic [5:0]       llr_main,
  output logic [5:0]       llr_adj,
  output logic             llr_sos,
  output logic             llr_eos,
  output logic             pop
);

  localparam int DEPTH = 32;
  localparam logic [4:0] WINDOW = 5'd17;
  localparam logic [4:0] LAST_SLOT = 5'd16;

  function automatic logic [5:0] llr_of(input logic bit_value, input logic [4:0] reliability);
    return bit_value ? 6'd0 - {1'b0, reliability} : {1'b0, reliability};
  endfunction

  // DRAIN CONTROL
  // A sample that carries smp_sos and smp_eos while a sector is open copies twice on consecutive edges, the
  // cut sector first. Its own one-pair drain is then deferred and starts at the edge of the cut sector's last
  // pair. Every other copy arrives when no earlier drain still owes a pair.
  logic       drain_active;
  logic [4:0] drain_pointer;
  logic       drain_sos;
  logic       sector_emitted;
  logic       deferred_valid;
  logic [2:0] deferred_state;
  logic [2:0][4:0] deferred_tail_rel;
  logic       drain_last;
  logic       drain_busy;
  logic       drain_start;
  logic       drain_defer;
  logic       drain_resume;

  assign drain_last = drain_pointer == LAST_SLOT;
  assign drain_busy = drain_active & (~drain_last | deferred_valid);
  assign drain_start = drain_copy & ~drain_busy;
  assign drain_defer = drain_copy & drain_busy;
  assign drain_resume = drain_active & drain_last & deferred_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_sos <= 1'b0;
      sector_emitted <= 1'b0;
      deferred_valid <= 1'b0;
    end else begin
      if (drain_start | drain_resume) begin
        drain_active <= 1'b1;
      end else if (drain_last) begin
        drain_active <= 1'b0;
      end

      // The drain leads with k = 0 only when the sector has emitted none of its own pairs.
      if (drain_start) begin
        drain_sos <= ~(sector_emitted | e5_emit);
      end else if (drain_resume) begin
        drain_sos <= 1'b1;
      end else if (drain_active) begin
        drain_sos <= 1'b0;
      end

      if (drain_copy) begin
        sector_emitted <= 1'b0;
      end else if (e5_emit) begin
        sector_emitted <= 1'b1;
      end

      if (drain_defer) begin
        deferred_valid <= 1'b1;
      end else if (drain_resume) begin
        deferred_valid <= 1'b0;
      end
    end
  end

  logic gclk_pointer;

  sova_clock_gate u_gate_pointer (
    .clk     (clk),
    .enable  (drain_copy | drain_active | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk_pointer)
  );

  always_ff @(posedge gclk_pointer) begin
    if (!rst_n) begin
      drain_pointer <= '0;
    end else if (drain_start) begin
      drain_pointer <= WINDOW - drain_length;
    end else if (drain_resume) begin
      drain_pointer <= LAST_SLOT;
    end else begin
      drain_pointer <= drain_pointer + 5'd1;
    end
  end

  logic gclk_deferred;

  sova_clock_gate u_gate_deferred (
    .clk     (clk),
    .enable  (drain_defer),
    .scan_en (scan_en),
    .gclk    (gclk_deferred)
  );

  always_ff @(posedge gclk_deferred) begin
    deferred_state <= best_state;
    deferred_tail_rel <= best_tail_rel;
  end

  // DRAIN BUFFER
  logic [14:0]      drain_main_bit;
  logic [14:0][4:0] drain_main_rel;
  logic [15:0]      drain_adj_bit;
  logic [15:0][4:0] drain_adj_rel;
  logic [2:0]       drain_state;
  logic [2:0][4:0]  drain_tail_rel;
  logic             gclk_drain;
  logic             gclk_state;

  sova_clock_gate u_gate_drain (
    .clk     (clk),
    .enable  (drain_start),
    .scan_en (scan_en),
    .gclk    (gclk_drain)
  );

  always_ff @(posedge gclk_drain) begin
    drain_main_bit <= best_main_bit[14:0];
    drain_main_rel <= best_main_rel[14:0];
    drain_adj_bit <= best_adj_bit[15:0];
    drain_adj_rel <= best_adj_rel[15:0];
  end

  sova_clock_gate u_gate_state (
    .clk     (clk),
    .enable  (drain_start | drain_resume),
    .scan_en (scan_en),
    .gclk    (gclk_state)
  );

  always_ff @(posedge gclk_state) begin
    drain_state <= drain_resume ? deferred_state : best_state;
    drain_tail_rel <= drain_resume ? deferred_tail_rel : best_tail_rel;
  end

  // DRAIN ORDER
  // Slot t holds pair k = N - 17 + t of a sector of N steps. The best state's own bits close the sector.
  logic [16:0]      slot_main_bit;
  logic [16:0][4:0] slot_main_rel;
  logic [16:0]      slot_adj_bit;
  logic [16:0][4:0] slot_adj_rel;

  for (genvar t = 0; t < 15; t++) begin : g_slot_main
    assign slot_main_bit[t] = drain_main_bit[14-t];
    assign slot_main_rel[t] = drain_main_rel[14-t];
  end

  assign slot_main_bit[15] = drain_state[1];
  assign slot_main_rel[15] = drain_tail_rel[1];
  assign slot_main_bit[16] = drain_state[2];
  assign slot_main_rel[16] = drain_tail_rel[2];

  for (genvar t = 0; t < 16; t++) begin : g_slot_adj
    assign slot_adj_bit[t] = drain_adj_bit[15-t];
    assign slot_adj_rel[t] = drain_adj_rel[15-t];
  end

  assign slot_adj_bit[16] = drain_state[0];
  assign slot_adj_rel[16] = drain_tail_rel[0];

  // PAIR SOURCE
  // A sector's own pairs start only after the previous drain has ended, so at most one source is active.
  logic        pair_valid;
  logic        pair_main_bit;
  logic [4:0]  pair_main_rel;
  logic        pair_adj_bit;
  logic [4:0]  pair_adj_rel;
  logic        pair_sos;
  logic        pair_eos;
  logic [13:0] pair_word;

  assign pair_valid = drain_active | e5_emit;
  assign pair_main_bit = drain_active ? slot_main_bit[drain_pointer] : best_main_bit[15];
  assign pair_main_rel = drain_active ? slot_main_rel[drain_pointer] : best_main_rel[15];
  assign pair_adj_bit = drain_active ? slot_adj_bit[drain_pointer] : best_adj_bit[16];
  assign pair_adj_rel = drain_active ? slot_adj_rel[drain_pointer] : best_adj_rel[16];
  assign pair_sos = drain_active ? drain_sos : e5_first;
  assign pair_eos = drain_active & drain_last;
  assign pair_word = {pair_sos, pair_eos, llr_of(pair_main_bit, pair_main_rel), llr_of(pair_adj_bit, pair_adj_rel)};

  // HANDSHAKE
  logic        out_valid;
  logic [5:0]  out_main;
  logic [5:0]  out_adj;
  logic        out_sos;
  logic        out_eos;
  logic [5:0]  fifo_count;
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic        fifo_empty;
  logic        out_free;
  logic        out_load;
  logic        fifo_take;
  logic        fifo_push;

  assign pop = out_valid & llr_ready;
  assign fifo_empty = fifo_count == 6'd0;
  assign out_free = ~out_valid | pop;
  assign out_load = out_free & (pair_valid | ~fifo_empty);
  assign fifo_take = out_free & ~fifo_empty;
  assign fifo_push = pair_valid & ~(out_free & fifo_empty);

  // FIFO STORAGE
  // The slot at the write pointer is always free, so it is written on every new pair and the pointer moves
  // only on a push. This keeps llr_ready off the 32 gate enables.
  logic [DEPTH-1:0][13:0] fifo_word;
  logic [13:0]            head_word;
  logic [13:0]            next_word;

  for (genvar w = 0; w < DEPTH; w++) begin : g_entry
    logic        gclk_entry;
    logic [13:0] word;

    sova_clock_gate u_gate_entry (
      .clk     (clk),
      .enable  (pair_valid & (write_pointer == 5'(w))),
      .scan_en (scan_en),
      .gclk    (gclk_entry)
    );

    always_ff @(posedge gclk_entry) begin
      word <= pair_word;
    end

    assign fifo_word[w] = word;
  end

  assign head_word = fifo_word[read_pointer];
  assign next_word = fifo_empty ? pair_word : head_word;

  // FIFO POINTERS
  logic gclk_fifo;

  sova_clock_gate u_gate_fifo (
    .clk     (clk),
    .enable  (fifo_push | fifo_take | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk_fifo)
  );

  always_ff @(posedge gclk_fifo) begin
    if (!rst_n) begin
      fifo_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      fifo_count <= fifo_count + 6'(fifo_push) - 6'(fifo_take);
      write_pointer <= write_pointer + 5'(fifo_push);
      read_pointer <= read_pointer + 5'(fifo_take);
    end
  end

  // OUTPUT REGISTER
  logic gclk_out;

  sova_clock_gate u_gate_out (
    .clk     (clk),
    .enable  (out_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk_out)
  );

  always_ff @(posedge gclk_out) begin
    out_main <= next_word[11:6];
    out_adj <= next_word[5:0];
  end

  always_ff @(posedge gclk_out) begin
    if (!rst_n) begin
      out_sos <= 1'b0;
      out_eos <= 1'b0;
    end else begin
      out_sos <= next_word[13];
      out_eos <= next_word[12];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= pair_valid | ~fifo_empty;
    end
  end

  assign llr_valid = out_valid;
  assign llr_main = out_main;
  assign llr_adj = out_adj;
  assign llr_sos = out_sos;
  assign llr_eos = out_eos;

endmodule

`default_nettype wire
