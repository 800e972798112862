// Sample port, sector framing and the stage E0 sample register.
`default_nettype none

module sova_input #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int P = 8
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            port_rst_n,
  input  logic            smp_valid,
  input  logic [5:0]      smp_data0,
  input  logic [5:0]      smp_data1,
  input  logic            smp_sos,
  input  logic            smp_eos,
  input  logic [5:0]      smp_zone,
  output logic            smp_ready,
  input  logic            pop,
  input  logic [2:0]      llr_scale,
  input  logic            in_use_current,
  input  logic            spare_current,
  input  logic            set_ready,
  input  logic            load_hold,
  input  logic            wait_copy,
  output logic [5:0]      next_zone,
  output logic            take_switch,
  output logic            e0_switch,
  output logic            e0_wait,
  output logic            copy_taps,
  output logic            e0_load,
  output logic [1:0][5:0] hist1,
  output logic [1:0][5:0] hist2,
  output logic            e0_sos,
  output logic            e0_eos,
  output logic            e0_cut,
  output logic [2:0]      e0_scale,
  output logic [5:0]      e0_zone,
  output logic [1:0][5:0] e0_data,
  output logic            e0_advance,
  output logic            sector_open,
  output logic            count_sector,
  output logic            count_cut,
  output logic            count_drop
);

  typedef struct packed {
    logic [1:0][5:0] data;
    logic            sos;
    logic            eos;
    logic            cut;
    logic [2:0]      scale;
    logic [5:0]      zone;
    logic            switch_set;  // a start that switches to the spare set
    logic            load_wait;   // and finds it not yet loaded
  } sample_t;

  // PORT AND FRAMING
  logic       ready_q;
  logic       take;
  logic       keep;
  logic       drop;
  logic       scale_load;
  logic       scale_clk;
  logic [2:0] sector_scale_q;
  sample_t    port_sample;

  assign smp_ready = ready_q;
  assign take = smp_valid & ready_q;
  assign keep = take & (smp_sos | sector_open);
  assign drop = take & ~smp_sos & ~sector_open;
  assign scale_load = take & smp_sos;

  assign port_sample.data = {smp_data1, smp_data0};
  assign port_sample.sos = smp_sos;
  assign port_sample.eos = smp_eos;
  assign port_sample.cut = smp_sos & sector_open;
  assign port_sample.scale = smp_sos ? llr_scale : sector_scale_q;
  assign port_sample.zone = next_zone;
  assign port_sample.switch_set = smp_sos & ~in_use_current;
  assign port_sample.load_wait = smp_sos & ~in_use_current & ~spare_current;
  assign take_switch = take & port_sample.switch_set;

  // NEXT ZONE
  // smp_zone names the zone of the next sector and is read at every edge. A sector takes the value of the edge
  // before its smp_sos sample, which the ready decision of that edge has already seen.
  always_ff @(posedge clk) begin
    next_zone <= smp_zone;
  end

  sova_clock_gate u_gate_scale (
    .clk     (clk),
    .enable  (scale_load),
    .scan_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    sector_scale_q <= llr_scale;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_open <= 1'b0;
      count_sector <= 1'b0;
      count_cut <= 1'b0;
      count_drop <= 1'b0;
    end else begin
      if (keep) begin
        sector_open <= ~smp_eos;
      end
      count_sector <= scale_load;
      count_cut <= take & port_sample.cut;
      count_drop <= drop;
    end
  end

  // SAMPLES IN FLIGHT
  // Both outcomes are formed ahead of the late keep, which only selects one.
  logic [5:0] flight_q;
  logic [5:0] flight_kept;
  logic [5:0] flight_idle;
  logic [5:0] flight_next;

  assign flight_kept = flight_q + 6'd1 - {5'd0, pop};
  assign flight_idle = flight_q - {5'd0, pop};
  assign flight_next = keep ? flight_kept : flight_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_q <= '0;
    end else begin
      flight_q <= flight_next;
    end
  end

  // E0
  // Every kept sample enters E0 at the edge that takes it. smp_ready is set only for an edge at which E0 loads,
  // so it is cleared for every edge at which E0 will still hold its sample for drain spacing or for a zone set.
  // E0 and the filter products behind e0_load load at every edge where E0 is free, whether or not a sample
  // comes in, to keep the late smp_valid away from their clock gates.
  logic    e0_valid;
  logic    hold;
  logic    drain_hold;
  logic    stay_hold;
  logic    enter_hold;
  logic    hold_next;
  logic    open_next;
  logic    e0_clk;
  sample_t e0_q;

  assign hold = load_hold | drain_hold;
  assign e0_advance = e0_valid & ~hold;
  assign e0_load = ~(e0_valid & hold);
  assign open_next = keep ? ~smp_eos : sector_open;
  assign hold_next = e0_load ? (keep & enter_hold) : stay_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      e0_valid <= ~e0_load | keep;
      ready_q <= ~hold_next & ~flight_next[5] & port_rst_n & (open_next | set_ready);
    end
  end

  sova_clock_gate u_gate_e0 (
    .clk     (clk),
    .enable  (e0_load),
    .scan_en (scan_en),
    .gclk    (e0_clk)
  );

  always_ff @(posedge e0_clk) begin
    e0_q <= port_sample;
  end

  assign e0_data = e0_q.data;
  assign e0_sos = e0_q.sos;
  assign e0_eos = e0_q.eos;
  assign e0_cut = e0_q.cut;
  assign e0_scale = e0_q.scale;
  assign e0_zone = e0_q.zone;
  assign e0_switch = e0_valid & e0_q.switch_set;
  assign e0_wait = e0_q.load_wait;

  // A start that switches sets copies the spare taps as it enters E0, so that the products of its second sample
  // use them. Its own products, formed at the same edge, still use the taps of the set before.
  logic entry_switch;

  assign entry_switch = keep & port_sample.switch_set & ~port_sample.load_wait;
  assign copy_taps = (e0_load & entry_switch) | wait_copy;

  // DRAIN SPACING
  // A sector's tail is copied 5 edges after its eos sample leaves E0 (4 after a cutting sos) and
  // then drains one pair per edge. drain_wait_q counts the edges until the latest drain has
  // emitted its last pair, and a sector end leaves E0 only when its copy comes no earlier.
  logic [4:0] drain_wait_q;
  logic [4:0] sector_length_q;  // samples of the sector that left E0, up to 17
  logic [4:0] e0_length;
  logic [4:0] cut_wait;
  logic [4:0] eos_wait;
  logic [4:0] next_wait;

  assign drain_hold = e0_cut ? (drain_wait_q > 5'd4) : (e0_eos & (drain_wait_q > 5'd5));
  assign e0_length = e0_sos ? 5'd1 : (sector_length_q == 5'd17 ? 5'd17 : sector_length_q + 5'd1);
  assign cut_wait = sector_length_q + 5'd3;
  assign eos_wait = e0_length + 5'd4;

  // A cutting sample with sos and eos ends two sectors. Its own one-pair drain follows the cut
  // sector's tail, one edge after that tail's last pair.
  assign next_wait = e0_cut ? (e0_eos ? cut_wait + 5'd1 : cut_wait) : eos_wait;

  logic [4:0] wait_next;

  assign wait_next = (e0_advance & (e0_eos | e0_cut)) ? next_wait
                   : ((drain_wait_q != '0) ? drain_wait_q - 5'd1 : 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_wait_q <= '0;
    end else begin
      drain_wait_q <= wait_next;
    end
  end

  // HOLD AFTER THIS EDGE
  // A sample that stays in E0 is held again while its drain spacing or its zone set is not yet met: drain_hold
  // with the count one lower, and load_hold unless the spare taps are copied at this edge. A sample that enters
  // is held for drain spacing by the count after this edge, and for its set when it waits for a load, which
  // takes at least one edge since its set is current in neither set at the take.
  assign stay_hold = (e0_cut ? (drain_wait_q > 5'd5) : (e0_eos & (drain_wait_q > 5'd6))) | (load_hold & ~wait_copy);
  assign enter_hold = port_sample.load_wait
                    | (port_sample.cut ? (wait_next > 5'd4) : (smp_eos & (wait_next > 5'd5)));

  // FILTER HISTORY
  // The two samples that left E0 last are kept, and the history of a sample entering E0 is taken
  // from E0 itself when its predecessor is still there.
  logic            departure_clk;
  logic [1:0][5:0] last_q;
  logic [1:0][5:0] before_last_q;
  logic            last_known_q;    // last_q is history, no eos since
  logic            both_known_q;    // before_last_q too

  sova_clock_gate u_gate_departure (
    .clk     (clk),
    .enable  (e0_advance),
    .scan_en (scan_en),
    .gclk    (departure_clk)
  );

  always_ff @(posedge departure_clk) begin
    last_q <= e0_data;
    before_last_q <= last_q;
    sector_length_q <= e0_length;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_known_q <= 1'b0;
      both_known_q <= 1'b0;
    end else if (e0_advance) begin
      last_known_q <= ~e0_eos;
      both_known_q <= ~e0_eos & last_known_q;
    end
  end

  always_comb begin
    if (e0_valid) begin
      hist1 = e0_eos ? '0 : e0_data;
      hist2 = (e0_eos | ~last_known_q) ? '0 : last_q;
    end else begin
      hist1 = last_known_q ? last_q : '0;
      hist2 = both_known_q ? before_last_q : '0;
    end
  end

endmodule

`default_nettype wire
