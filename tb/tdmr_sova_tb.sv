`timescale 1ns/1ps

module tdmr_sova_tb;

  // LIMITS AND CONSTANTS
  localparam int CMD_DEPTH = 32768;
  localparam int PAIR_DEPTH = 32768;
  localparam int SECTOR_DEPTH = 4096;
  localparam int RING = 8192;
  localparam int IN_FLIGHT_LIMIT = 32;
  localparam int LATENCY = 24;
  localparam int WINDOW = 17;
  localparam int LONG_STALL = 72;
  localparam int ZONE_LEAD = 6;
  localparam int READY_EDGE = 8;
  localparam int LOAD_TIME = 5;
  localparam int START_IDLE = 5;
  localparam int HYPOTHESES = 96;
  localparam int NEVER = 1 << 30;

  localparam real FAB_PERIOD = 1.876;
  localparam real APB_PERIOD = 10.0;

  localparam logic [14:0] ADDR_ID = 15'h0000;
  localparam logic [14:0] ADDR_CONTROL = 15'h0004;
  localparam logic [14:0] ADDR_STATUS = 15'h0008;
  localparam logic [14:0] ADDR_SECTORS = 15'h000C;
  localparam logic [14:0] ADDR_ERRORS = 15'h0010;
  localparam logic [14:0] ADDR_LLR_SCALE = 15'h0014;
  localparam logic [14:0] ADDR_TABLE = 15'h4000;
  localparam logic [31:0] ID_VALUE = 32'h5356_0104;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_TABLE = 4'd1;
  localparam logic [3:0] OP_SCALE = 4'd2;
  localparam logic [3:0] OP_SAMPLE = 4'd3;
  localparam logic [3:0] OP_CONTROL = 4'd4;
  localparam logic [3:0] OP_IDLE = 4'd5;

  localparam int OPEN = 0;
  localparam int CLOSED_EOS = 1;
  localparam int CLOSED_CUT = 2;

  localparam int OWNER_DRIVER = 1;
  localparam int OWNER_BACKGROUND = 2;
  localparam int OWNER_TEST = 3;

  // RUN SETTINGS
  string test_name;
  string case_name;
  int seed;
  real det_period;
  real watchdog_ns;
  int src_gap_permille;
  int src_gap_max;
  int sink_stall_permille;
  int sink_stall_max;
  bit background_on;
  bit background_wanted;
  int zone_lead;

  // CLOCKS
  logic det_clk;
  logic fab_clk;
  logic pclk;

  initial begin
    det_period = 1.176;
    void'($value$plusargs("period_ns=%f", det_period));
    det_clk = 1'b0;
    #0.3;
    forever #(det_period / 2.0) det_clk = ~det_clk;
  end

  initial begin
    fab_clk = 1'b0;
    #0.5;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  initial begin
    pclk = 1'b0;
    #1.7;
    forever #(APB_PERIOD / 2.0) pclk = ~pclk;
  end

  // DESIGN
  logic det_rst_n;
  logic fab_rst_n;
  logic presetn;

  logic smp_valid;
  logic smp_ready;
  logic [5:0] smp_data0;
  logic [5:0] smp_data1;
  logic smp_sos;
  logic smp_eos;
  logic [5:0] smp_zone;

  logic llr_valid;
  logic llr_ready;
  logic [5:0] llr_main;
  logic [5:0] llr_adj;
  logic llr_sos;
  logic llr_eos;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [14:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic fbus_in_valid;
  logic [287:0] fbus_in_data;
  logic fbus_out_valid;
  logic [287:0] fbus_out_data;

  logic scan_en;

  tdmr_sova dut (
    .det_clk        (det_clk),
    .det_rst_n      (det_rst_n),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_data0      (smp_data0),
    .smp_data1      (smp_data1),
    .smp_sos        (smp_sos),
    .smp_eos        (smp_eos),
    .smp_zone       (smp_zone),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_main       (llr_main),
    .llr_adj        (llr_adj),
    .llr_sos        (llr_sos),
    .llr_eos        (llr_eos),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .fbus_in_valid  (fbus_in_valid),
    .fbus_in_data   (fbus_in_data),
    .fbus_out_valid (fbus_out_valid),
    .fbus_out_data  (fbus_out_data),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       ()
  );

  // ERRORS
  int error_count;
  string first_error;

  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    $display("%0.3f ns, det_clk edge %0d: %s", $realtime, det_cycle - 1, message);
    $display("BENCH FAIL %s", message);
    $error("%s", message);
  endfunction

  function automatic string pair_text(input logic [13:0] pair);
    return $sformatf("sos %0d eos %0d adj %0d main %0d", pair[13], pair[12], $signed(pair[11:6]), $signed(pair[5:0]));
  endfunction

  // CASE FILES
  logic [95:0] cmd_mem [0:CMD_DEPTH-1];
  logic [15:0] exp_mem [0:PAIR_DEPTH-1];
  logic [63:0] cnt_mem [0:0];
  int exp_count;

  // case layout, from the commands
  int case_first_sample;
  bit case_leading_tables_only;
  int case_sector_total;
  int cs_sos_cmd [0:SECTOR_DEPTH-1];
  int cs_eos_cmd [0:SECTOR_DEPTH-1];
  int cs_length [0:SECTOR_DEPTH-1];
  int cs_zone [0:SECTOR_DEPTH-1];
  int cs_close [0:SECTOR_DEPTH-1];
  int cs_first_ordinal [0:SECTOR_DEPTH-1];
  int cs_scale [0:SECTOR_DEPTH-1];
  bit cs_clean_start [0:SECTOR_DEPTH-1];
  int cs_table_cmd [0:SECTOR_DEPTH-1];
  int cs_lead [0:SECTOR_DEPTH-1];
  int cs_decoy [0:SECTOR_DEPTH-1];
  bit case_zone_used [0:63];
  int case_zone_written [0:63];

  // stream position of each command, in samples and idle cycles
  int cmd_pos [0:CMD_DEPTH-1];
  int cmd_sector [0:CMD_DEPTH-1];
  int sos_from [0:CMD_DEPTH];

  function automatic void scan_case();
    bit open;
    bit clean;
    int ordinal;
    int sector;
    int scale;
    int position;
    int last;
    logic [95:0] command;
    case_first_sample = -1;
    case_leading_tables_only = 1'b1;
    case_sector_total = 0;
    for (int zone = 0; zone < 64; zone++) begin
      case_zone_used[zone] = 1'b0;
      case_zone_written[zone] = -1;
    end
    clean = 1'b1;
    scale = 2;
    open = 1'b0;
    ordinal = 0;
    sector = -1;
    position = 0;
    last = 0;
    for (int index = 0; index < CMD_DEPTH; index++) begin
      command = cmd_mem[index];
      cmd_pos[index] = position;
      cmd_sector[index] = -1;
      last = index;
      if (command[95:92] == OP_END)
        break;
      if (command[95:92] == OP_SAMPLE)
        position++;
      if (command[95:92] == OP_IDLE)
        position += int'(command[15:0]);
      if (command[95:92] > OP_IDLE) begin
        fail($sformatf("case %s: command %0d has opcode %0d, or the file has no end command", case_name, index,
                       command[95:92]));
        break;
      end
      if (command[95:92] == OP_TABLE) begin
        case_zone_used[command[74:69]] = 1'b1;
        case_zone_written[command[74:69]] = index;
      end
      if (command[95:92] == OP_SCALE)
        scale = int'(command[2:0]);
      if (command[95:92] != OP_SAMPLE) begin
        if (case_first_sample < 0 && command[95:92] != OP_TABLE)
          case_leading_tables_only = 1'b0;
        continue;
      end
      if (case_first_sample < 0)
        case_first_sample = index;
      if (command[19]) begin
        if (open) begin
          cs_close[sector] = CLOSED_CUT;
          cs_eos_cmd[sector] = index;
        end
        sector = case_sector_total;
        case_sector_total++;
        cs_sos_cmd[sector] = index;
        cs_eos_cmd[sector] = -1;
        cs_length[sector] = 0;
        cs_zone[sector] = int'(command[17:12]);
        cs_close[sector] = OPEN;
        cs_first_ordinal[sector] = ordinal;
        cs_scale[sector] = scale;
        cs_clean_start[sector] = clean && !open;
        cs_table_cmd[sector] = case_zone_written[command[17:12]];
        cs_lead[sector] = zone_lead;
        cs_decoy[sector] = -1;
        cmd_sector[index] = sector;
        open = 1'b1;
      end
      if (open) begin
        cs_length[sector]++;
        ordinal++;
        clean = command[18];
        if (command[18]) begin
          cs_close[sector] = CLOSED_EOS;
          cs_eos_cmd[sector] = index;
          open = 1'b0;
        end
      end
    end

    // first sector start at or after each command
    sos_from[last + 1] = -1;
    for (int index = last; index >= 0; index--)
      sos_from[index] = cmd_sector[index] >= 0 ? index : sos_from[index + 1];
  endfunction

  task automatic load_case(input string name);
    case_name = name;
    for (int index = 0; index < CMD_DEPTH; index++)
      cmd_mem[index] = '1;
    for (int index = 0; index < PAIR_DEPTH; index++)
      exp_mem[index] = '1;
    cnt_mem[0] = '1;
    $readmemh({"tests/cases/", name, ".cmd"}, cmd_mem);
    $readmemh({"tests/cases/", name, ".exp"}, exp_mem);
    $readmemh({"tests/cases/", name, ".cnt"}, cnt_mem);
    exp_count = 0;
    while (exp_count < PAIR_DEPTH && exp_mem[exp_count] != 16'hFFFF)
      exp_count++;
    if (cnt_mem[0][63:48] != 16'h0)
      fail($sformatf("case %s has no counter line", name));
    if (cmd_mem[0] == '1)
      fail($sformatf("case %s has no commands", name));
    if (exp_count == 0)
      fail($sformatf("case %s has no expected pairs", name));
    scan_case();
    $display("case %s: %0d sectors, %0d expected pairs, counters %012h", name, case_sector_total, exp_count,
             cnt_mem[0][47:0]);
  endtask

  // DETECTOR SCOREBOARD
  int trace_first;
  int trace_last;
  int det_cycle;
  int det_reset_edges;
  bit det_checks;
  bit case_live;
  bit live_through_reset;
  bit smp_fired;

  // det_rst_n as sampled at the last four edges, newest in bit 0
  logic [3:0] det_reset_seen;
  int det_clears;
  int last_clear_edge;
  int window_pairs;
  int drops_seen;
  int source_gaps;
  int open_gaps;
  int sink_stalls;
  bit expect_valid_next;

  // samples and pairs of the running case
  int samples_kept;
  int pairs_taken;
  int smp_edge [0:PAIR_DEPTH-1];
  int smp_sector [0:PAIR_DEPTH-1];
  int sector_total;
  bit sector_open;
  int sec_zone [0:SECTOR_DEPTH-1];
  int sec_first [0:SECTOR_DEPTH-1];
  int sec_length [0:SECTOR_DEPTH-1];
  int sec_state [0:SECTOR_DEPTH-1];
  int sec_end_edge [0:SECTOR_DEPTH-1];
  int sec_sos_cmd [0:SECTOR_DEPTH-1];
  int sec_eos_cmd [0:SECTOR_DEPTH-1];
  int sec_first_pair_edge [0:SECTOR_DEPTH-1];
  int sec_last_pair_edge [0:SECTOR_DEPTH-1];
  int sec_pairs [0:SECTOR_DEPTH-1];

  // largest latency of a sector's pairs, and the edges that its eos sample was held in E0 for a drain
  int sec_latency [0:SECTOR_DEPTH-1];
  int sec_hold [0:SECTOR_DEPTH-1];
  bit sec_switch [0:SECTOR_DEPTH-1];
  int sec_pause [0:SECTOR_DEPTH-1];
  int sec_wait [0:SECTOR_DEPTH-1];
  int sample_cmd;
  int sos_offer_edge;
  logic [2:0] scale_shadow;

  // smp_zone at the previous edge, which the loader and a sector start read
  int zone_seen;

  // gaps and stalls
  int gap_total;
  int gap_ring [0:RING-1];
  int last_stall_edge;
  int last_valid_low_edge;
  int max_in_flight;

  // output hold
  bit prev_llr_valid;
  bit prev_llr_ready;
  logic [13:0] prev_pair;

  // latency
  int clean_pairs;
  int clean_latency_max;
  int latency_max;

  // expected smp_ready
  int ready_edges;
  int ready_stalls;
  int drain_holds;
  int start_pauses;
  int start_waits;

  // ZONE SETS AND LOADER
  // Edges are det_clk edge numbers. A cut that waits in E0 for its set keeps its step in wait_*.
  typedef struct packed {
    bit use_valid;
    bit use_current;
    int use_zone;
    bit spare_valid;
    bit spare_current;
    int spare_zone;
    bit busy;
    bit load_stale;
    int load_zone;
    int load_first;
    int spare_free;
    int e0_entry_last;
    int e0_exit_last;
    int drain_last;
    bit wait_on;
    int wait_sector;
    int wait_zone;
    int wait_entry;
    int wait_cut_length;
    bit wait_close;
    int wait_length;
    bit write_done;
  } timing_t;

  // The edge at which an APB write reaches the detector is not known, so every edge of the access is
  // followed as a possibility until smp_ready rules it out.
  timing_t hyp [0:HYPOTHESES-1];
  int hyp_count;
  bit write_pending;
  bit write_answered;
  bit write_refused;
  bit write_reload;
  int write_zone;

  function automatic void reset_scoreboard();
    samples_kept = 0;
    pairs_taken = 0;
    sector_total = 0;
    sector_open = 1'b0;
    clean_pairs = 0;
    clean_latency_max = 0;
    latency_max = 0;
    max_in_flight = 0;
    ready_edges = 0;
    ready_stalls = 0;
    drain_holds = 0;
    start_pauses = 0;
    start_waits = 0;
    drops_seen = 0;
    source_gaps = 0;
    open_gaps = 0;
    sink_stalls = 0;
  endfunction

  function automatic void flush_detector();
    timing_t empty;
    empty = '0;
    empty.spare_free = -NEVER;
    empty.e0_entry_last = -1000;
    empty.e0_exit_last = -1000;
    empty.drain_last = -1000;
    hyp[0] = empty;
    hyp_count = 1;
    sector_open = 1'b0;
    scale_shadow = 3'd2;
  endfunction

  function automatic bit zone_current(input timing_t t, input int zone);
    return (t.use_valid && t.use_current && t.use_zone == zone)
           || (t.spare_valid && t.spare_current && t.spare_zone == zone);
  endfunction

  // smp_ready is set for an edge only if E0 loads at it, so never while E0 will still hold its sample
  function automatic bit expected_ready(input timing_t t, input int now);
    return t.e0_exit_last <= now && samples_kept - pairs_taken < IN_FLIGHT_LIMIT
           && (sector_open || zone_current(t, zone_seen));
  endfunction

  // A kept sample enters E0 at the edge that takes it and leaves one edge later unless a drain or its
  // zone set holds it. A drain gives one pair per edge, from the E7 of a sector-ending sample or the E6
  // of a cutting one, and never overlaps the drain before it. drain_last is the edge at which a sink
  // that is always ready takes the last pair of the latest drain.
  function automatic int e0_place(inout timing_t t, input int entry, input int floor, input bit cut,
                                  input int cut_length, input bit close, input int length, input int sector,
                                  input bit primary);
    int leave;
    int held;
    leave = entry + 1 > floor ? entry + 1 : floor;
    held = leave;
    if (cut && leave < t.drain_last - 5)
      leave = t.drain_last - 5;
    else if (!cut && close && leave < t.drain_last - 6)
      leave = t.drain_last - 6;
    if (leave > held && primary)
      drain_holds++;
    if (close && primary)
      sec_hold[sector] = leave - held;
    if (cut)
      t.drain_last = leave + 5 + (cut_length < WINDOW ? cut_length : WINDOW) + (close ? 1 : 0);
    else if (close)
      t.drain_last = leave + 6 + (length < WINDOW ? length : WINDOW);
    t.e0_entry_last = entry;
    t.e0_exit_last = leave;
    return leave;
  endfunction

  // A start that switches copies the spare taps at one edge, the levels one edge later and the weights
  // one edge after that, whether or not E0 holds it. The spare is read again from the edge after the taps
  // copy, since the first beat of that load is written with the weights copy.
  function automatic void switch_sets(inout timing_t t, input int free);
    t.use_valid = 1'b1;
    t.use_zone = t.spare_zone;
    t.use_current = t.spare_current;
    t.spare_free = free;
  endfunction

  // A sector start keeps the set in use when it is current and otherwise switches to the spare. A start
  // whose set is in neither waits in E0, which only a cut can do, since between sectors smp_ready waits
  // for the set.
  function automatic void e0_enter(inout timing_t t, input int now, input bit sos, input bit cut, input int sector,
                                   input int zone, input int cut_length, input bit close, input int length,
                                   input bit primary);
    int entry;
    bit switching;
    entry = now;
    if (t.e0_exit_last > now) begin
      if (primary)
        fail($sformatf("case %s: a sample was taken at edge %0d while E0 holds its sample until edge %0d", case_name,
                       now, t.e0_exit_last));
      entry = t.e0_exit_last;
    end
    switching = 1'b0;
    if (sos && !(t.use_valid && t.use_current && t.use_zone == zone)) begin
      if (t.spare_valid && t.spare_current && t.spare_zone == zone)
        switching = 1'b1;
      else begin
        t.wait_on = 1'b1;
        t.wait_sector = sector;
        t.wait_zone = zone;
        t.wait_entry = entry;
        t.wait_cut_length = cut_length;
        t.wait_close = close;
        t.wait_length = length;
        t.e0_entry_last = entry;
        t.e0_exit_last = NEVER;
        return;
      end
    end
    void'(e0_place(t, entry, 0, cut, cut_length, close, length, sector, primary));
    if (switching) begin
      switch_sets(t, entry + 1);
      if (primary)
        sec_switch[sector] = 1'b1;
    end
  endfunction

  function automatic void sample_timing(inout timing_t t, input int now, input bit sos, input bit cut,
                                        input int sector, input int zone, input int cut_length, input bit close,
                                        input int length, input bit primary);
    if (t.wait_on) begin
      if (primary)
        fail($sformatf("case %s: a sample was taken at edge %0d while a cut waits in E0 for zone %0d", case_name, now,
                       t.wait_zone));
      return;
    end
    e0_enter(t, now, sos, cut, sector, zone, cut_length, close, length, primary);
  endfunction

  // The loader reads the zone of the previous edge when it is current in neither set, four beats from
  // that edge on, and the spare is current after the fifth. A load that had to wait for another begins
  // one edge after that. The zone of a cut that waits in E0 goes before smp_zone. The cut copies the
  // taps one edge after the spare is current and leaves E0 at the next, unless a drain holds it longer,
  // and the spare is read again from that next edge.
  function automatic void loader_step(inout timing_t t, input int now, input bit primary);
    int leave;
    int zone;
    if (t.busy && now == t.load_first + LOAD_TIME - 1) begin
      t.busy = 1'b0;
      t.spare_valid = 1'b1;
      t.spare_zone = t.load_zone;
      t.spare_current = !t.load_stale;
      if (t.spare_free < now + 1)
        t.spare_free = now + 1;
      t.load_first = 0;
      t.load_zone = 0;
      t.load_stale = 1'b0;
    end
    zone = t.wait_on ? t.wait_zone : zone_seen;
    if (!t.busy && now >= t.spare_free && !zone_current(t, zone)) begin
      t.busy = 1'b1;
      t.load_first = now;
      t.load_zone = zone;
      t.load_stale = 1'b0;
      t.spare_valid = 1'b0;
      t.spare_current = 1'b0;
    end
    if (t.wait_on && t.spare_valid && t.spare_current && t.spare_zone == t.wait_zone) begin
      t.wait_on = 1'b0;
      leave = e0_place(t, t.wait_entry, now + 2, 1'b1, t.wait_cut_length, t.wait_close, t.wait_length,
                       t.wait_sector, primary);
      switch_sets(t, now + 2);
      if (primary) begin
        sec_switch[t.wait_sector] = 1'b1;
        sec_wait[t.wait_sector] = leave - t.wait_entry - 1;
        start_waits++;
      end
    end
  endfunction

  // A table write makes every set of its zone not current, and CONTROL.RELOAD every set. A load that
  // was under way when either arrived ends not current.
  function automatic void apply_write(inout timing_t t);
    if (write_reload || t.use_zone == write_zone)
      t.use_current = 1'b0;
    if (write_reload || t.spare_zone == write_zone)
      t.spare_current = 1'b0;
    if (t.busy && (write_reload || t.load_zone == write_zone))
      t.load_stale = 1'b1;
    t.write_done = 1'b1;
  endfunction

  function automatic void keep_hypotheses(input bit applied);
    int kept;
    kept = 0;
    for (int h = 0; h < hyp_count; h++)
      if (hyp[h].write_done == applied) begin
        hyp[kept] = hyp[h];
        hyp[kept].write_done = 1'b0;
        kept++;
      end
    if (kept == 0) begin
      fail($sformatf("an APB write %0s, but smp_ready %0s", applied ? "was answered" : "was refused",
                     applied ? "never showed it applied" : "showed it applied"));
      hyp[0].write_done = 1'b0;
      kept = 1;
    end
    hyp_count = kept;
  endfunction

  function automatic void fork_write();
    int count;
    timing_t copy;
    count = hyp_count;
    for (int h = 0; h < count; h++)
      if (!hyp[h].write_done) begin
        if (hyp_count >= HYPOTHESES) begin
          fail("too many open cases of an APB write in flight");
          return;
        end
        copy = hyp[h];
        apply_write(copy);
        hyp[hyp_count] = copy;
        hyp_count++;
      end
  endfunction

  function automatic void merge_hypotheses();
    int kept;
    bit same;
    kept = 0;
    for (int h = 0; h < hyp_count; h++) begin
      same = 1'b0;
      for (int k = 0; k < kept; k++)
        if (hyp[k] == hyp[h])
          same = 1'b1;
      if (!same) begin
        hyp[kept] = hyp[h];
        kept++;
      end
    end
    hyp_count = kept;
  endfunction

  // smp_ready as set at the previous edge, dropping the cases that it contradicts
  function automatic void check_ready(input int now);
    int kept;
    bit expect_ready;
    string message;
    ready_edges++;
    kept = 0;
    for (int h = 0; h < hyp_count; h++)
      if (expected_ready(hyp[h], now) == smp_ready) begin
        hyp[kept] = hyp[h];
        kept++;
      end
    if (kept > 0) begin
      hyp_count = kept;
      if (!smp_ready && smp_valid)
        ready_stalls++;
      return;
    end
    expect_ready = expected_ready(hyp[0], now);
    if (!expect_ready && smp_valid)
      ready_stalls++;
    if (now - last_clear_edge <= 6)
      message = $sformatf("smp_ready is %b at det_clk edge %0d after det_rst_n was released, expected %b", smp_ready,
                          now - last_clear_edge + 2, expect_ready);
    else
      message = {$sformatf("case %s: smp_ready is %b, expected %b ", case_name, smp_ready, expect_ready),
                 $sformatf("(%0d samples in flight, sector %0s, zone %0d %0s, last sample in E0 from edge %0d to %0d, ",
                           samples_kept - pairs_taken, sector_open ? "open" : "closed", zone_seen,
                           zone_current(hyp[0], zone_seen) ? "current" : "not current", hyp[0].e0_entry_last,
                           hyp[0].e0_exit_last),
                 $sformatf("drain until edge %0d)", hyp[0].drain_last)};
    fail(message);
    hyp_count = 1;
  endfunction

  function automatic bit no_gap(input int first, input int last);
    if (last < first)
      return 1'b1;
    if (last - first >= RING - 2 || first < 1)
      return 1'b0;
    return gap_ring[last % RING] == gap_ring[(first - 1) % RING];
  endfunction

  function automatic void close_sector(input int sector, input int how, input int end_edge);
    sec_state[sector] = how;
    sec_end_edge[sector] = end_edge;
    sector_open = 1'b0;
  endfunction

  function automatic bit take_sample(input int now);
    bit kept;
    bit cut;
    int cut_length;
    int sector;
    int case_zone;
    timing_t timing;
    cut = smp_sos && sector_open;
    cut_length = cut ? sec_length[sector_total - 1] : 0;
    if (smp_sos) begin
      if (sector_open) begin
        close_sector(sector_total - 1, CLOSED_CUT, now);
        sec_eos_cmd[sector_total - 1] = sample_cmd;
      end
      if (sector_total >= SECTOR_DEPTH) begin
        fail("too many sectors for the scoreboard");
        return 1'b0;
      end
      sector = sector_total;
      sector_total++;
      case_zone = int'(cmd_mem[sample_cmd][17:12]);
      if (zone_seen != case_zone)
        fail($sformatf("case %s: the sector of command %0d takes zone %0d from smp_zone, the case has zone %0d",
                       case_name, sample_cmd, zone_seen, case_zone));
      sec_zone[sector] = zone_seen;
      sec_first[sector] = samples_kept;
      sec_length[sector] = 0;
      sec_state[sector] = OPEN;
      sec_end_edge[sector] = 0;
      sec_sos_cmd[sector] = sample_cmd;
      sec_eos_cmd[sector] = -1;
      sec_first_pair_edge[sector] = -1;
      sec_last_pair_edge[sector] = -1;
      sec_pairs[sector] = 0;
      sec_latency[sector] = 0;
      sec_switch[sector] = 1'b0;
      sec_pause[sector] = now - sos_offer_edge;
      sec_wait[sector] = 0;
      sec_hold[sector] = 0;
      if (sec_pause[sector] > 0)
        start_pauses++;
      sector_open = 1'b1;
    end
    kept = sector_open;
    if (!kept)
      return 1'b0;
    if (samples_kept >= PAIR_DEPTH) begin
      fail("too many samples for the scoreboard");
      return 1'b0;
    end
    sector = sector_total - 1;
    smp_edge[samples_kept] = now;
    smp_sector[samples_kept] = sector;
    samples_kept++;
    sec_length[sector]++;
    if (smp_eos) begin
      close_sector(sector, CLOSED_EOS, now);
      sec_eos_cmd[sector] = sample_cmd;
    end
    for (int h = 0; h < hyp_count; h++) begin
      timing = hyp[h];
      sample_timing(timing, now, smp_sos, cut, sector, zone_seen, cut_length, smp_eos, sec_length[sector], h == 0);
      hyp[h] = timing;
    end
    return 1'b1;
  endfunction

  function automatic void take_pair(input int now);
    logic [13:0] pair;
    int ordinal;
    int sector;
    int step;
    int latency;
    int tail;
    int low;
    bit clean;
    pair = {llr_sos, llr_eos, llr_adj, llr_main};
    ordinal = pairs_taken;
    if (!case_live) begin
      fail($sformatf("LLR pair %s taken while no case is running", pair_text(pair)));
      return;
    end
    if (ordinal >= exp_count) begin
      fail($sformatf("case %s: pair %0d (%s) is beyond the %0d expected pairs", case_name, ordinal, pair_text(pair),
                     exp_count));
      return;
    end
    if (ordinal >= samples_kept) begin
      fail($sformatf("case %s: pair %0d left before its sample was taken", case_name, ordinal));
      return;
    end
    if (pair !== exp_mem[ordinal][13:0])
      fail($sformatf("case %s: pair %0d is %s, expected %s", case_name, ordinal, pair_text(pair),
                     pair_text(exp_mem[ordinal][13:0])));
    pairs_taken++;

    // latency of this pair
    sector = smp_sector[ordinal];
    step = ordinal - sec_first[sector];
    if (llr_sos !== (step == 0) || llr_eos !== (sec_state[sector] != OPEN && step == sec_length[sector] - 1))
      fail($sformatf("case %s: pair %0d is step %0d of a %0s sector of %0d samples but has llr_sos %b llr_eos %b",
                     case_name, ordinal, step, sec_state[sector] == OPEN ? "open" : "closed", sec_length[sector],
                     llr_sos, llr_eos));
    latency = now - smp_edge[ordinal];
    if (latency > latency_max)
      latency_max = latency;
    if (latency > sec_latency[sector])
      sec_latency[sector] = latency;
    if (sec_first_pair_edge[sector] < 0)
      sec_first_pair_edge[sector] = now;
    sec_last_pair_edge[sector] = now;
    sec_pairs[sector]++;
    tail = sec_length[sector] < WINDOW ? sec_length[sector] : WINDOW;
    low = sec_state[sector] != OPEN && sec_length[sector] < WINDOW ? sec_length[sector] + 7 : LATENCY;
    if (latency < low)
      fail($sformatf("case %s: pair %0d left %0d cycles after its sample, sooner than the pipeline allows (%0d)",
                     case_name, ordinal, latency, low));

    // a pair with no gap or stall between its sample and itself
    clean = no_gap(smp_edge[ordinal], now - 1) && last_stall_edge < last_valid_low_edge;
    if (sec_state[sector] == CLOSED_CUT && step >= sec_length[sector] - tail)
      clean = 1'b0;
    if (!clean)
      return;
    clean_pairs++;
    if (latency > clean_latency_max)
      clean_latency_max = latency;
    if (sec_state[sector] != OPEN && sec_length[sector] < WINDOW) begin
      if (latency > LATENCY)
        fail($sformatf("case %s: pair %0d of a %0d-sample sector took %0d cycles with no gap or stall", case_name,
                       ordinal, sec_length[sector], latency));
    end else if (latency != LATENCY)
      fail($sformatf("case %s: pair %0d took %0d cycles with no gap or stall, not %0d", case_name, ordinal, latency,
                     LATENCY));
  endfunction

  // The port registers see det_rst_n two edges late and the rest of the domain three edges late, so the
  // edge at which the rest is cleared is also the first one at which smp_ready and llr_valid must be low.
  always @(posedge det_clk) begin
    int now;
    bit took;
    bit kept;
    bit popped;
    bit clearing;
    timing_t timing;
    now = det_cycle;
    det_cycle++;
    took = 1'b0;
    kept = 1'b0;
    popped = 1'b0;
    det_reset_seen = {det_reset_seen[2:0], det_rst_n === 1'b1};
    clearing = !det_reset_seen[3];
    if (clearing) begin
      det_reset_edges++;
      if (det_reset_edges >= 4)
        det_checks = 1'b1;
      if (det_checks && (smp_ready !== 1'b0 || llr_valid !== 1'b0))
        fail($sformatf("smp_ready %b and llr_valid %b at the fourth det_clk edge after det_rst_n or later", smp_ready,
                       llr_valid));
      if (det_checks && last_clear_edge != now - 1) begin
        det_clears++;
        if (case_live && !live_through_reset)
          case_live = 1'b0;
      end
      if (live_through_reset)
        reset_scoreboard();
      if (write_answered) begin
        write_pending = 1'b0;
        write_answered = 1'b0;
      end
      flush_detector();
      last_clear_edge = now;
      last_valid_low_edge = now;
    end else if (det_checks) begin
      if ($isunknown({smp_ready, llr_valid}))
        fail("smp_ready or llr_valid is unknown");
      took = smp_valid && smp_ready;
      popped = llr_valid && llr_ready;

      // an APB write that has been answered was applied at one of the edges followed
      if (write_answered) begin
        keep_hypotheses(!write_refused);
        write_pending = 1'b0;
        write_answered = 1'b0;
      end

      // smp_ready from E0, the in-flight count and the zone sets after the previous edge
      if (now == last_clear_edge + 1 && llr_valid !== 1'b0)
        fail("llr_valid is high at the third det_clk edge after det_rst_n was released");
      if (case_live || now - last_clear_edge <= 6)
        check_ready(now);

      // the pair stays until it is taken
      if (now > last_clear_edge + 1 && prev_llr_valid && !prev_llr_ready) begin
        if (!llr_valid)
          fail("llr_valid fell without a transfer");
        else if ({llr_sos, llr_eos, llr_adj, llr_main} !== prev_pair)
          fail("the LLR pair changed while it waited for llr_ready");
      end

      // source held high inside a run of samples, and inside a sector
      if (case_live && expect_valid_next && !smp_valid)
        source_gaps++;
      if (case_live && sector_open && smp_ready && !smp_valid)
        open_gaps++;

      if (took && case_live) begin
        kept = take_sample(now);
        if (!kept)
          drops_seen++;
      end
      if (popped) begin
        take_pair(now);
        if (det_reset_seen[2:0] != 3'b111)
          window_pairs++;
      end
      if (now >= trace_first && now <= trace_last)
        $display("cycle %0d: sample %0d %0s %b%b zone %0d data %0d %0d | pair %0d %0s %s | in flight %0d%s", now,
                 samples_kept, took ? (kept ? "kept" : "dropped") : "-", smp_sos, smp_eos, smp_zone,
                 $signed(smp_data0), $signed(smp_data1), pairs_taken, popped ? "taken" : (llr_valid ? "waits" : "-"),
                 pair_text({llr_sos, llr_eos, llr_adj, llr_main}), samples_kept - pairs_taken,
                 $sformatf(" | sets %0d %b%b, spare %0d %b%b, busy %b, %0d open cases", hyp[0].use_zone,
                           hyp[0].use_valid, hyp[0].use_current, hyp[0].spare_zone, hyp[0].spare_valid,
                           hyp[0].spare_current, hyp[0].busy, hyp_count));

      // loader, and each edge at which a write in flight may land
      for (int h = 0; h < hyp_count; h++) begin
        timing = hyp[h];
        loader_step(timing, now, h == 0);
        if (timing.spare_free <= now)
          timing.spare_free = -NEVER;
        hyp[h] = timing;
      end
      if (write_pending)
        fork_write();
      merge_hypotheses();
      if (samples_kept - pairs_taken > max_in_flight)
        max_in_flight = samples_kept - pairs_taken;
      if (samples_kept - pairs_taken > IN_FLIGHT_LIMIT)
        fail($sformatf("%0d samples in flight, more than %0d", samples_kept - pairs_taken, IN_FLIGHT_LIMIT));
      if (!llr_valid)
        last_valid_low_edge = now;
      else if (!llr_ready) begin
        last_stall_edge = now;
        if (case_live)
          sink_stalls++;
      end
    end
    if (!(took && kept))
      gap_total++;
    gap_ring[now % RING] = gap_total;
    zone_seen = int'(smp_zone);
    smp_fired = took;
    prev_llr_valid = llr_valid;
    prev_llr_ready = llr_ready;
    prev_pair = {llr_sos, llr_eos, llr_adj, llr_main};
  end

  // FABRIC BUS
  int fab_reset_edges;
  bit fab_checks;
  bit fab_manual;
  int fab_valid_permille;
  int fab_beats_out;
  int fab_beats_dropped;
  bit fab_v0, fab_v1, fab_v2;
  bit fab_r0, fab_r1, fab_r2;
  logic [287:0] fab_d0, fab_d1, fab_d2;
  logic [287:0] fab_last_out;
  logic [287:0] fab_marker;
  bit fab_marker_seen;

  function automatic logic [287:0] random_beat();
    logic [287:0] beat;
    for (int word = 0; word < 9; word++)
      beat[word*32 +: 32] = $urandom;
    return beat;
  endfunction

  // A beat leaves when fab_rst_n was high at the edge that took it: the gate is the synchronizer's
  // second flop, which holds the reset as sampled one edge before.
  always @(posedge fab_clk) begin
    bit expected;
    fab_v2 = fab_v1;
    fab_d2 = fab_d1;
    fab_v1 = fab_v0;
    fab_d1 = fab_d0;
    fab_r2 = fab_r1;
    fab_r1 = fab_r0;
    fab_v0 = fbus_in_valid;
    fab_d0 = fbus_in_data;
    fab_r0 = fab_rst_n === 1'b1;
    if (!fab_r0) begin
      fab_reset_edges++;
      if (fab_reset_edges >= 3)
        fab_checks = 1'b1;
    end
    if (fab_checks) begin
      expected = fab_v2 && fab_r2;
      if (fbus_out_valid !== expected)
        fail($sformatf("fbus_out_valid is %b, expected %b", fbus_out_valid, expected));
      else if (expected && fbus_out_data !== fab_d2)
        fail("fbus_out_data is not the beat that entered two cycles earlier");
      else if (!expected && fab_r2 && fbus_out_data !== fab_last_out)
        fail("fbus_out_data changed while fbus_out_valid was low");
      if (expected) begin
        fab_beats_out++;
        if (fbus_out_data === fab_marker)
          fab_marker_seen = 1'b1;
      end else if (fab_v2)
        fab_beats_dropped++;
    end
    fab_last_out = fbus_out_data;
  end

  initial begin
    fbus_in_valid = 1'b0;
    fbus_in_data = '0;
    forever begin
      @(negedge fab_clk);
      if (!fab_manual) begin
        fbus_in_valid = $urandom_range(999) < fab_valid_permille;
        fbus_in_data = random_beat();
      end
    end
  end

  // APB MASTER
  bit apb_checks;
  int apb_reset_edges;
  logic [3:0] apb_reset_seen;
  logic apb_seen_ready;
  logic apb_seen_error;
  logic [31:0] apb_seen_rdata;
  int apb_owner;
  int apb_depth;

  // apb_pready is cleared at the third pclk edge after presetn, so it is low before the fourth one
  always @(posedge pclk) begin
    apb_seen_ready = apb_pready;
    apb_seen_error = apb_pslverr;
    apb_seen_rdata = apb_prdata;
    apb_reset_seen = {apb_reset_seen[2:0], presetn === 1'b1};
    if (!apb_reset_seen[3]) begin
      apb_reset_edges++;
      if (apb_reset_edges >= 4)
        apb_checks = 1'b1;
      if (apb_checks && apb_pready !== 1'b0)
        fail("apb_pready is high at the fourth pclk edge after presetn or later");
    end else if (apb_checks && $isunknown(apb_pready))
      fail("apb_pready is unknown");
  end

  // HANDSHAKE OUTPUTS ON THEIR OWN CLOCKS
  realtime det_edge_time;
  realtime fab_edge_time;
  realtime apb_edge_time;
  bit edges_armed;
  int handshake_changes;

  always @(posedge det_clk)
    det_edge_time = $realtime;

  always @(posedge fab_clk)
    fab_edge_time = $realtime;

  always @(posedge pclk)
    apb_edge_time = $realtime;

  always @(smp_ready or llr_valid) begin
    handshake_changes++;
    if (edges_armed && $realtime != det_edge_time)
      fail($sformatf("smp_ready or llr_valid changed %0.3f ns after a det_clk edge", $realtime - det_edge_time));
  end

  always @(fbus_out_valid) begin
    handshake_changes++;
    if (edges_armed && $realtime != fab_edge_time)
      fail($sformatf("fbus_out_valid changed %0.3f ns after a fab_clk edge", $realtime - fab_edge_time));
  end

  always @(apb_pready) begin
    handshake_changes++;
    if (edges_armed && $realtime != apb_edge_time)
      fail($sformatf("apb_pready changed %0.3f ns after a pclk edge", $realtime - apb_edge_time));
  end

  task automatic apb_claim(input int who);
    if (apb_owner != who) begin
      do
        wait (apb_owner == 0);
      while (apb_owner != 0);
      apb_owner = who;
    end
    apb_depth++;
  endtask

  task automatic apb_release(input int who);
    apb_depth--;
    if (apb_depth == 0)
      apb_owner = 0;
  endtask

  task automatic apb_setup(input bit write, input logic [14:0] address, input logic [31:0] data,
                           input logic [3:0] strobe);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'($urandom);
  endtask

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 15'($urandom);
    apb_pwdata = $urandom;
    apb_pstrb = 4'($urandom);
  endtask

  // One access, from a pclk edge to the edge with apb_pready.
  // One process carries out every transfer, so that its code is built once and not at every call.
  bit apb_busy;
  bit apb_request_write;
  logic [14:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [3:0] apb_request_strobe;
  logic [31:0] apb_result_rdata;
  bit apb_result_error;
  int apb_result_waits;

  task automatic apb_transfer(input bit write, input logic [14:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] rdata, output bit error,
                              output int waits);
    if (apb_busy)
      fail("two APB transfers at once");
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_strobe = strobe;
    apb_busy = 1'b1;
    wait (!apb_busy);
    rdata = apb_result_rdata;
    error = apb_result_error;
    waits = apb_result_waits;
  endtask

  initial begin
    apb_busy = 1'b0;
    forever begin
      wait (apb_busy);
      apb_run(apb_request_write, apb_request_address, apb_request_data, apb_request_strobe, apb_result_rdata,
              apb_result_error, apb_result_waits);
      apb_busy = 1'b0;
    end
  end

  task automatic apb_run(input bit write, input logic [14:0] address, input logic [31:0] data,
                         input logic [3:0] strobe, output logic [31:0] rdata, output bit error, output int waits);
    bit marked;
    marked = write && strobe == 4'hF && (address >= ADDR_TABLE && address[2] || address == ADDR_CONTROL && data[1]);
    @(posedge pclk);
    #1;
    apb_setup(write, address, data, strobe);
    if (marked) begin
      wait (!write_answered);
      write_reload = address == ADDR_CONTROL;
      write_zone = write_reload ? -1 : int'(address[13:8]);
      write_pending = 1'b1;
    end
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      #1;
      if (apb_seen_ready === 1'b1)
        break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB %s of %04h got no apb_pready", write ? "write" : "read", address));
        break;
      end
    end
    rdata = apb_seen_rdata;
    error = apb_seen_error === 1'b1;
    if (error && rdata !== 32'h0)
      fail($sformatf("apb_prdata is %08h with apb_pslverr at %04h", rdata, address));
    if (marked) begin
      write_refused = error;
      write_answered = 1'b1;
    end
    apb_idle();
  endtask

  task automatic apb_access(input int who, input bit write, input logic [14:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] rdata, output bit error,
                            output int waits);
    apb_claim(who);
    apb_transfer(write, address, data, strobe, rdata, error, waits);
    apb_release(who);
  endtask

  // REGISTER AND TABLE SHADOWS
  logic [63:0] table_shadow [0:2047];
  bit table_known [0:2047];
  int known_words [$];
  logic [31:0] staging_shadow;
  bit loader_busy_seen;

  function automatic void note_table_write(input int word, input logic [63:0] value);
    if (!table_known[word])
      known_words.push_back(word);
    table_known[word] = 1'b1;
    table_shadow[word] = value;
  endfunction

  function automatic void note_register_write(input logic [14:0] address, input logic [31:0] value);
    if (address == ADDR_LLR_SCALE)
      scale_shadow = value[2:0];
  endfunction

  task automatic reg_read(input int who, input logic [14:0] address, output logic [31:0] value);
    bit error;
    int waits;
    apb_access(who, 1'b0, address, 32'h0, 4'h0, value, error, waits);
    if (error)
      fail($sformatf("read of %04h answered with apb_pslverr", address));
  endtask

  task automatic reg_check(input int who, input logic [14:0] address, input logic [31:0] expected,
                           input string what);
    logic [31:0] value;
    reg_read(who, address, value);
    if (value !== expected)
      fail($sformatf("%s: read %08h, expected %08h", what, value, expected));
  endtask

  task automatic reg_write(input int who, input logic [14:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb_access(who, 1'b1, address, value, 4'hF, rdata, error, waits);
    if (error)
      fail($sformatf("write of %08h to %04h answered with apb_pslverr", value, address));
    else
      note_register_write(address, value);
  endtask

  task automatic id_check(input int who);
    logic [31:0] value;
    bit error;
    int waits;
    apb_access(who, 1'b0, ADDR_ID, 32'h0, 4'h0, value, error, waits);
    if (error || value !== ID_VALUE || waits != 0)
      fail($sformatf("ID read gave %08h, pslverr %0d, %0d wait states", value, error, waits));
  endtask

  task automatic expect_error(input int who, input bit write, input logic [14:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input bit no_wait, input string what);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb_access(who, write, address, data, strobe, rdata, error, waits);
    if (!error)
      fail($sformatf("%s: no apb_pslverr", what));
    if (no_wait && waits != 0)
      fail($sformatf("%s: %0d wait states", what, waits));
  endtask

  task automatic table_write(input int who, input int word, input logic [63:0] value);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb_claim(who);
    apb_transfer(1'b1, ADDR_TABLE + 15'(word * 8), value[31:0], 4'hF, rdata, error, waits);
    if (error || waits != 0)
      fail($sformatf("low half of table word %0d: pslverr %0d, %0d wait states", word, error, waits));
    else
      staging_shadow = value[31:0];
    apb_transfer(1'b1, ADDR_TABLE + 15'(word * 8 + 4), value[63:32], 4'hF, rdata, error, waits);
    if (error)
      fail($sformatf("high half of table word %0d answered with apb_pslverr", word));
    else
      note_table_write(word, {value[63:32], staging_shadow});
    apb_release(who);
  endtask

  task automatic table_check(input int who, input int word);
    logic [31:0] low;
    logic [31:0] high;
    apb_claim(who);
    reg_read(who, ADDR_TABLE + 15'(word * 8), low);
    reg_read(who, ADDR_TABLE + 15'(word * 8 + 4), high);
    apb_release(who);
    if (table_known[word] && {high, low} !== table_shadow[word])
      fail($sformatf("table word %0d reads %016h, expected %016h", word, {high, low}, table_shadow[word]));
  endtask

  function automatic logic [31:0] expected_status();
    timing_t t;
    t = hyp[0];
    return {18'h0, t.use_valid ? 6'(t.use_zone) : 6'd0, 4'h0, sector_open, t.use_valid, t.use_valid && !t.use_current,
            t.busy};
  endfunction

  // BACKGROUND APB TRAFFIC
  task automatic background_access();
    logic [31:0] value;
    bit error;
    int waits;
    case ($urandom_range(5))
      0: id_check(OWNER_BACKGROUND);
      1: begin
        apb_claim(OWNER_BACKGROUND);
        reg_read(OWNER_BACKGROUND, ADDR_LLR_SCALE, value);
        if (value !== {29'h0, scale_shadow})
          fail($sformatf("LLR_SCALE reads %08h, expected %0d", value, scale_shadow));
        apb_release(OWNER_BACKGROUND);
      end
      2: if (known_words.size() > 0)
        table_check(OWNER_BACKGROUND, known_words[$urandom_range(known_words.size() - 1)]);
      3: begin
        reg_read(OWNER_BACKGROUND, ADDR_STATUS, value);
        if (value[31:14] != 0 || value[7:4] != 0)
          fail($sformatf("STATUS reads %08h, with reserved bits set", value));
        if (value[0])
          loader_busy_seen = 1'b1;
      end
      4: expect_error(OWNER_BACKGROUND, 1'b0, 15'h0018 + 15'($urandom_range(2047) * 4), 32'h0, 4'h0, 1'b1,
                      "read of an unmapped address");
      default: reg_check(OWNER_BACKGROUND, ADDR_CONTROL, 32'h0, "CONTROL read");
    endcase
  endtask

  initial begin
    forever begin
      @(posedge pclk);
      if (background_on) begin
        repeat ($urandom_range(10)) @(posedge pclk);
        if (background_on)
          background_access();
      end
    end
  end

  // SAMPLE SOURCE
  bit driver_abort;
  bit driver_busy;
  bit first_offer;
  int hook_count;

  task automatic source_idle();
    expect_valid_next = 1'b0;
    smp_valid = 1'b0;
    smp_data0 = 6'($urandom);
    smp_data1 = 6'($urandom);
    smp_sos = 1'($urandom);
    smp_eos = 1'($urandom);
  endtask

  // ZONE NAMING
  int named_zone;
  bit zone_named;
  int zone_override;

  function automatic void show_zone();
    smp_zone = zone_override >= 0 ? 6'(zone_override) : 6'(named_zone);
  endfunction

  // The source names the next sector's zone once its smp_sos sample is at most the sector's lead away
  // in samples and idle cycles, and never before the current sector's smp_sos sample is taken. A sector
  // with a decoy has that zone named one step before its own. leaving tells that the sample offered at
  // this edge is such a sample and will be taken.
  function automatic void name_zone(input int index, input int position, input bit leaving);
    int upcoming;
    upcoming = sos_from[index];
    if (leaving && upcoming == index)
      upcoming = sos_from[index + 1];
    if (upcoming >= 0 && cs_decoy[cmd_sector[upcoming]] >= 0
        && cmd_pos[upcoming] - position == cs_lead[cmd_sector[upcoming]] + 1) begin
      named_zone = cs_decoy[cmd_sector[upcoming]];
      zone_named = 1'b1;
    end else if (upcoming >= 0 && (!zone_named || cmd_pos[upcoming] - position <= cs_lead[cmd_sector[upcoming]])) begin
      named_zone = int'(cmd_mem[upcoming][17:12]);
      zone_named = 1'b1;
    end
    show_zone();
  endfunction

  function automatic void name_first_zone(input int index);
    named_zone = int'(cmd_mem[sos_from[index]][17:12]);
    zone_named = 1'b1;
    show_zone();
  endfunction

  // quiet stretch of the stress run
  int quiet_first;
  int quiet_last;

  function automatic bit quiet();
    return samples_kept >= quiet_first && samples_kept <= quiet_last;
  endfunction

  task automatic offer_sample(input logic [95:0] command, input int index);
    int waited;
    if (samples_kept == quiet_first && quiet_first >= 0) begin
      source_idle();
      repeat (16) @(negedge det_clk);
    end else if (!first_offer && !quiet() && src_gap_permille > 0 && $urandom_range(999) < src_gap_permille) begin
      source_idle();
      repeat ($urandom_range(src_gap_max, 1)) @(negedge det_clk);
    end
    first_offer = 1'b0;
    sample_cmd = index;
    sos_offer_edge = det_cycle;
    smp_valid = 1'b1;
    smp_data0 = command[5:0];
    smp_data1 = command[11:6];
    smp_eos = command[18];
    smp_sos = command[19];
    waited = 0;
    forever begin
      name_zone(index, cmd_pos[index], command[19] && smp_ready === 1'b1);
      @(negedge det_clk);
      if (driver_abort || smp_fired)
        return;
      waited++;
      if (waited > 3000) begin
        fail($sformatf("case %s: sample of command %0d waited %0d cycles for smp_ready", case_name, index, waited));
        return;
      end
    end
  endtask

  // One process plays the commands, so that their code is built once. Starts at a det_clk falling edge
  // and returns at one.
  int drive_first;
  int drive_final;
  bit drive_request;

  task automatic drive_commands(input int start, input int last = CMD_DEPTH - 1);
    if (drive_request)
      fail("two command streams at once");
    drive_first = start;
    drive_final = last;
    drive_request = 1'b1;
    wait (!drive_request);
  endtask

  initial begin
    drive_request = 1'b0;
    forever begin
      wait (drive_request);
      play_commands(drive_first, drive_final);
      drive_request = 1'b0;
    end
  end

  task automatic play_commands(input int start, input int last);
    logic [95:0] command;
    int index;
    int previous;
    driver_busy = 1'b1;
    first_offer = 1'b1;
    index = start;

    // A zone named anew at the start is given for one edge before the first sample.
    previous = named_zone;
    zone_named = 1'b0;
    name_zone(index, cmd_pos[index], 1'b0);
    if (named_zone != previous && cmd_mem[index][95:92] == OP_SAMPLE) begin
      source_idle();
      @(negedge det_clk);
    end
    while (!driver_abort && index <= last) begin
      run_hook(index);
      command = cmd_mem[index];
      if (command[95:92] == OP_END)
        break;
      if (command[95:92] != OP_SAMPLE)
        name_zone(index, cmd_pos[index], 1'b0);
      case (command[95:92])
        OP_TABLE: begin
          source_idle();
          table_write(OWNER_DRIVER, int'(command[74:64]), command[63:0]);
          @(negedge det_clk);
        end
        OP_SCALE: begin
          source_idle();
          reg_write(OWNER_DRIVER, ADDR_LLR_SCALE, {29'h0, command[2:0]});
          @(negedge det_clk);
        end
        OP_SAMPLE: begin
          offer_sample(command, index);
          expect_valid_next = index < last && cmd_mem[index + 1][95:92] == OP_SAMPLE;
        end
        OP_CONTROL: begin
          source_idle();
          reg_write(OWNER_DRIVER, ADDR_CONTROL, {30'h0, command[1:0]});
          @(negedge det_clk);
        end
        OP_IDLE: begin
          source_idle();
          for (int cycle = 0; cycle < int'(command[15:0]); cycle++) begin
            name_zone(index, cmd_pos[index] + cycle, 1'b0);
            @(negedge det_clk);
          end
        end
        default: begin
          fail($sformatf("case %s: command %0d has opcode %0d", case_name, index, command[95:92]));
          break;
        end
      endcase
      index++;
    end
    source_idle();
    driver_busy = 1'b0;
  endtask

  // LLR SINK
  int sink_stall_left;
  int long_stall_left;
  int long_stall_at [0:1];
  int long_stall_next;
  int long_stall_first [0:1];
  int long_stall_last [0:1];

  initial begin
    llr_ready = 1'b0;
    forever begin
      @(negedge det_clk);
      if (long_stall_next < 2 && long_stall_at[long_stall_next] >= 0 && case_live
          && samples_kept >= long_stall_at[long_stall_next]) begin
        long_stall_left = LONG_STALL;
        long_stall_first[long_stall_next] = det_cycle;
        long_stall_last[long_stall_next] = det_cycle + LONG_STALL - 1;
        long_stall_next++;
      end
      if (long_stall_left > 0) begin
        llr_ready = 1'b0;
        long_stall_left--;
      end else if (sink_stall_left > 0 && !quiet()) begin
        llr_ready = 1'b0;
        sink_stall_left--;
      end else if (sink_stall_permille > 0 && !quiet() && $urandom_range(999) < sink_stall_permille) begin
        llr_ready = 1'b0;
        sink_stall_left = $urandom_range(sink_stall_max, 1) - 1;
      end else
        llr_ready = 1'b1;
    end
  end

  // CASE RUNS
  task automatic start_case();
    reset_scoreboard();
    case_live = 1'b1;
  endtask

  task automatic finish_case();
    int waited;
    int last;
    int owed;
    int switches;
    logic [31:0] sectors;
    logic [31:0] errors;
    waited = 0;
    last = pairs_taken;
    while (pairs_taken < exp_count && waited < 4000) begin
      @(negedge det_clk);
      waited = pairs_taken == last ? waited + 1 : 0;
      last = pairs_taken;
    end
    if (pairs_taken < exp_count)
      fail($sformatf("case %s: %0d of %0d pairs arrived", case_name, pairs_taken, exp_count));
    repeat (100) @(negedge det_clk);

    // pairs of every sector, an open one keeping the window
    for (int sector = 0; sector < sector_total; sector++) begin
      owed = sec_length[sector];
      if (sec_state[sector] == OPEN)
        owed = sec_length[sector] > WINDOW ? sec_length[sector] - WINDOW : 0;
      if (sec_pairs[sector] != owed)
        fail($sformatf("case %s: sector %0d of %0d samples (%0s) gave %0d pairs, not %0d", case_name, sector,
                       sec_length[sector], sec_state[sector] == OPEN ? "open" : "closed", sec_pairs[sector], owed));
    end

    apb_claim(OWNER_TEST);
    reg_read(OWNER_TEST, ADDR_SECTORS, sectors);
    reg_read(OWNER_TEST, ADDR_ERRORS, errors);
    if (sectors !== {16'h0, cnt_mem[0][47:32]} || errors !== {cnt_mem[0][15:0], cnt_mem[0][31:16]})
      fail($sformatf("case %s: SECTORS %08h ERRORS %08h, expected %0d sectors, %0d cuts, %0d drops", case_name,
                     sectors, errors, cnt_mem[0][47:32], cnt_mem[0][31:16], cnt_mem[0][15:0]));
    reg_check(OWNER_TEST, ADDR_STATUS, expected_status(), $sformatf("case %s: STATUS at the end", case_name));
    apb_release(OWNER_TEST);
    switches = 0;
    for (int sector = 0; sector < sector_total; sector++)
      switches += sec_switch[sector];
    $display("case %s: %0d pairs checked, %0d with no gap or stall (latency at most %0d, %0d overall), at most %0d samples in flight",
             case_name, pairs_taken, clean_pairs, clean_latency_max, latency_max, max_in_flight);
    $display("case %s: smp_ready checked at %0d edges, %0d stalls expected and seen, %0d samples held for a drain",
             case_name, ready_edges, ready_stalls, drain_holds);
    $display("case %s: %0d of %0d sector starts switched sets, %0d paused before smp_sos, %0d starts waited in E0",
             case_name, switches, sector_total, start_pauses, start_waits);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    run_loaded_case();
  endtask

  task automatic run_loaded_case();
    start_case();
    @(negedge det_clk);
    drive_commands(0);
    finish_case();
  endtask

  // HOOKS
  int hook_mid_write;
  int hook_status_after;
  int hook_mid_reload;
  int hook_sweep_first;
  int hook_sweep_offset;
  int tables_sector_a;
  int tables_sector_b;

  task automatic guard_idle();
    source_idle();
    repeat (64) @(negedge det_clk);
  endtask

  task automatic sweep_access(input bit status_read, input int word);
    logic [31:0] value;
    apb_claim(OWNER_TEST);
    if (status_read) begin
      reg_read(OWNER_TEST, ADDR_STATUS, value);
      if (value[31:14] != 0 || value[7:4] != 0 || value[13:8] != 6'(hyp[0].use_zone))
        fail($sformatf("STATUS reads %08h during a load, with zone %0d in use", value, hyp[0].use_zone));
      if (value[0])
        loader_busy_seen = 1'b1;
    end else
      table_check(OWNER_TEST, word);
    apb_release(OWNER_TEST);
  endtask

  // STATUS after firmware writes, and what each table write meets
  bit status_checks;
  int status_reads;
  int in_use_writes;
  int spare_writes;

  task automatic load_hook(input int index);
    logic [95:0] command;
    int zone;
    command = cmd_mem[index];
    if (command[95:92] == OP_TABLE) begin
      zone = int'(command[74:69]);
      if (hyp[0].use_valid && hyp[0].use_zone == zone)
        in_use_writes++;
      else if (hyp[0].spare_valid && hyp[0].spare_current && hyp[0].spare_zone == zone)
        spare_writes++;
    end
    if (index == 0 || command[95:92] == OP_TABLE
        || cmd_mem[index - 1][95:92] != OP_TABLE && cmd_mem[index - 1][95:92] != OP_CONTROL)
      return;
    source_idle();
    repeat (2 * LOAD_TIME) @(negedge det_clk);
    reg_check(OWNER_DRIVER, ADDR_STATUS, expected_status(),
              $sformatf("case %s: STATUS after command %0d", case_name, index - 1));
    status_reads++;
  endtask

  task automatic run_hook(input int index);
    int word;
    int sector;
    logic [63:0] value;
    if (status_checks)
      load_hook(index);
    if (test_name != "tables")
      return;

    // loaded zone rewritten mid-sector, then restored
    if (index == hook_mid_write) begin
      guard_idle();
      word = cs_zone[tables_sector_a] * 32;
      value = table_shadow[word];
      table_write(OWNER_DRIVER, word, ~value);
      reg_check(OWNER_DRIVER, ADDR_STATUS, {18'h0, 6'(cs_zone[tables_sector_a]), 8'b0000_1110},
                "STATUS after a write to the loaded zone");
      table_write(OWNER_DRIVER, word, value);
      table_check(OWNER_DRIVER, word);
      hook_count++;
      @(negedge det_clk);
    end

    // reload done at the next start
    if (index == hook_status_after) begin
      guard_idle();
      reg_check(OWNER_DRIVER, ADDR_STATUS, {18'h0, 6'(cs_zone[tables_sector_a]), 8'b0000_1100},
                "STATUS after the reload");
      hook_count++;
      @(negedge det_clk);
    end

    // CONTROL.RELOAD mid-sector
    if (index == hook_mid_reload) begin
      guard_idle();
      reg_write(OWNER_DRIVER, ADDR_CONTROL, 32'h2);
      reg_check(OWNER_DRIVER, ADDR_STATUS, {18'h0, 6'(cs_zone[tables_sector_b]), 8'b0000_1110},
                "STATUS after CONTROL.RELOAD");
      hook_count++;
      @(negedge det_clk);
    end

    // The sector's zone is named again a few edges into an APB access, so that its load meets the
    // access at a later point each time.
    for (sector = hook_sweep_first; sector >= 0 && sector < case_sector_total; sector++) begin
      if (cs_sos_cmd[sector] != index)
        continue;
      guard_idle();
      zone_override = (cs_zone[sector] + 21) % 64;
      show_zone();
      reg_write(OWNER_DRIVER, ADDR_CONTROL, 32'h2);
      word = cs_zone[sector] * 32 + (sector * 7) % 32;
      fork
        sweep_access(sector % 3 == 2, word);
      join_none
      wait (apb_psel === 1'b1);
      @(negedge det_clk);
      repeat (hook_sweep_offset) @(negedge det_clk);
      zone_override = -1;
      show_zone();
      @(negedge det_clk);
      hook_sweep_offset += 2;
      hook_count++;
    end
  endtask

  // TESTS
  task automatic test_workload();
    int best_first;
    int best_count;
    int first;
    int count;
    int pairs;
    int cycles;
    int rate;
    int zone_changes;
    int rewrites;
    run_case(case_name);

    // every kind of switching start, with no gap, stall or wait
    zone_changes = 0;
    rewrites = 0;
    for (int sector = 1; sector < sector_total; sector++)
      if (sec_switch[sector] && sec_zone[sector] != sec_zone[sector - 1])
        zone_changes++;
      else if (sec_switch[sector])
        rewrites++;
    if (sector_total == 0 || !sec_switch[0] || zone_changes == 0 || rewrites == 0)
      fail($sformatf("case %s lacks a loading start after reset, at a zone change or after a rewrite (%0d, %0d, %0d)",
                     case_name, sector_total > 0 && sec_switch[0], zone_changes, rewrites));
    if (open_gaps != 0 || sink_stalls != 0)
      fail($sformatf("case %s: smp_valid was low at %0d edges inside a sector and llr_ready at %0d edges with a pair",
                     case_name, open_gaps, sink_stalls));
    if (ready_stalls != 0 || start_pauses != 0)
      fail($sformatf("case %s: the source waited for smp_ready at %0d edges, before %0d sector starts", case_name,
                     ready_stalls, start_pauses));
    if (latency_max > LATENCY)
      fail($sformatf("case %s: a pair took %0d cycles, more than %0d", case_name, latency_max, LATENCY));

    // longest run of back-to-back sectors of one zone
    best_first = 0;
    best_count = 0;
    first = 0;
    while (first < sector_total) begin
      count = 1;
      while (first + count < sector_total && sec_zone[first + count] == sec_zone[first]
             && sec_state[first + count - 1] == CLOSED_EOS && sec_state[first + count] == CLOSED_EOS
             && sec_sos_cmd[first + count] == sec_eos_cmd[first + count - 1] + 1)
        count++;
      if (sec_state[first] == CLOSED_EOS && count > best_count) begin
        best_first = first;
        best_count = count;
      end
      first += count;
    end
    if (best_count < 4) begin
      fail($sformatf("case %s has no four back-to-back sectors of one zone", case_name));
      return;
    end
    pairs = 0;
    for (int sector = best_first; sector < best_first + best_count; sector++)
      pairs += sec_pairs[sector];
    cycles = sec_last_pair_edge[best_first + best_count - 1] - sec_first_pair_edge[best_first] + 1;
    rate = 2 * pairs * 1000 / cycles;
    $display("throughput: %0d pairs of %0d sectors in zone %0d over %0d cycles", pairs, best_count,
             sec_zone[best_first], cycles);
    $display("sector starts: %0d, %0d of them switching sets (%0d at a zone change, %0d after a rewrite)",
             sector_total, zone_changes + rewrites + sec_switch[0], zone_changes, rewrites);
    if (rate < 2000)
      fail($sformatf("back-to-back sectors of one zone gave %0d LLR bits per 1000 cycles", rate));
    if (clean_pairs < exp_count / 2)
      fail($sformatf("only %0d pairs had no gap or stall", clean_pairs));
    $display("FIGURE llr_bits_per_kcycle %0d", rate);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic test_stalls();
    int sector;
    int across;
    bit crossed;
    load_case(case_name);

    // one stall across a sector end, one that fills the in-flight limit
    across = -1;
    for (sector = 0; sector < case_sector_total; sector++)
      if (cs_close[sector] == CLOSED_EOS && cs_length[sector] >= 30) begin
        across = sector;
        long_stall_at[0] = cs_first_ordinal[sector] + cs_length[sector];
        break;
      end
    for (sector = across + 1; across >= 0 && sector < case_sector_total; sector++)
      if (cs_length[sector] >= 64) begin
        long_stall_at[1] = cs_first_ordinal[sector] + 10;
        break;
      end
    for (sector = case_sector_total - 1; sector > across + 1; sector--)
      if (cs_length[sector] >= 48 && cs_first_ordinal[sector] > long_stall_at[1] + 40) begin
        quiet_first = cs_first_ordinal[sector];
        quiet_last = quiet_first + cs_length[sector] - 1;
        break;
      end
    if (long_stall_at[0] < 0 || long_stall_at[1] < 0 || quiet_first < 0)
      fail($sformatf("case %s has no sectors long enough for the long stalls", case_name));
    start_case();
    @(negedge det_clk);
    drive_commands(0);
    finish_case();
    crossed = 1'b0;
    for (sector = 0; sector < sector_total; sector++)
      if (sec_state[sector] == CLOSED_EOS && sec_end_edge[sector] >= long_stall_first[0] - 1
          && sec_end_edge[sector] + WINDOW <= long_stall_last[0])
        crossed = 1'b1;
    if (long_stall_next < 2 || !crossed)
      fail("the long llr_ready stall did not cover a sector end");
    else
      $display("llr_ready held low for %0d cycles across a sector end, and %0d cycles inside a sector", LONG_STALL,
               LONG_STALL);
    if (max_in_flight != IN_FLIGHT_LIMIT)
      fail($sformatf("a long stall reached %0d samples in flight, not the limit of %0d", max_in_flight,
                     IN_FLIGHT_LIMIT));
    if (clean_pairs < 20)
      fail($sformatf("only %0d pairs had no gap or stall for the latency check", clean_pairs));
  endtask

  task automatic det_reset_in_reset_checks();
    int word;
    logic [31:0] value;
    bit error;
    int waits;
    word = cs_zone[0] * 32 + 3;
    id_check(OWNER_TEST);
    expect_error(OWNER_TEST, 1'b0, ADDR_STATUS, 32'h0, 4'h0, 1'b0, "STATUS read in detector reset");
    expect_error(OWNER_TEST, 1'b0, ADDR_SECTORS, 32'h0, 4'h0, 1'b0, "SECTORS read in detector reset");
    expect_error(OWNER_TEST, 1'b0, ADDR_ERRORS, 32'h0, 4'h0, 1'b0, "ERRORS read in detector reset");
    expect_error(OWNER_TEST, 1'b0, ADDR_LLR_SCALE, 32'h0, 4'h0, 1'b0, "LLR_SCALE read in detector reset");
    expect_error(OWNER_TEST, 1'b0, ADDR_CONTROL, 32'h0, 4'h0, 1'b0, "CONTROL read in detector reset");
    expect_error(OWNER_TEST, 1'b1, ADDR_LLR_SCALE, 32'h6, 4'hF, 1'b0, "LLR_SCALE write in detector reset");
    expect_error(OWNER_TEST, 1'b1, ADDR_CONTROL, 32'h3, 4'hF, 1'b0, "CONTROL write in detector reset");
    expect_error(OWNER_TEST, 1'b0, ADDR_TABLE + 15'(word * 8 + 4), 32'h0, 4'h0, 1'b0,
                 "table read in detector reset");
    apb_access(OWNER_TEST, 1'b1, ADDR_TABLE + 15'(word * 8), 32'h1234_5678, 4'hF, value, error, waits);
    if (error || waits != 0)
      fail("low table half written in detector reset: not completed at once");
    else
      staging_shadow = 32'h1234_5678;
    expect_error(OWNER_TEST, 1'b1, ADDR_TABLE + 15'(word * 8 + 4), 32'h8765_4321, 4'hF, 1'b0,
                 "high table half written in detector reset");
    expect_error(OWNER_TEST, 1'b0, 15'h0100, 32'h0, 4'h0, 1'b1, "unmapped read in detector reset");
    id_check(OWNER_TEST);
  endtask

  // results of an access forked off while the test goes on
  bit fork_done;
  bit fork_error;
  logic [31:0] fork_rdata;

  task automatic forked_read(input logic [14:0] address);
    int waits;
    fork_done = 1'b0;
    apb_transfer(1'b0, address, 32'h0, 4'h0, fork_rdata, fork_error, waits);
    fork_done = 1'b1;
  endtask

  task automatic test_det_reset();
    int tries;
    int attempts;
    bit moving;
    int pairs_before;
    int clears;
    int word;
    load_case(case_name);
    if (!case_leading_tables_only || case_first_sample < 0)
      fail($sformatf("case %s must begin with table writes and then samples", case_name));
    start_case();
    @(negedge det_clk);
    fork
      drive_commands(0);
    join_none
    wait (samples_kept >= 100);

    // reset just before an edge with both streams moving, while a STATUS read waits
    apb_claim(OWNER_TEST);
    attempts = 0;
    forever begin
      fork
        forked_read(ADDR_STATUS);
      join_none
      wait (apb_psel === 1'b1);
      tries = 0;
      do begin
        @(negedge det_clk);
        #(det_period / 2.0 - 0.05);
        moving = smp_valid && smp_ready && llr_valid;
        tries++;
      end while (!moving && tries < 6);
      if (moving)
        break;
      wait (fork_done);
      if (fork_error)
        fail("a STATUS read answered with apb_pslverr");
      attempts++;
      if (attempts > 100) begin
        fail("the streams never moved together before the detector reset");
        break;
      end
    end
    pairs_before = pairs_taken;
    clears = det_clears;
    window_pairs = 0;
    det_rst_n = 1'b0;
    wait (det_clears != clears);
    driver_abort = 1'b1;
    wait (!driver_busy);
    wait (fork_done);
    if (!fork_error)
      fail("a STATUS read met by det_rst_n completed without apb_pslverr");
    $display("det_rst_n asserted after %0d pairs, %0d more taken before the ports closed, all of them in order",
             pairs_before, window_pairs);
    if (pairs_before < 10)
      fail("too few pairs before the detector reset");

    // detector domain in reset
    repeat (4) @(posedge pclk);
    det_reset_in_reset_checks();
    repeat (3) @(posedge pclk);

    // release, with the fresh case's first sample offered at once
    word = cs_zone[0] * 32 + 3;
    name_first_zone(case_first_sample);
    @(negedge det_clk);
    det_rst_n = 1'b1;
    driver_abort = 1'b0;
    start_case();
    fork
      begin
        repeat (6) @(posedge pclk);
        apb_release(OWNER_TEST);
      end
    join_none
    drive_commands(case_first_sample);
    finish_case();
    table_check(OWNER_TEST, word);

    // reset values after a quiet reset
    apb_claim(OWNER_TEST);
    reg_write(OWNER_TEST, ADDR_LLR_SCALE, 32'h5);
    reg_check(OWNER_TEST, ADDR_LLR_SCALE, 32'h5, "LLR_SCALE before the second reset");
    reg_check(OWNER_TEST, ADDR_STATUS, expected_status(), "STATUS before the second reset");
    @(negedge det_clk);
    det_rst_n = 1'b0;
    repeat (5) @(posedge pclk);
    @(negedge det_clk);
    det_rst_n = 1'b1;
    repeat (5) @(posedge pclk);
    reg_check(OWNER_TEST, ADDR_STATUS, 32'h0, "STATUS after det_rst_n");
    reg_check(OWNER_TEST, ADDR_SECTORS, 32'h0, "SECTORS after det_rst_n");
    reg_check(OWNER_TEST, ADDR_ERRORS, 32'h0, "ERRORS after det_rst_n");
    reg_check(OWNER_TEST, ADDR_LLR_SCALE, 32'h2, "LLR_SCALE after det_rst_n");
    reg_check(OWNER_TEST, ADDR_CONTROL, 32'h0, "CONTROL after det_rst_n");
    table_check(OWNER_TEST, word);
    table_check(OWNER_TEST, cs_zone[0] * 32 + 31);
    apb_release(OWNER_TEST);
  endtask

  // An ID read whose setup phase is in the given pclk cycle after presetn was released, called between
  // the release and the first edge after it. Only the first three cycles may add wait states, at most three.
  task automatic id_read_after_presetn(input int cycle);
    int waits;
    int allowed;
    repeat (cycle - 1) begin
      @(posedge pclk);
      #1;
    end
    apb_setup(1'b0, ADDR_ID, 32'h0, 4'h0);
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      #1;
      if (apb_seen_ready === 1'b1 || waits == 20)
        break;
      waits++;
    end
    allowed = cycle <= 3 ? 3 : 0;
    if (waits > allowed || apb_seen_error !== 1'b0 || apb_seen_rdata !== ID_VALUE)
      fail($sformatf("ID read from cycle %0d after presetn: %0d wait states (at most %0d), pslverr %b, data %08h",
                     cycle, waits, allowed, apb_seen_error, apb_seen_rdata));
    $display("ID read from cycle %0d after presetn: %0d wait states", cycle, waits);
    apb_idle();
  endtask

  task automatic test_apb_reset();
    int unused_zone;
    int unused_word;
    int known;
    logic [31:0] rdata;
    bit error;
    int waits;
    load_case(case_name);
    unused_zone = -1;
    for (int zone = 63; zone >= 0; zone--)
      if (!case_zone_used[zone]) begin
        unused_zone = zone;
        break;
      end
    unused_word = unused_zone * 32 + 5;
    start_case();
    @(negedge det_clk);
    fork
      drive_commands(0);
    join_none
    wait (samples_kept >= 40);
    apb_claim(OWNER_TEST);
    known = known_words[0];

    // low half staged before the reset
    apb_transfer(1'b1, ADDR_TABLE + 15'(unused_word * 8), 32'hA5A5_0F0F, 4'hF, rdata, error, waits);
    if (error)
      fail("low table half answered with apb_pslverr");

    // presetn during a table read that waits on the crossing
    @(posedge pclk);
    #1;
    apb_setup(1'b0, ADDR_TABLE + 15'(known * 8), 32'h0, 4'h0);
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge pclk);
    #1;
    if (apb_seen_ready === 1'b1)
      fail("a table read completed without crossing to det_clk");
    #(APB_PERIOD - 2.0);
    presetn = 1'b0;
    apb_idle();
    staging_shadow = 32'h0;
    repeat (4) @(posedge pclk);

    // first access after the release
    #2;
    presetn = 1'b1;
    id_read_after_presetn(1);

    // presetn just before a zero-wait access completes, which it still does
    apb_setup(1'b0, ADDR_ID, 32'h0, 4'h0);
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    #(APB_PERIOD - 2.0);
    presetn = 1'b0;
    @(posedge pclk);
    #1;
    if (apb_seen_ready !== 1'b1 || apb_seen_error !== 1'b0 || apb_seen_rdata !== ID_VALUE)
      fail($sformatf("an ID read completing at the first edge after presetn gave pready %b, pslverr %b, data %08h",
                     apb_seen_ready, apb_seen_error, apb_seen_rdata));
    apb_idle();
    repeat (3) @(posedge pclk);
    #2;
    presetn = 1'b1;

    // the crossing works again and the staging register was cleared
    reg_check(OWNER_TEST, ADDR_LLR_SCALE, {29'h0, scale_shadow}, "LLR_SCALE after presetn");
    table_check(OWNER_TEST, known);
    apb_transfer(1'b1, ADDR_TABLE + 15'(unused_word * 8 + 4), 32'h3C3C_5A5A, 4'hF, rdata, error, waits);
    if (error)
      fail("high table half after presetn answered with apb_pslverr");
    else
      note_table_write(unused_word, {32'h3C3C_5A5A, staging_shadow});
    table_check(OWNER_TEST, unused_word);
    id_check(OWNER_TEST);

    // accesses that start in the second to the fourth cycle after a release
    for (int cycle = 2; cycle <= 4; cycle++) begin
      @(posedge pclk);
      #2;
      presetn = 1'b0;
      repeat (3) @(posedge pclk);
      #2;
      presetn = 1'b1;
      staging_shadow = 32'h0;
      id_read_after_presetn(cycle);
    end
    id_check(OWNER_TEST);
    apb_release(OWNER_TEST);
    if (pairs_taken == 0 || !driver_busy)
      fail("presetn was not applied in mid-traffic");

    wait (!driver_busy);
    finish_case();
  endtask

  task automatic test_fab_reset();
    int dropped;
    load_case(case_name);
    start_case();
    @(negedge det_clk);
    fork
      drive_commands(0);
    join_none
    wait (samples_kept >= 30);

    // beats in flight when the reset arrives
    fab_manual = 1'b1;
    repeat (3) begin
      @(negedge fab_clk);
      fbus_in_valid = 1'b1;
      fbus_in_data = random_beat();
    end
    #(FAB_PERIOD / 2.0 - 0.05);
    if (fbus_out_valid !== 1'b1)
      fail("no fabric beat was in flight before fab_rst_n");
    dropped = fab_beats_dropped;
    fab_rst_n = 1'b0;
    repeat (4) begin
      @(negedge fab_clk);
      fbus_in_valid = 1'b1;
      fbus_in_data = random_beat();
    end

    // the first beat after the release passes
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    fab_marker = random_beat();
    fab_marker_seen = 1'b0;
    fbus_in_valid = 1'b1;
    fbus_in_data = fab_marker;
    @(negedge fab_clk);
    fab_manual = 1'b0;
    repeat (4) @(negedge fab_clk);
    if (!fab_marker_seen)
      fail("the first fabric beat after fab_rst_n did not pass");
    if (fab_beats_dropped == dropped)
      fail("no fabric beat was dropped by fab_rst_n");
    if (!driver_busy)
      fail("fab_rst_n was not applied in mid-traffic");
    wait (!driver_busy);
    finish_case();
  endtask

  task automatic apb_error_cases();
    logic [31:0] value;
    bit error;
    int waits;
    int word;

    // unmapped addresses
    expect_error(OWNER_TEST, 1'b0, 15'h0018, 32'h0, 4'h0, 1'b1, "read of 0x0018");
    expect_error(OWNER_TEST, 1'b1, 15'h001C, 32'h1, 4'hF, 1'b1, "write of 0x001C");
    expect_error(OWNER_TEST, 1'b0, 15'h0100, 32'h0, 4'h0, 1'b1, "read of 0x0100");
    expect_error(OWNER_TEST, 1'b1, 15'h2000, 32'h1, 4'hF, 1'b1, "write of 0x2000");
    expect_error(OWNER_TEST, 1'b0, 15'h3FFC, 32'h0, 4'h0, 1'b1, "read of 0x3FFC");

    // read-only registers
    expect_error(OWNER_TEST, 1'b1, ADDR_ID, 32'h0, 4'hF, 1'b1, "write of ID");
    expect_error(OWNER_TEST, 1'b1, ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, 1'b0, "write of STATUS");
    expect_error(OWNER_TEST, 1'b1, ADDR_SECTORS, 32'h0, 4'hF, 1'b0, "write of SECTORS");
    expect_error(OWNER_TEST, 1'b1, ADDR_ERRORS, 32'h0, 4'hF, 1'b0, "write of ERRORS");
    id_check(OWNER_TEST);

    // partial strobes
    expect_error(OWNER_TEST, 1'b1, ADDR_LLR_SCALE, 32'h7, 4'h1, 1'b0, "LLR_SCALE write with strobes 0001");
    expect_error(OWNER_TEST, 1'b1, ADDR_LLR_SCALE, 32'h6, 4'h0, 1'b0, "LLR_SCALE write with strobes 0000");
    expect_error(OWNER_TEST, 1'b1, ADDR_LLR_SCALE, 32'h5, 4'h7, 1'b0, "LLR_SCALE write with strobes 0111");
    reg_check(OWNER_TEST, ADDR_LLR_SCALE, {29'h0, scale_shadow}, "LLR_SCALE after refused writes");
    expect_error(OWNER_TEST, 1'b1, ADDR_CONTROL, 32'h3, 4'hE, 1'b0, "CONTROL write with strobes 1110");
    expect_error(OWNER_TEST, 1'b1, ADDR_ID, 32'h0, 4'h3, 1'b1, "ID write with strobes 0011");

    // table halves with partial strobes leave staging and word alone
    word = 40 * 32 + 9;
    table_write(OWNER_TEST, word, 64'h0123_4567_89AB_CDEF);
    apb_access(OWNER_TEST, 1'b1, ADDR_TABLE + 15'(word * 8), 32'h1111_1111, 4'hF, value, error, waits);
    if (error || waits != 0)
      fail("low table half: not completed at once");
    staging_shadow = 32'h1111_1111;
    expect_error(OWNER_TEST, 1'b1, ADDR_TABLE + 15'(word * 8), 32'h2222_2222, 4'h1, 1'b0,
                 "low table half with strobes 0001");
    expect_error(OWNER_TEST, 1'b1, ADDR_TABLE + 15'(word * 8 + 4), 32'h3333_3333, 4'h8, 1'b0,
                 "high table half with strobes 1000");
    table_check(OWNER_TEST, word);
    apb_access(OWNER_TEST, 1'b1, ADDR_TABLE + 15'(word * 8 + 4), 32'h4444_4444, 4'hF, value, error, waits);
    if (error)
      fail("high table half answered with apb_pslverr");
    else
      note_table_write(word, {32'h4444_4444, staging_shadow});
    table_check(OWNER_TEST, word);
  endtask

  task automatic test_tables();
    logic [63:0] value;
    logic [31:0] sectors;
    logic [31:0] errors;
    logic [31:0] rdata;
    bit error;
    int waits;
    int zones [6];
    int word;
    int sector;
    apb_claim(OWNER_TEST);

    // reset values and plain register behaviour
    id_check(OWNER_TEST);
    reg_check(OWNER_TEST, ADDR_STATUS, 32'h0, "STATUS after reset");
    reg_check(OWNER_TEST, ADDR_SECTORS, 32'h0, "SECTORS after reset");
    reg_check(OWNER_TEST, ADDR_ERRORS, 32'h0, "ERRORS after reset");
    reg_check(OWNER_TEST, ADDR_LLR_SCALE, 32'h2, "LLR_SCALE after reset");
    reg_check(OWNER_TEST, ADDR_CONTROL, 32'h0, "CONTROL read");
    apb_error_cases();

    // table write and read-back in several zones
    zones = '{0, 1, 12, 33, 62, 63};
    foreach (zones[z]) begin
      for (int pattern = 0; pattern < 32; pattern += (z == 2 ? 1 : 5)) begin
        word = zones[z] * 32 + pattern;
        value = {$urandom, $urandom};
        table_write(OWNER_TEST, word, value);
      end
    end
    foreach (known_words[k])
      table_check(OWNER_TEST, known_words[k]);

    // the last low half written is the one committed
    word = 7 * 32 + 31;
    apb_access(OWNER_TEST, 1'b1, ADDR_TABLE + 15'(word * 8), 32'hDEAD_0001, 4'hF, rdata, error, waits);
    apb_access(OWNER_TEST, 1'b1, ADDR_TABLE + 15'(word * 8), 32'hBEEF_0003, 4'hF, rdata, error, waits);
    staging_shadow = 32'hBEEF_0003;
    apb_access(OWNER_TEST, 1'b1, ADDR_TABLE + 15'(word * 8 + 4), 32'hFACE_0002, 4'hF, rdata, error, waits);
    if (error)
      fail("high table half answered with apb_pslverr");
    note_table_write(word, {32'hFACE_0002, staging_shadow});
    table_check(OWNER_TEST, word);
    apb_release(OWNER_TEST);

    // the case, with firmware actions on the loaded zone
    load_case(case_name);
    tables_sector_a = -1;
    for (sector = 0; sector + 2 < case_sector_total; sector++)
      if (cs_length[sector] >= 40 && cs_zone[sector + 1] == cs_zone[sector] && cs_length[sector + 1] >= WINDOW
          && cs_zone[sector + 2] == cs_zone[sector] && cs_close[sector] == CLOSED_EOS
          && cs_close[sector + 1] == CLOSED_EOS) begin
        tables_sector_a = sector;
        break;
      end
    tables_sector_b = -1;
    for (sector = tables_sector_a + 2; sector >= 2 && sector + 1 < case_sector_total; sector++)
      if (cs_length[sector] >= 40 && cs_zone[sector + 1] == cs_zone[sector] && cs_close[sector] == CLOSED_EOS) begin
        tables_sector_b = sector;
        break;
      end
    if (tables_sector_a < 0 || tables_sector_b < 0 || tables_sector_b + 5 > case_sector_total) begin
      fail($sformatf("case %s lacks the sectors that the table test needs", case_name));
      return;
    end
    hook_mid_write = cs_sos_cmd[tables_sector_a] + cs_length[tables_sector_a] / 2;
    hook_status_after = cs_sos_cmd[tables_sector_a + 1] + 12;
    hook_mid_reload = cs_sos_cmd[tables_sector_b] + cs_length[tables_sector_b] / 2;
    hook_sweep_first = tables_sector_b + 2;
    hook_sweep_offset = 2;
    hook_count = 0;
    run_loaded_case();
    if (hook_count < 3 + case_sector_total - hook_sweep_first)
      fail($sformatf("only %0d of the table actions ran", hook_count));
    if (!sec_switch[tables_sector_a + 1] || sec_switch[tables_sector_a + 2] || !sec_switch[tables_sector_b + 1]
        || sec_pause[tables_sector_a + 1] != 0 || sec_pause[tables_sector_a + 2] != 0
        || sec_pause[tables_sector_b + 1] != 0)
      fail($sformatf("starts after a rewrite, in the same zone, after RELOAD: switched %b %b %b, paused %0d %0d %0d",
                     sec_switch[tables_sector_a + 1], sec_switch[tables_sector_a + 2], sec_switch[tables_sector_b + 1],
                     sec_pause[tables_sector_a + 1], sec_pause[tables_sector_a + 2], sec_pause[tables_sector_b + 1]));
    $display("loader busy %0s in STATUS", loader_busy_seen ? "seen" : "not seen");

    // counters after the case
    apb_claim(OWNER_TEST);
    reg_read(OWNER_TEST, ADDR_SECTORS, sectors);
    reg_read(OWNER_TEST, ADDR_ERRORS, errors);
    expect_error(OWNER_TEST, 1'b1, ADDR_SECTORS, 32'h0, 4'hF, 1'b0, "write of SECTORS");
    expect_error(OWNER_TEST, 1'b1, ADDR_ERRORS, 32'h0, 4'hF, 1'b0, "write of ERRORS");
    expect_error(OWNER_TEST, 1'b1, ADDR_CONTROL, 32'h1, 4'h1, 1'b0, "CONTROL.CLEAR with strobes 0001");
    reg_check(OWNER_TEST, ADDR_SECTORS, sectors, "SECTORS after refused writes");
    reg_check(OWNER_TEST, ADDR_ERRORS, errors, "ERRORS after refused writes");
    if (sectors == 0)
      fail("the table case counted no sectors");
    reg_write(OWNER_TEST, ADDR_CONTROL, 32'h1);
    reg_check(OWNER_TEST, ADDR_SECTORS, 32'h0, "SECTORS after CONTROL.CLEAR");
    reg_check(OWNER_TEST, ADDR_ERRORS, 32'h0, "ERRORS after CONTROL.CLEAR");
    reg_check(OWNER_TEST, ADDR_CONTROL, 32'h0, "CONTROL read");
    reg_check(OWNER_TEST, ADDR_STATUS, expected_status(), "STATUS after CONTROL.CLEAR");

    // LLR_SCALE read-back
    for (int scale = 0; scale < 8; scale++) begin
      reg_write(OWNER_TEST, ADDR_LLR_SCALE, scale);
      reg_check(OWNER_TEST, ADDR_LLR_SCALE, scale, "LLR_SCALE read-back");
    end
    apb_release(OWNER_TEST);
  endtask

  // ZONE LOADING
  // table write to the sector's zone or CONTROL.RELOAD before its start
  function automatic bit firmware_before(input int sector);
    logic [95:0] command;
    if (sector == 0)
      return 1'b0;
    for (int index = sec_eos_cmd[sector - 1] + 1; index < sec_sos_cmd[sector]; index++) begin
      command = cmd_mem[index];
      if (command[95:92] == OP_TABLE && int'(command[74:69]) == sec_zone[sector]
          || command[95:92] == OP_CONTROL && command[1])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // pairs within the bound, and a switch at every change of zone
  function automatic void check_starts(input string what);
    for (int sector = 1; sector < sector_total; sector++)
      if (sec_zone[sector] != sec_zone[sector - 1] && !sec_switch[sector])
        fail($sformatf("case %s: sector %0d in zone %0d after zone %0d kept the set in use", case_name, sector,
                       sec_zone[sector], sec_zone[sector - 1]));
    for (int sector = 0; sector < sector_total; sector++)
      if (sec_latency[sector] > LATENCY)
        fail($sformatf("case %s: sector %0d (zone %0d, %0d samples) has a pair of %0d cycles %0s, more than %0d",
                       case_name, sector, sec_zone[sector], sec_length[sector], sec_latency[sector], what, LATENCY));
    if (open_gaps != 0 || sink_stalls != 0)
      fail($sformatf("case %s: smp_valid was low at %0d edges inside a sector and llr_ready at %0d edges with a pair",
                     case_name, open_gaps, sink_stalls));
  endfunction

  // starts after firmware writes, switching without a pause
  function automatic int check_reloaded_starts();
    int count;
    count = 0;
    for (int sector = 1; sector < sector_total; sector++)
      if (firmware_before(sector)) begin
        count++;
        if (!sec_switch[sector] || sec_pause[sector] != 0 || sec_latency[sector] != LATENCY)
          fail($sformatf("case %s: sector %0d after a write or RELOAD: switched %b, paused %0d, latency %0d",
                         case_name, sector, sec_switch[sector], sec_pause[sector], sec_latency[sector]));
      end
    return count;
  endfunction

  // The first start after det_rst_n, with smp_zone steady through the release and then with the zone
  // named four edges after it
  task automatic test_load_reset();
    int release_edge;
    int first_take;
    int zone;
    load_case(case_name);
    if (!case_leading_tables_only || case_first_sample < 0)
      fail($sformatf("case %s must begin with table writes and then samples", case_name));
    start_case();
    @(negedge det_clk);
    drive_commands(0, case_first_sample - 1);
    zone = int'(cmd_mem[case_first_sample][17:12]);
    for (int round = 0; round < 2; round++) begin
      name_first_zone(case_first_sample);
      if (round == 1) begin
        zone_override = (zone + 1) % 64;
        show_zone();
      end
      @(negedge det_clk);
      det_rst_n = 1'b0;
      repeat (4) @(posedge pclk);
      @(negedge det_clk);
      det_rst_n = 1'b1;
      release_edge = det_cycle;
      start_case();
      if (round == 1) begin
        repeat (4) @(negedge det_clk);
        zone_override = -1;
        show_zone();
      end
      drive_commands(case_first_sample);
      finish_case();
      first_take = smp_edge[0] - release_edge + 1;
      $display("first sample after det_rst_n taken at edge %0d after the release, zone %0s, first sector latency %0d",
               first_take, round == 0 ? "steady" : "named at edge 5", sec_latency[0]);
      if (round == 0 && first_take != READY_EDGE + 1)
        fail($sformatf("the first sample after det_rst_n was taken at edge %0d after the release, not %0d",
                       first_take, READY_EDGE + 1));
      if (sec_latency[0] != LATENCY || !sec_switch[0])
        fail($sformatf("the first sector after det_rst_n: switched %b, pairs of up to %0d cycles", sec_switch[0],
                       sec_latency[0]));
      check_starts("after det_rst_n");
    end
  endtask

  task automatic test_load_zone();
    int seamless;
    int single;
    run_case(case_name);
    check_starts("across zone changes");

    // seamless switches, and one-sample sectors before another zone
    seamless = 0;
    single = 0;
    for (int sector = 1; sector < sector_total; sector++) begin
      if (sec_sos_cmd[sector] != sec_eos_cmd[sector - 1] + 1 || sec_zone[sector] == sec_zone[sector - 1])
        continue;
      if (sec_pause[sector] == 0 && sec_length[sector - 1] >= ZONE_LEAD)
        seamless++;
      if (sec_length[sector - 1] == 1 && sec_state[sector - 1] == CLOSED_EOS) begin
        single++;
        if (sec_pause[sector] == 0)
          fail($sformatf("case %s: sector %0d in zone %0d, named with the one-sample sector before it, did not wait",
                         case_name, sector, sec_zone[sector]));
      end
    end
    $display("%0d switching starts directly behind the sector before, %0d after a one-sample sector", seamless, single);
    if (seamless < 4 || single < 3 || start_waits != 0)
      fail($sformatf("case %s: %0d seamless switching starts, %0d after one-sample sectors, %0d starts waited",
                     case_name, seamless, single, start_waits));
  endtask

  task automatic test_load_rewrite();
    int reloaded;
    status_checks = 1'b1;
    run_case(case_name);
    reloaded = check_reloaded_starts();
    check_starts("after table writes");
    $display("%0d starts after a table write to their zone, %0d writes to the zone in use, %0d to a loaded spare",
             reloaded, in_use_writes, spare_writes);
    $display("%0d STATUS reads after firmware writes", status_reads);
    if (reloaded < 2 || in_use_writes == 0 || spare_writes == 0 || status_reads < 2)
      fail($sformatf("case %s lacks a write to the zone in use or to a loaded spare before its start", case_name));
  endtask

  task automatic test_load_reload();
    int reloaded;
    status_checks = 1'b1;
    run_case(case_name);
    reloaded = check_reloaded_starts();
    check_starts("after CONTROL.RELOAD");
    $display("%0d starts after CONTROL.RELOAD, %0d STATUS reads", reloaded, status_reads);
    if (reloaded < 3 || status_reads < 3)
      fail($sformatf("case %s has too few starts after CONTROL.RELOAD", case_name));
  endtask

  // Sectors 1 to 5 get their zone named 5 down to 1 edges before their smp_sos sample, and a sector
  // behind a short one has it named as the short one's smp_sos sample is offered.
  task automatic test_zone_late();
    int single;
    load_case(case_name);
    for (int sector = 1; sector <= 5; sector++)
      cs_lead[sector] = ZONE_LEAD - sector;
    run_loaded_case();
    check_starts("counted from the edge that took its sample");
    for (int sector = 1; sector <= 5 && sector < sector_total; sector++)
      if (sec_pause[sector] != sector)
        fail($sformatf("case %s: sector %0d with its zone named %0d edges ahead waited %0d edges, not %0d", case_name,
                       sector, cs_lead[sector], sec_pause[sector], sector));
    single = 0;
    for (int sector = 1; sector < sector_total; sector++) begin
      $display("sector %0d: zone %0d, %0d samples, switched %b, paused %0d edges", sector, sec_zone[sector],
               sec_length[sector], sec_switch[sector], sec_pause[sector]);
      if (sec_length[sector - 1] <= 3 && sec_zone[sector] != sec_zone[sector - 1]) begin
        single++;
        if (sec_pause[sector] == 0)
          fail($sformatf("case %s: sector %0d after a %0d-sample sector did not wait for its zone", case_name, sector,
                         sec_length[sector - 1]));
      end
    end
    if (single < 3 || start_pauses < 8)
      fail($sformatf("case %s: %0d starts behind short sectors, %0d pauses", case_name, single, start_pauses));
  endtask

  // RESETS AT ODD TIMES AND GAP-FREE STREAMS
  task automatic det_edge_lead(input real lead);
    @(posedge det_clk);
    #(det_period - lead);
  endtask

  task automatic fab_edge_lead(input real lead);
    @(posedge fab_clk);
    #(FAB_PERIOD - lead);
  endtask

  task automatic apb_edge_lead(input real lead);
    @(posedge pclk);
    #(APB_PERIOD - lead);
  endtask

  // det_rst_n in the middle of a long sector whose source goes on without smp_sos, then a sector of
  // the same case that starts from a clean history at the reset scale
  task automatic test_reset_live();
    int broken;
    int restart;
    int first;
    int clears;
    int stalls_before_restart;
    bit played;
    load_case(case_name);
    broken = -1;
    for (int sector = 0; sector < case_sector_total; sector++)
      if (cs_length[sector] >= 20 + 2 * IN_FLIGHT_LIMIT && cs_close[sector] == CLOSED_EOS) begin
        broken = sector;
        break;
      end
    restart = -1;
    for (int sector = broken + 1; broken >= 0 && sector < case_sector_total; sector++)
      if (cs_length[sector] >= WINDOW && cs_close[sector] == CLOSED_EOS && cs_clean_start[sector]
          && cs_scale[sector] == 2 && cs_table_cmd[sector] <= cs_eos_cmd[broken]) begin
        restart = sector;
        break;
      end
    if (restart < 0) begin
      fail($sformatf("case %s has no long sector followed by a clean-start sector at scale 2", case_name));
      return;
    end
    $display("det_rst_n inside sector %0d (%0d samples, zone %0d), then sector %0d (%0d samples, zone %0d)", broken,
             cs_length[broken], cs_zone[broken], restart, cs_length[restart], cs_zone[restart]);

    start_case();
    live_through_reset = 1'b1;
    played = 1'b0;
    @(negedge det_clk);
    fork
      begin
        drive_commands(0, cs_eos_cmd[broken]);
        stalls_before_restart = ready_stalls;
        drive_commands(cs_sos_cmd[restart], cs_eos_cmd[restart]);
        played = 1'b1;
      end
    join_none

    // reset a third of a cycle after an edge, with both streams moving
    wait (samples_kept >= cs_first_ordinal[broken] + 20);
    @(posedge det_clk);
    #(det_period * 0.37);
    clears = det_clears;
    det_rst_n = 1'b0;
    wait (det_clears != clears);

    // only the restart sector is owed from here on
    first = cs_first_ordinal[restart];
    for (int pair = 0; pair < cs_length[restart]; pair++)
      exp_mem[pair] = exp_mem[first + pair];
    exp_count = cs_length[restart];
    repeat (4) @(posedge pclk);
    #(APB_PERIOD * 0.61);
    det_rst_n = 1'b1;

    wait (played);
    cnt_mem[0] = {16'h0, 16'd1, 16'd0, 16'(drops_seen)};
    finish_case();
    live_through_reset = 1'b0;
    $display("%0d samples of the broken sector dropped after the reset, %0d cycles of smp_ready low meanwhile",
             drops_seen, stalls_before_restart);
    if (drops_seen <= IN_FLIGHT_LIMIT)
      fail($sformatf("only %0d samples were dropped after the reset, not more than %0d", drops_seen, IN_FLIGHT_LIMIT));
    if (stalls_before_restart != READY_EDGE - 3)
      fail($sformatf("smp_ready low at %0d edges among the dropped samples, not %0d up to the eighth after release",
                     stalls_before_restart, READY_EDGE - 3));
    if (sector_total != 1 || sec_pairs[0] != cs_length[restart])
      fail($sformatf("%0d sectors and %0d pairs after the reset, expected one sector of %0d", sector_total,
                     sector_total > 0 ? sec_pairs[0] : 0, cs_length[restart]));
  endtask

  // Each reset is asserted and released at several points of its clock cycle while traffic runs. The
  // monitors check the edge counts and that the handshake outputs move only at their own edges.
  task automatic test_reset_edges();
    real det_leads [5];
    real fab_leads [4];
    real apb_leads [4];
    int dropped;
    int clears;
    int window_total;
    int aborted;
    int late;
    det_leads = '{0.01, 0.2, det_period / 2.0, 0.9, det_period - 0.01};
    fab_leads = '{0.01, 0.4, FAB_PERIOD / 2.0, FAB_PERIOD - 0.01};
    apb_leads = '{0.01, 3.3, APB_PERIOD / 2.0, APB_PERIOD - 0.01};
    load_case(case_name);
    if (!case_leading_tables_only || case_first_sample < 0)
      fail($sformatf("case %s must begin with table writes and then samples", case_name));
    start_case();
    driver_busy = 1'b1;
    @(negedge det_clk);
    fork
      drive_commands(0);
    join_none
    wait (samples_kept >= 20);

    // fab_rst_n with a beat at every edge
    fab_valid_permille = 1000;
    foreach (fab_leads[i]) begin
      dropped = fab_beats_dropped;
      fab_edge_lead(fab_leads[i]);
      fab_rst_n = 1'b0;
      repeat (3 + i % 2) @(posedge fab_clk);
      fab_edge_lead(fab_leads[(i + 1) % 4]);
      fab_rst_n = 1'b1;
      repeat (6) @(posedge fab_clk);
      if (fab_beats_dropped - dropped < 3)
        fail($sformatf("fab_rst_n %0.2f ns before an edge dropped %0d beats", fab_leads[i],
                       fab_beats_dropped - dropped));
    end
    fab_valid_permille = 550;

    // presetn, with an ID read that completes at the first, second or third edge after it
    apb_claim(OWNER_TEST);
    foreach (apb_leads[i]) begin
      late = i % 3;
      @(posedge pclk);
      fork
        begin
          repeat (2 - late) @(posedge pclk);
          #(APB_PERIOD - apb_leads[i]);
          presetn = 1'b0;
        end
        begin
          @(posedge pclk);
          #1;
          apb_setup(1'b0, ADDR_ID, 32'h0, 4'h0);
          @(posedge pclk);
          #1;
          apb_penable = 1'b1;
          @(posedge pclk);
          #1;
          if (apb_seen_ready !== 1'b1 || apb_seen_error !== 1'b0 || apb_seen_rdata !== ID_VALUE)
            fail($sformatf("ID read ending at edge %0d after presetn: pready %b, pslverr %b, data %08h", late + 1,
                           apb_seen_ready, apb_seen_error, apb_seen_rdata));
          apb_idle();
        end
      join
      repeat (3) @(posedge pclk);
      apb_edge_lead(apb_leads[(i + 2) % 4]);
      presetn = 1'b1;
      staging_shadow = 32'h0;
      id_read_after_presetn(1 + i % 4);
      id_check(OWNER_TEST);
    end

    // presetn while a STATUS read waits on the crossing, the master giving it up
    for (int waits = 2; waits <= 5; waits++) begin
      @(posedge pclk);
      #1;
      apb_setup(1'b0, ADDR_STATUS, 32'h0, 4'h0);
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      repeat (waits) @(posedge pclk);
      #3.3;
      presetn = 1'b0;
      apb_idle();
      repeat (4) @(posedge pclk);
      #4.1;
      presetn = 1'b1;
      staging_shadow = 32'h0;
      id_read_after_presetn(1);
      reg_check(OWNER_TEST, ADDR_LLR_SCALE, {29'h0, scale_shadow}, "LLR_SCALE after a read given up in presetn");
    end
    apb_release(OWNER_TEST);
    if (!driver_busy)
      fail("presetn and fab_rst_n were not applied in mid-traffic");

    // det_rst_n, the case starting again after each release, with a STATUS read that it meets at a
    // later point of the crossing each time
    window_total = 0;
    aborted = 0;
    foreach (det_leads[i]) begin
      wait (pairs_taken >= 40);
      apb_claim(OWNER_TEST);
      fork
        forked_read(ADDR_STATUS);
      join_none
      repeat (i) @(posedge pclk);
      det_edge_lead(det_leads[i]);
      clears = det_clears;
      window_pairs = 0;
      det_rst_n = 1'b0;
      wait (det_clears != clears);
      window_total += window_pairs;
      wait (fork_done);
      apb_release(OWNER_TEST);
      if (fork_error)
        aborted++;
      else if (fork_rdata[31:14] != 0 || fork_rdata[7:4] != 0)
        fail($sformatf("STATUS reads %08h, with reserved bits set", fork_rdata));
      driver_abort = 1'b1;
      wait (!driver_busy);
      name_first_zone(case_first_sample);
      repeat (4) @(posedge pclk);
      det_edge_lead(det_leads[(i + 2) % 5]);
      det_rst_n = 1'b1;
      driver_abort = 1'b0;
      start_case();
      driver_busy = 1'b1;
      fork
        drive_commands(case_first_sample);
      join_none
    end
    wait (!driver_busy);
    finish_case();
    $display("%0d LLR pairs taken between det_rst_n and the closing of the ports", window_total);
    $display("%0d of %0d STATUS reads met by det_rst_n ended with apb_pslverr", aborted, $size(det_leads));
    if (aborted == 0)
      fail("no STATUS read waiting on the crossing was ended by det_rst_n");
    if (window_total == 0)
      fail("no LLR pair was taken in the edges between det_rst_n and the closing of the ports");
  endtask

  // The source offers its next sample at every edge across zone loads and drain holds, and the sink is
  // always ready. With zone_changes the case must hold zone loads and drain holds, else every sector
  // length from 1 to 17.
  task automatic test_gapless(input bit zone_changes);
    int zone_loads;
    int back_to_back [1:WINDOW];
    bit joined;
    run_case(case_name);
    if (source_gaps != 0)
      fail($sformatf("smp_valid fell %0d times inside a run of samples", source_gaps));
    zone_loads = 0;
    for (int length = 1; length <= WINDOW; length++)
      back_to_back[length] = 0;
    for (int sector = 1; sector < sector_total; sector++) begin
      joined = sec_sos_cmd[sector] <= sec_eos_cmd[sector - 1] + 1;
      if (joined && sec_switch[sector] && sec_zone[sector] != sec_zone[sector - 1])
        zone_loads++;
      if (joined && sec_state[sector] == CLOSED_EOS && sec_length[sector] <= WINDOW && sector + 1 < sector_total
          && sec_sos_cmd[sector + 1] == sec_eos_cmd[sector] + 1)
        back_to_back[sec_length[sector]]++;
    end
    $display("case %s played gap-free: %0d zone switches, %0d drain holds, smp_ready low at %0d edges with a sample",
             case_name, zone_loads, drain_holds, ready_stalls);
    if (zone_changes) begin
      if (zone_loads == 0 || drain_holds == 0)
        fail($sformatf("case %s gives too few zone loads or drain holds for this test", case_name));
    end else
      for (int length = 1; length <= WINDOW; length++)
        if (back_to_back[length] == 0)
          fail($sformatf("case %s has no %0d-sample sector between two others without a gap", case_name, length));
  endtask

  // A cut into another zone whose zone is named only at the edge before it, after a zone that neither
  // set holds. The loader is still reading that zone when the cut is taken, so the cut waits in E0 and
  // its own load begins once the loader is free.
  task automatic test_cut_late();
    int cuts;
    int decoy;
    load_case(case_name);
    cuts = 0;
    for (int sector = 1; sector < case_sector_total; sector++) begin
      if (cs_close[sector - 1] != CLOSED_CUT || cs_zone[sector] == cs_zone[sector - 1])
        continue;
      decoy = -1;
      for (int zone = 63; zone >= 0; zone--)
        if (case_zone_used[zone] && zone != cs_zone[sector] && zone != cs_zone[sector - 1])
          decoy = zone;
      if (decoy < 0)
        continue;
      cs_lead[sector] = 1;
      cs_decoy[sector] = decoy;
      cuts++;
    end
    run_loaded_case();
    if (cuts < 2 || start_waits != cuts)
      fail($sformatf("case %s: %0d cuts into another zone with a decoy, %0d waited in E0", case_name, cuts,
                     start_waits));
    for (int sector = 0; sector < sector_total; sector++) begin
      if (sector > 0 && sec_state[sector - 1] == CLOSED_CUT) begin
        $display("cut of sector %0d into zone %0d: waited %0d edges in E0", sector, sec_zone[sector], sec_wait[sector]);
        if (sec_wait[sector] == 0)
          fail($sformatf("case %s: the cut of sector %0d did not wait for its set", case_name, sector));
      end else if (sec_state[sector] == CLOSED_EOS && sec_latency[sector] > LATENCY)
        fail($sformatf("case %s: sector %0d (%0d samples) has a pair of %0d cycles, more than %0d", case_name, sector,
                       sec_length[sector], sec_latency[sector], LATENCY));
    end
  endtask

  // SHORT SECTORS, GAP-FREE
  // largest latency of each sector's pairs, from the edge that took the sample
  function automatic void check_latency();
    for (int sector = 0; sector < sector_total; sector++)
      if (sec_latency[sector] > LATENCY)
        fail({$sformatf("case %s: sector %0d (%0d samples) has a pair of %0d cycles ", case_name, sector,
                        sec_length[sector], sec_latency[sector]),
              $sformatf("from the edge that took its sample, more than %0d", LATENCY)});
    if (source_gaps != 0 || open_gaps != 0 || sink_stalls != 0)
      fail($sformatf("case %s: smp_valid fell %0d times in a run of samples and %0d times in a sector, %s %0d edges",
                     case_name, source_gaps, open_gaps, "llr_ready low with a pair at", sink_stalls));
  endfunction

  // A sector of N samples behind one of A holds its eos sample in E0 until the tail of the one before
  // has drained, which is min(A, 17) - N edges, and the next start waits as long for smp_ready. No pair
  // of any sector takes more than 24 cycles.
  task automatic test_drain_short();
    int ahead;
    int behind;
    int expected;
    int covered [1:WINDOW - 1];
    run_case(case_name);
    check_latency();
    for (int length = 1; length < WINDOW; length++)
      covered[length] = 0;
    for (int sector = 1; sector + 1 < sector_total; sector++) begin
      ahead = sector - 1;
      behind = sector + 1;
      if (sec_state[ahead] != CLOSED_EOS || sec_state[sector] != CLOSED_EOS || sec_length[sector] >= WINDOW
          || sec_sos_cmd[sector] != sec_eos_cmd[ahead] + 1 || sec_sos_cmd[behind] != sec_eos_cmd[sector] + 1
          || sec_hold[ahead] != 0)
        continue;
      expected = (sec_length[ahead] < WINDOW ? sec_length[ahead] : WINDOW) - sec_length[sector];
      if (expected < 0)
        expected = 0;
      if (sec_hold[sector] != expected || sec_pause[behind] != expected)
        fail({$sformatf("case %s: sector %0d of %0d samples behind one of %0d was held %0d edges in E0 ", case_name,
                        sector, sec_length[sector], sec_length[ahead], sec_hold[sector]),
              $sformatf("and the next start waited %0d, not %0d", sec_pause[behind], expected)});
      if (sec_length[ahead] >= WINDOW)
        covered[sec_length[sector]]++;
      if (expected > 0)
        $display("sector of %0d samples behind one of %0d: held %0d edges, next start waited %0d, %s %0d cycles",
                 sec_length[sector], sec_length[ahead], sec_hold[sector], sec_pause[behind], "pairs of up to",
                 sec_latency[sector] > sec_latency[behind] ? sec_latency[sector] : sec_latency[behind]);
    end
    for (int length = 1; length < WINDOW; length++)
      if (covered[length] == 0)
        fail($sformatf("case %s has no %0d-sample sector between two sectors of %0d or more", case_name, length,
                       WINDOW));
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // Sectors of 1 to 8 samples alternate between two zones, and the source names each zone at the edge
  // that takes the smp_sos sample ahead of it. The loader reads the set from the edge after that take, so a
  // start behind a sector of N samples waits 6 - N edges, never more than 5. Behind a sector held h edges
  // in E0 for a drain it waits the larger of h and 6 - N, since the held start does not lock the spare.
  task automatic test_zone_short();
    int idle_max;
    int expected;
    int previous;
    int hold;
    int held_short;
    int held_long;
    int covered [1:8];
    int longest [1:8];
    load_case(case_name);
    for (int sector = 0; sector < case_sector_total; sector++)
      cs_lead[sector] = NEVER;
    run_loaded_case();
    check_latency();
    for (int length = 1; length <= 8; length++) begin
      covered[length] = 0;
      longest[length] = 0;
    end
    held_short = 0;
    held_long = 0;
    idle_max = sector_total > 0 ? sec_pause[0] : 0;
    for (int sector = 1; sector < sector_total; sector++) begin
      previous = sec_length[sector - 1];
      hold = sec_hold[sector - 1];
      if (sec_sos_cmd[sector] != sec_eos_cmd[sector - 1] + 1 || sec_state[sector - 1] != CLOSED_EOS
          || sec_zone[sector] == sec_zone[sector - 1] || !sec_switch[sector]) begin
        fail({$sformatf("case %s: sector %0d in zone %0d is not a switching start right behind ", case_name, sector,
                        sec_zone[sector]),
              "a closed sector in another zone"});
        continue;
      end

      // wait for the set, or for the drain hold of the sector ahead
      expected = LOAD_TIME + 1 - previous;
      if (expected < hold)
        expected = hold;
      if (expected < 0)
        expected = 0;
      if (sec_pause[sector] != expected)
        fail($sformatf("case %s: sector %0d after a %0d-sample sector held %0d edges waited %0d edges, not %0d",
                       case_name, sector, previous, hold, sec_pause[sector], expected));
      if (sec_pause[sector] > (hold > START_IDLE ? hold : START_IDLE))
        fail($sformatf("case %s: sector %0d in zone %0d after a %0d-sample sector held %0d edges waited %0d, %s",
                       case_name, sector, sec_zone[sector], previous, hold, sec_pause[sector],
                       $sformatf("more than %0d", hold > START_IDLE ? hold : START_IDLE)));
      if (sec_pause[sector] > hold && sec_pause[sector] > idle_max)
        idle_max = sec_pause[sector];

      if (hold > 0) begin
        if (previous == 1 && sec_switch[sector - 1] && hold < START_IDLE)
          held_short++;
        if (previous == 1 && sec_switch[sector - 1] && hold >= START_IDLE)
          held_long++;
        $display("start after a %0d-sample sector held %0d edges in E0: waited %0d edges, pairs of up to %0d cycles",
                 previous, hold, sec_pause[sector], sec_latency[sector]);
      end else if (previous <= 8) begin
        covered[previous]++;
        if (sec_pause[sector] > longest[previous])
          longest[previous] = sec_pause[sector];
      end
    end
    for (int length = 1; length <= 8; length++) begin
      $display("after %0d-sample sectors: %0d starts in the other zone, waiting up to %0d edges", length,
               covered[length], longest[length]);
      if (covered[length] < 2)
        fail($sformatf("case %s has fewer than two starts after a %0d-sample sector", case_name, length));
    end
    if (held_short == 0 || held_long == 0)
      fail($sformatf("case %s: %0d starts behind a switching one-sample sector held under %0d edges, %0d %s",
                     case_name, held_short, START_IDLE, held_long, "held longer"));
    $display("FIGURE start_idle_edges %0d", idle_max);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // WATCHDOG
  initial begin
    #1;
    forever begin
      #1000;
      if (watchdog_ns > 0.0 && $realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        $finish;
      end
    end
  end

  // MAIN
  function automatic void clear_test_state();
    driver_abort = 1'b0;
    driver_busy = 1'b0;
    sample_cmd = 0;
    expect_valid_next = 1'b0;
    sink_stall_left = 0;
    long_stall_left = 0;
    long_stall_next = 0;
    for (int stall = 0; stall < 2; stall++) begin
      long_stall_at[stall] = -1;
      long_stall_first[stall] = 0;
      long_stall_last[stall] = -1;
    end
    fork_done = 1'b0;
    fork_error = 1'b0;
    quiet_first = -1;
    quiet_last = -2;
    hook_mid_write = -1;
    hook_status_after = -1;
    hook_mid_reload = -1;
    hook_sweep_first = -1;
    hook_count = 0;
    status_checks = 1'b0;
    status_reads = 0;
    in_use_writes = 0;
    spare_writes = 0;
    zone_override = -1;
    fab_manual = 1'b0;
    fab_valid_permille = 550;
    fab_marker = '0;
    fab_marker_seen = 1'b0;
    live_through_reset = 1'b0;
    case_live = 1'b0;
    flush_detector();
    reset_scoreboard();
  endfunction

  function automatic void configure(input string name);
    test_name = name;
    case_name = name;
    src_gap_permille = 10;
    src_gap_max = 4;
    sink_stall_permille = 10;
    sink_stall_max = 4;
    background_wanted = 1'b1;
    case (name)
      "workload": begin
        src_gap_permille = 0;
        sink_stall_permille = 0;
      end
      "stalls": begin
        case_name = "stress";
        src_gap_permille = 25;
        src_gap_max = 12;
        sink_stall_permille = 25;
        sink_stall_max = 12;
      end
      "short", "framing", "fullscale", "scaling", "random", "drops", "lengths": ;
      "det_reset": begin
        case_name = "short";
        src_gap_permille = 0;
        background_wanted = 1'b0;
      end
      "apb_reset":
        case_name = "fullscale";
      "fab_reset":
        case_name = "stress";
      "tables": begin
        case_name = "scaling";
        src_gap_permille = 0;
        sink_stall_permille = 0;
        background_wanted = 1'b0;
      end
      "reset_live", "reset_edges": begin
        case_name = name == "reset_live" ? "stress" : "workload";
        src_gap_permille = 0;
        background_wanted = 1'b0;
      end
      "zone_gapless", "gapless": begin
        case_name = name == "gapless" ? "lengths" : "stress";
        src_gap_permille = 0;
        sink_stall_permille = 0;
      end
      "drain_short", "zone_short": begin
        src_gap_permille = 0;
        sink_stall_permille = 0;
      end
      "cut_late": begin
        case_name = "zones";
        src_gap_permille = 0;
        sink_stall_permille = 0;
      end
      "load_reset", "load_zone", "load_rewrite", "load_reload", "zone_late": begin
        case (name)
          "load_reset", "load_zone": case_name = "zones";
          "load_rewrite": case_name = "rewrite";
          "load_reload": case_name = "reload";
          default: case_name = "late";
        endcase
        src_gap_permille = 0;
        sink_stall_permille = 0;
        background_wanted = name != "load_reset";
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endfunction

  // every domain reset together, released one after the other
  task automatic reset_all();
    det_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    presetn = 1'b0;
    #100;
    @(negedge det_clk);
    det_rst_n = 1'b1;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    staging_shadow = 32'h0;
    repeat (4) @(posedge pclk);
  endtask

  initial begin
    string list;
    string tests [$];
    int mark;
    error_count = 0;
    first_error = "";
    det_cycle = 0;
    det_reset_edges = 0;
    det_checks = 1'b0;
    det_reset_seen = 4'b0;
    det_clears = 0;
    last_clear_edge = -10;
    window_pairs = 0;
    smp_fired = 1'b0;
    gap_total = 0;
    last_stall_edge = -1;
    last_valid_low_edge = 0;
    prev_llr_valid = 1'b0;
    prev_llr_ready = 1'b0;
    prev_pair = '0;
    fab_reset_edges = 0;
    fab_checks = 1'b0;
    fab_beats_out = 0;
    fab_beats_dropped = 0;
    {fab_v0, fab_v1, fab_v2, fab_r0, fab_r1, fab_r2} = '0;
    apb_checks = 1'b0;
    apb_reset_edges = 0;
    apb_reset_seen = 4'b0;
    apb_owner = 0;
    apb_depth = 0;
    edges_armed = 1'b0;
    handshake_changes = 0;
    staging_shadow = 32'h0;
    loader_busy_seen = 1'b0;
    zone_seen = 0;
    named_zone = 0;
    zone_named = 1'b0;
    zone_override = -1;
    sos_offer_edge = 0;
    write_pending = 1'b0;
    write_answered = 1'b0;
    write_refused = 1'b0;
    write_reload = 1'b0;
    write_zone = -1;
    for (int word = 0; word < 2048; word++)
      table_known[word] = 1'b0;
    background_on = 1'b0;
    watchdog_ns = 0.0;
    clear_test_state();

    det_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    source_idle();
    apb_idle();

    // run settings; a comma-separated list runs its tests one after the other
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    mark = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        tests.push_back(list.substr(mark, index - 1));
        mark = index + 1;
      end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    zone_lead = ZONE_LEAD;
    void'($value$plusargs("zone_lead=%d", zone_lead));
    if (zone_lead < 1)
      fail($sformatf("+zone_lead=%0d: the source must name a zone at least one edge before its sector", zone_lead));
    void'($urandom(seed));
    trace_first = -1;
    trace_last = -2;
    void'($value$plusargs("trace_first=%d", trace_first));
    void'($value$plusargs("trace_last=%d", trace_last));
    #50;
    edges_armed = 1'b1;

    foreach (tests[number]) begin
      configure(tests[number]);
      if (tests.size() == 1)
        void'($value$plusargs("case=%s", case_name));
      $display("test %s, case %s, seed %0d, zone lead %0d, det_clk period %0.3f ns", test_name, case_name, seed,
               zone_lead, det_period);
      watchdog_ns = $realtime + 200000.0;
      clear_test_state();
      reset_all();
      background_on = background_wanted;

      case (test_name)
        "workload": test_workload();
        "stalls": test_stalls();
        "det_reset": test_det_reset();
        "apb_reset": test_apb_reset();
        "fab_reset": test_fab_reset();
        "tables": test_tables();
        "reset_live": test_reset_live();
        "reset_edges": test_reset_edges();
        "zone_gapless": test_gapless(1'b1);
        "gapless": test_gapless(1'b0);
        "load_reset": test_load_reset();
        "load_zone": test_load_zone();
        "load_rewrite": test_load_rewrite();
        "load_reload": test_load_reload();
        "zone_late": test_zone_late();
        "drain_short": test_drain_short();
        "zone_short": test_zone_short();
        "cut_late": test_cut_late();
        default: run_case(case_name);
      endcase

      background_on = 1'b0;
      wait (apb_owner == 0);
      repeat (4) @(posedge pclk);
      case_live = 1'b0;
    end

    if (fab_beats_out == 0)
      fail("no fabric beat was checked");
    $display("fabric beats checked: %0d, handshake output changes checked: %0d, simulated %0.1f us", fab_beats_out,
             handshake_changes, $realtime / 1000.0);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  end

endmodule
