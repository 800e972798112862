// Zone set loader: fills the spare set ahead of a sector start and switches sets at the start.
`default_nettype none

module sova_loader (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [5:0] smp_zone,
  input  logic [5:0] next_zone,         // smp_zone at the previous edge
  input  logic       take_switch,       // a smp_sos sample that switches sets is taken
  input  logic       e0_switch,
  input  logic       e0_wait,
  input  logic [5:0] e0_zone,
  input  logic       e0_advance,
  input  logic       copy_taps,         // the spare taps are copied at this edge
  input  logic       table_write,
  input  logic [5:0] table_write_zone,
  input  logic       reload_request,
  output logic       in_use_current,    // for next_zone
  output logic       spare_current,     // for next_zone
  output logic       set_ready,         // for smp_zone, after this edge
  output logic       load_hold,
  output logic       wait_copy,
  output logic       copy_levels,
  output logic       copy_weights,
  output logic       read_enable,
  output logic [7:0] read_address,
  output logic       beat_write,
  output logic [1:0] beat,
  output logic       busy,
  output logic       reload_pending,
  output logic       zone_loaded,
  output logic [5:0] loaded_zone
);

  logic [2:0] step_q;          // beat being written plus one, zero when idle
  logic       spare_full_q;
  logic       spare_fresh_q;   // no table write to its zone and no RELOAD since its load began
  logic [5:0] spare_zone;
  logic       in_use_valid_q;  // the set in use has not been written since it was loaded
  logic       wait_done_q;
  logic       start;

  // MARKS
  logic mark_spare;
  logic mark_in_use;
  logic mark_next;

  assign mark_spare = reload_request | (table_write & (table_write_zone == spare_zone));
  assign mark_in_use = reload_request | (table_write & (table_write_zone == loaded_zone));
  assign mark_next = reload_request | (table_write & (table_write_zone == next_zone));

  // SECTOR START DECISION
  // A start keeps the set in use when it is current for the zone, and otherwise switches to the spare. A second start
  // that switches while the copies of the first still run finds the spare holding the same load, so it copies the
  // same words.
  assign in_use_current = in_use_valid_q & (loaded_zone == next_zone);
  assign spare_current = spare_full_q & spare_fresh_q & (spare_zone == next_zone);

  // TARGET
  // A switching sample that waits in E0 for its set (only after a cut) names the zone to load, and otherwise
  // smp_zone does.
  logic       sample_target;
  logic [5:0] target_zone;
  logic       target_spare;
  logic       target_in_use;
  logic       need;

  assign sample_target = load_hold;
  assign target_zone = sample_target ? e0_zone : next_zone;
  assign target_spare = spare_full_q & spare_fresh_q & (spare_zone == target_zone);
  assign target_in_use = in_use_valid_q & (loaded_zone == target_zone);
  assign need = ~target_spare & (sample_target | ~target_in_use);

  // A switching start copies the spare one part per edge from its taps on, so a load that it lets begin writes its
  // first beat no earlier than the weights copy, which still reads the old word.
  assign start = rst_n & (step_q == 3'd0) & need;

  // BEATS
  // Beat b is read at edge b after the start and written into the spare set one edge later.
  assign read_enable = start | (step_q != 3'd0 && step_q != 3'd4);
  assign read_address = {(step_q == 3'd0) ? target_zone : spare_zone, step_q[1:0]};
  assign beat_write = step_q != 3'd0;
  assign beat = step_q[1:0] - 2'd1;
  assign busy = beat_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= 3'd0;
    end else if (start) begin
      step_q <= 3'd1;
    end else if (step_q != 3'd0) begin
      step_q <= (step_q == 3'd4) ? 3'd0 : step_q + 3'd1;
    end
  end

  // SPARE SET
  logic spare_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_full_q <= 1'b0;
      spare_fresh_q <= 1'b0;
    end else begin
      if (start) begin
        spare_full_q <= 1'b0;
      end else if (step_q == 3'd4) begin
        spare_full_q <= 1'b1;
      end
      if (start) begin
        spare_fresh_q <= 1'b1;
      end else if (mark_spare) begin
        spare_fresh_q <= 1'b0;
      end
    end
  end

  sova_clock_gate u_gate_spare (
    .clk     (clk),
    .enable  (start | ~rst_n),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (!rst_n) begin
      spare_zone <= 6'd0;
    end else begin
      spare_zone <= target_zone;
    end
  end

  // COPIES
  // The taps are copied as the switching sample enters E0 (in sova_input), or while it waits, the levels one edge
  // later and the weights one edge after that. The sample ahead of it uses the old levels at its E2 and the old
  // weights at its E3, which are no later than these edges. A sample that waits copies its taps while still held,
  // one edge before the next sample can enter E0.
  assign load_hold = e0_switch & e0_wait & ~wait_done_q;
  assign wait_copy = load_hold & target_spare;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_done_q <= 1'b0;
      copy_levels <= 1'b0;
      copy_weights <= 1'b0;
    end else begin
      wait_done_q <= wait_copy | (wait_done_q & ~e0_advance);
      copy_levels <= copy_taps;
      copy_weights <= copy_levels;
    end
  end

  // SET IN USE
  logic in_use_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zone_loaded <= 1'b0;
      in_use_valid_q <= 1'b0;
    end else if (take_switch) begin
      zone_loaded <= 1'b1;
      in_use_valid_q <= ~mark_next;
    end else if (mark_in_use) begin
      in_use_valid_q <= 1'b0;
    end
  end

  assign reload_pending = zone_loaded & ~in_use_valid_q;

  sova_clock_gate u_gate_zone (
    .clk     (clk),
    .enable  (take_switch | ~rst_n),
    .scan_en (scan_en),
    .gclk    (in_use_clk)
  );

  always_ff @(posedge in_use_clk) begin
    if (!rst_n) begin
      loaded_zone <= 6'd0;
    end else begin
      loaded_zone <= next_zone;
    end
  end

  // READY FOR THE NEXT START
  // Between sectors smp_ready is set only if the set of the zone on smp_zone is current after this edge.
  logic [5:0] in_use_zone_next;
  logic       in_use_valid_next;
  logic       spare_ready_next;

  assign in_use_zone_next = take_switch ? next_zone : loaded_zone;
  assign in_use_valid_next = take_switch ? ~mark_next : (in_use_valid_q & ~mark_in_use);
  assign spare_ready_next = ~start & (spare_full_q | step_q == 3'd4) & spare_fresh_q & ~mark_spare;
  assign set_ready = (in_use_valid_next & (in_use_zone_next == smp_zone))
                   | (spare_ready_next & (spare_zone == smp_zone));

endmodule

`default_nettype wire
