// Zone set loader with the reload decision and the four read beats.
`default_nettype none

module sova_loader (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       e0_valid,
  input  logic       e0_advance,
  input  logic       e0_sos,
  input  logic [5:0] e0_zone,
  input  logic       table_write,
  input  logic [5:0] table_write_zone,
  input  logic       reload_request,
  output logic       load_hold,
  output logic       read_enable,
  output logic [7:0] read_address,
  output logic       beat_write,
  output logic [1:0] beat,
  output logic       busy,
  output logic       reload_pending,
  output logic       zone_loaded,
  output logic [5:0] loaded_zone
);

  logic       seen_q;   // the E0 sample has had its decision
  logic [2:0] step_q;   // beat being written plus one, zero when idle
  logic       stale;
  logic       start;
  logic       zone_clk;

  // RELOAD DECISION
  // The decision is taken once, in the first cycle of an sos sample in E0. A table write that
  // lands after the beats marks the set for the next sector start and does not hold this sample.
  assign stale = ~zone_loaded | reload_pending | (e0_zone != loaded_zone);
  assign start = e0_valid & e0_sos & ~seen_q & stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_q <= 1'b0;
    end else begin
      seen_q <= e0_valid & ~e0_advance;
    end
  end

  // BEATS
  // Beat b is read at edge b+1 after the sample entered E0 and written into the zone registers
  // one edge later, and the sample leaves at the edge after the last write. The address takes its
  // zone from E0, which load_hold keeps still.
  assign load_hold = start | (step_q != 3'd0);
  assign read_enable = start | (step_q != 3'd0 && step_q != 3'd4);
  assign read_address = {e0_zone, step_q[1:0]};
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

  // LOADED ZONE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zone_loaded <= 1'b0;
      reload_pending <= 1'b0;
    end else if (start) begin
      zone_loaded <= 1'b1;
      reload_pending <= reload_request;
    end else if (zone_loaded & (reload_request | (table_write & (table_write_zone == loaded_zone)))) begin
      reload_pending <= 1'b1;
    end
  end

  sova_clock_gate u_gate_zone (
    .clk     (clk),
    .enable  (start | ~rst_n),
    .scan_en (scan_en),
    .gclk    (zone_clk)
  );

  always_ff @(posedge zone_clk) begin
    if (!rst_n) begin
      loaded_zone <= 6'd0;
    end else begin
      loaded_zone <= e0_zone;
    end
  end

endmodule

`default_nettype wire
