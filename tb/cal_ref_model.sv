module cal_ref_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        adc_valid,
  input  logic [1:0]  adc_range,
  input  logic [13:0] adc_p0a,
  input  logic [13:0] adc_p0b,
  input  logic [13:0] adc_p1a,
  input  logic [13:0] adc_p1b,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  input  logic        dut_ring_out_valid,
  input  logic [7:0]  dut_ring_out_data,
  output logic        out_valid,
  output logic [15:0] out_p0,
  output logic [15:0] out_p1,
  output logic [5:0]  dither_p0a,
  output logic [5:0]  dither_p0b,
  output logic [5:0]  dither_p1a,
  output logic [5:0]  dither_p1b,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data
);
  timeunit 1ns;
  timeprecision 1fs;

  localparam int TAPS = cal_pkg::TAPS;
  localparam int DEPTH = 64;                         // history depth in cycles
  localparam int UPDATE_LOG = 4096;                  // edges kept in the update log
  localparam int ENTRIES = 22;
  localparam int OFFSET [4] = '{-1, 1, -2, 2};

  // ARITHMETIC
  function automatic int rnd(input int v, input int k);
    int a;
    int q;
    if (k == 0) return v;
    a = (v < 0) ? -v : v;
    q = (a + (1 << (k - 1))) >>> k;
    return (v < 0) ? -q : q;
  endfunction

  function automatic int sat(input int v, input int bits);
    int hi;
    int lo;
    hi = (1 << (bits - 1)) - 1;
    lo = -(1 << (bits - 1));
    if (v > hi) return hi;
    if (v < lo) return lo;
    return v;
  endfunction

  function automatic int sgn(input int v);
    return (v > 0) ? 1 : ((v < 0) ? -1 : 0);
  endfunction

  function automatic int top12(input int working);
    return working >>> 12;
  endfunction

  function automatic int code14(input logic [13:0] v);
    return int'($signed(v));
  endfunction

  function automatic logic [22:0] lfsr_steps(input logic [22:0] s);
    logic [22:0] r;
    r = s;
    for (int i = 0; i < 6; i++) r = {r[21:0], r[22] ^ r[17]};
    return r;
  endfunction

  function automatic int dither_code(input logic [22:0] s);
    int v;
    v = int'($signed(s[5:0]));
    return (v == -32) ? 0 : v;
  endfunction

  function automatic int delay_of(input logic [2:0] raw);
    int k;
    k = int'($signed(raw));
    if (k > 2) k = 2;
    if (k < -2) k = -2;
    return k;
  endfunction

  function automatic bit entry_mapped(input int entry);
    if (entry == 20 || entry == 21) return 1;
    if (entry >= 20) return 0;
    return (entry % 5) <= TAPS;
  endfunction

  // SAMPLE DOMAIN STATE
  int          edge_number;                          // clk edge count
  int          last_reset;                           // last clk edge taken in reset
  bit          sample_ready;                         // reset has acted, outputs defined
  int          reset_edges;
  logic        sample_reset_stage1;
  logic        sample_reset_stage2;
  wire         sample_reset = !sample_reset_stage2;

  logic        capture_valid   [DEPTH];
  logic [1:0]  capture_tag   [DEPTH];
  int          capture_code   [2][2][DEPTH];
  int          capture_dither   [2][2][DEPTH];
  logic [22:0] lfsr    [2];
  int          dither_history    [2][DEPTH];

  logic        corr_en;
  logic        learn_en;
  logic        dither_en;
  logic        sat_hold;
  logic [2:0]  delay_r;
  logic [2:0]  dlat_a;
  logic [2:0]  dlat_b;
  logic [3:0]  mu_r;
  logic        run_r;
  logic        sat_flag;
  bit          sat_clear;                            // a write of 1 to SAT lands at this edge

  logic        corr_en_history    [DEPTH];
  logic        dither_en_history    [DEPTH];
  logic [2:0]  delay_history [DEPTH];
  logic [3:0]  mu_history    [DEPTH];
  logic        run_history   [DEPTH];
  logic        switch_history    [DEPTH];
  int          tap_history   [2][2][5][DEPTH];
  int          centre_history   [2][DEPTH];
  int          active_history   [DEPTH];             // ACT at each edge
  int          set_centre_history [4][2][DEPTH];

  int          aligned_code    [2][2][DEPTH];
  int          aligned_dither    [2][2][DEPTH];
  logic        aligned_valid    [2][2][DEPTH];
  logic [1:0]  aligned_tag    [2][2][DEPTH];
  logic        pair_valid      [2][DEPTH];
  logic [1:0]  pair_tag      [2][DEPTH];
  int          pair_error   [2][DEPTH];
  logic        pair_clipped  [2][DEPTH];

  int          working       [ENTRIES];
  int          slot    [3][ENTRIES];
  int          slot_of [4];                          // -1 for the active set
  int          active_set;
  int          tap     [2][2][5];

  // sample side of the handshake
  logic        request_sync1;
  logic        request_sync2;
  logic        ring_reset_sync1;
  logic        ring_reset_sync2;
  logic        ack;
  logic [23:0] capture;
  bit          held;                                 // a taken coefficient write waits for an edge without a switch
  logic [7:0]  held_addr;
  logic [23:0] held_data;

  // bench visibility
  int          updates_done;
  int          switches_done;
  int          landings;
  int          held_landings;
  int          landing_edge   [$];
  int          landing_due    [$];
  int          attempt_due;                          // first edge a pending coefficient write was due, or -1
  int          ctrl_land_edge;
  int          last_update_edge;
  int          last_cross_edge;
  logic        cross_history     [DEPTH];            // an update moved some top 12 bits at this edge
  int          clipped_pairs;
  int          centre_stops;                         // pairs stopped only because ACT at u + 6 was another set
  int          centre_wrong_signs;                   // of those, pairs whose sign against that centre differs
  int          saturated_updates;
  bit          updated_at     [UPDATE_LOG];          // some entry of W took an update at this edge
  int          write_wins;                           // ring writes that dropped an update due on their entry
  int          sat_set_edge;                         // last edge with a clamped update that landed
  int          sat_entries;                          // entries clamped at that edge, one bit each
  int          sat_clamps;                           // clamped updates that landed
  int          sat_dropped_edge;                     // last edge a ring write dropped a clamped update
  int          sat_dropped_entries;
  int          switch_drop_edge;                     // last switch edge with a valid pair's update due
  int          state_land_edge;                      // last edge a STATE write landed
  int          fetch_edge;                           // last edge a fetch captured its value
  int          sat_clear_edge;                       // last edge a STATE write with bit 5 landed
  int          run_fall_edge;                        // last edge at which RUN fell
  int          run_rise_edge;                        // last edge at which RUN rose
  int          landing_set    [$];
  int          landing_active    [$];                // active set before the landing edge
  int          switch_edge [$];
  int          switch_from [$];
  int          switch_to   [$];

  // RING DOMAIN STATE
  logic        ring_reset_stage1;
  logic        ring_reset_stage2;
  wire         ring_reset = !ring_reset_stage2;
  bit          ring_ready;
  int          ring_reset_edges;
  int          ring_edge_number;
  int          count;
  bit          seen_idle;
  logic [3:0]  frame_command;
  bit          frame_executes;
  logic [7:0]  frame_address;
  logic [7:0]  frame_data;
  logic [7:0]  stage_lo;
  logic [7:0]  stage_mid;
  logic [23:0] hold;
  bit          status_done;
  bit          status_dropped;
  bit          status_sample_reset;
  int          handshake;                            // 0 idle, 1 request, 2 wait for acknowledge low
  logic        request;
  logic [7:0]  req_addr;
  logic [23:0] req_data;
  logic        req_write;
  logic        acknowledge_sync1;
  logic        acknowledge_sync2;
  logic        sample_reset_sync1;
  logic        sample_reset_sync2;

  // outcomes that may go either way
  realtime     step_delay = 2e-6;
  realtime     rst_fall_time = -1e9;
  realtime     rst_rise_time = -1e9;
  logic [3:0]  status_open;                          // STATUS bits not yet known
  bit          hold_open;
  bit          read_zero_pending;
  logic [7:0]  read_zero_seen;
  logic [23:0] hold_cand_a;
  logic [23:0] hold_cand_b;
  bit          hold_branch;                          // the HOLD candidates are the two outcomes of a cut write
  int          race_count;

  int          errors;
  int          ring_bytes_checked;
  int          status_ok;
  int          status_busy;
  int          status_in_reset;
  int          status_error;
  int          alt_resolved;
  int          other_status_answer;              // the design took the other allowed outcome
  int          other_status_bits;
  int          other_hold;
  int          other_register;

  // both outcomes of a write cut by a ring reset
  typedef struct {
    int          edge_number;
    int          last_reset;
    bit          sample_ready;
    int          reset_edges;
    logic        capture_valid [DEPTH];
    logic [1:0]  capture_tag [DEPTH];
    int          capture_code [2][2][DEPTH];
    int          capture_dither [2][2][DEPTH];
    logic [22:0] lfsr [2];
    int          dither_history [2][DEPTH];
    logic        corr_en;
    logic        learn_en;
    logic        dither_en;
    logic        sat_hold;
    logic [2:0]  delay_r;
    logic [2:0]  dlat_a;
    logic [2:0]  dlat_b;
    logic [3:0]  mu_r;
    logic        run_r;
    logic        sat_flag;
    bit          sat_clear;
    logic        corr_en_history [DEPTH];
    logic        dither_en_history [DEPTH];
    logic [2:0]  delay_history [DEPTH];
    logic [3:0]  mu_history [DEPTH];
    logic        run_history [DEPTH];
    logic        switch_history [DEPTH];
    int          tap_history [2][2][5][DEPTH];
    int          centre_history [2][DEPTH];
    int          active_history [DEPTH];
    int          set_centre_history [4][2][DEPTH];
    int          aligned_code [2][2][DEPTH];
    int          aligned_dither [2][2][DEPTH];
    logic        aligned_valid [2][2][DEPTH];
    logic [1:0]  aligned_tag [2][2][DEPTH];
    logic        pair_valid [2][DEPTH];
    logic [1:0]  pair_tag [2][DEPTH];
    int          pair_error [2][DEPTH];
    logic        pair_clipped [2][DEPTH];
    int          working [ENTRIES];
    int          slot [3][ENTRIES];
    int          slot_of [4];
    int          active_set;
    int          tap [2][2][5];
    logic        request_sync1;
    logic        request_sync2;
    logic        ring_reset_sync1;
    logic        ring_reset_sync2;
    logic        ack;
    logic [23:0] capture;
    bit          held;
    logic [7:0]  held_addr;
    logic [23:0] held_data;
    bit          cut_dropped;
    int          updates_done;
    int          switches_done;
    int          landings;
    int          held_landings;
    int          landing_edge [$];
    int          landing_due [$];
    int          attempt_due;
    int          ctrl_land_edge;
    int          last_update_edge;
    int          last_cross_edge;
    logic        cross_history [DEPTH];
    int          clipped_pairs;
    int          centre_stops;
    int          centre_wrong_signs;
    int          saturated_updates;
    bit          updated_at [UPDATE_LOG];
    int          write_wins;
    int          sat_set_edge;
    int          sat_entries;
    int          sat_clamps;
    int          sat_dropped_edge;
    int          sat_dropped_entries;
    int          switch_drop_edge;
    int          state_land_edge;
    int          fetch_edge;
    int          sat_clear_edge;
    int          run_fall_edge;
    int          run_rise_edge;
    int          landing_set [$];
    int          landing_active [$];
    int          switch_edge [$];
    int          switch_from [$];
    int          switch_to [$];
    logic        out_valid;
    logic [15:0] out_p0;
    logic [15:0] out_p1;
    logic [5:0]  dither_p0a;
    logic [5:0]  dither_p0b;
    logic [5:0]  dither_p1a;
    logic [5:0]  dither_p1b;
  } branch_t;

  branch_t     other_branch;                         // the outcome that the model does not show
  branch_t     swap_space;
  branch_t     before_edge;
  bit          branch_live;                          // both outcomes are still open
  bit          cut_open;                             // a cut write waits for the sample side
  int          cut_decision;                         // 1 the write acted at this edge, 2 it was dropped
  bit          cut_force;                            // the sample side acts in spite of the ring reset
  bit          cut_dropped;                          // the sample side ignores the request until it falls
  bit          shown_landed;                         // the outcome that the model shows has the write landed
  int          cut_results [4];                      // open, landed, dropped, alike in both outcomes
  int          cut_last;                             // outcome of the last cut write, as above
  int          cut_fork_edge;                        // edge at which the outcomes parted
  string       cut_shown_by;                         // the port that told the outcomes apart
  logic [7:0]  last_status;
  int          last_status_rcyc;
  bit          verbose;

  initial begin
    errors = 0;
    edge_number = 1000;
    ring_edge_number = 1000;
    last_reset = 0;
    sample_ready = 0;
    ring_ready = 0;
    reset_edges = 0;
    ring_reset_edges = 0;
    sample_reset_stage1 = 0;
    sample_reset_stage2 = 0;
    ring_reset_stage1 = 0;
    ring_reset_stage2 = 0;
    request_sync1 = 0;
    request_sync2 = 0;
    ring_reset_sync1 = 0;
    ring_reset_sync2 = 0;
    acknowledge_sync1 = 0;
    acknowledge_sync2 = 0;
    sample_reset_sync1 = 0;
    sample_reset_sync2 = 0;
    capture = 0;
    ack = 0;
    held = 0;
    held_addr = 0;
    held_data = 0;
    request = 0;
    req_addr = 0;
    req_data = 0;
    req_write = 0;
    updates_done = 0;
    attempt_due = -1;
    ctrl_land_edge = 0;
    last_update_edge = 0;
    last_cross_edge = 0;
    clipped_pairs = 0;
    centre_stops = 0;
    centre_wrong_signs = 0;
    saturated_updates = 0;
    write_wins = 0;
    sat_set_edge = 0;
    sat_entries = 0;
    sat_clamps = 0;
    sat_dropped_edge = 0;
    sat_dropped_entries = 0;
    switch_drop_edge = 0;
    state_land_edge = 0;
    fetch_edge = 0;
    sat_clear_edge = 0;
    run_fall_edge = 0;
    run_rise_edge = 0;
    sat_clear = 0;
    for (int i = 0; i < UPDATE_LOG; i++) updated_at[i] = 0;
    for (int i = 0; i < DEPTH; i++) cross_history[i] = 0;
    switches_done = 0;
    landings = 0;
    held_landings = 0;
    ring_bytes_checked = 0;
    status_ok = 0;
    status_busy = 0;
    status_in_reset = 0;
    status_error = 0;
    alt_resolved = 0;
    other_status_answer = 0;
    other_status_bits = 0;
    other_hold = 0;
    other_register = 0;
    last_status = 0;
    last_status_rcyc = 0;
    verbose = 0;
    status_open = 0;
    hold_open = 0;
    read_zero_pending = 0;
    read_zero_seen = 0;
    hold_cand_a = 0;
    hold_cand_b = 0;
    hold_branch = 0;
    race_count = 0;
    branch_live = 0;
    cut_open = 0;
    cut_decision = 0;
    cut_force = 0;
    cut_dropped = 0;
    shown_landed = 0;
    for (int i = 0; i < 4; i++) cut_results[i] = 0;
    cut_last = 0;
    cut_fork_edge = 0;
    cut_shown_by = "";
    for (int i = 0; i < DEPTH; i++) clear_history(i);
    sample_state_reset();
    ring_state_reset();
    out_valid = 0;
    out_p0 = 0;
    out_p1 = 0;
    ring_out_valid = 0;
    ring_out_data = 0;
  end

  function automatic void report(input string text);
    errors++;
    if (errors <= 30) $display("ERROR model t=%0t: %s", $realtime, text);
  endfunction

  // RESET SYNCHRONIZERS
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sample_reset_stage1 <= 0;
      sample_reset_stage2 <= 0;
    end else begin
      sample_reset_stage1 <= 1;
      sample_reset_stage2 <= sample_reset_stage1;
    end

  always @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n) begin
      ring_reset_stage1 <= 0;
      ring_reset_stage2 <= 0;
    end else begin
      ring_reset_stage1 <= 1;
      ring_reset_stage2 <= ring_reset_stage1;
    end

  always @(negedge rst_n) rst_fall_time = $realtime;
  always @(posedge rst_n) rst_rise_time = $realtime;

  function automatic bit in_sample_reset_window(input realtime now);
    realtime span;
    span = 80.0 + 0.5;
    return (now > rst_fall_time && now <= rst_fall_time + span) ||
           (now > rst_rise_time && now <= rst_rise_time + span);
  endfunction

  function automatic bit in_assert_window(input realtime now);
    return now > rst_fall_time && now <= rst_fall_time + 80.5;
  endfunction

  // SAMPLE DOMAIN RESET
  function automatic void clear_history(input int i);
    capture_valid[i] = 0;
    capture_tag[i] = 0;
    corr_en_history[i] = 0;
    dither_en_history[i] = 0;
    delay_history[i] = 0;
    mu_history[i] = 4'd8;
    run_history[i] = 0;
    switch_history[i] = 0;
    active_history[i] = 0;
    for (int p = 0; p < 2; p++) begin
      dither_history[p][i] = 0;
      centre_history[p][i] = 0;
      for (int s = 0; s < 4; s++) set_centre_history[s][p][i] = 0;
      pair_valid[p][i] = 0;
      pair_tag[p][i] = 0;
      pair_error[p][i] = 0;
      pair_clipped[p][i] = 0;
      for (int h = 0; h < 2; h++) begin
        capture_code[h][p][i] = 0;
        capture_dither[h][p][i] = 0;
        aligned_code[h][p][i] = 0;
        aligned_dither[h][p][i] = 0;
        aligned_valid[h][p][i] = 0;
        aligned_tag[h][p][i] = 0;
        for (int j = 0; j < 5; j++) tap_history[h][p][j][i] = 0;
      end
    end
  endfunction

  function automatic void sample_state_reset();
    lfsr[0] = 23'h000001;
    lfsr[1] = 23'h2AAAAA;
    corr_en = 0;
    learn_en = 0;
    dither_en = 0;
    sat_hold = 0;
    delay_r = 0;
    dlat_a = 0;
    dlat_b = 0;
    mu_r = 4'd8;
    run_r = 0;
    sat_flag = 0;
    sat_clear = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      working[e] = 0;
      for (int s = 0; s < 3; s++) slot[s][e] = 0;
    end
    slot_of[0] = -1;
    slot_of[1] = 0;
    slot_of[2] = 1;
    slot_of[3] = 2;
    active_set = 0;
    for (int h = 0; h < 2; h++)
      for (int p = 0; p < 2; p++)
        for (int j = 0; j < 5; j++) tap[h][p][j] = 0;
    dither_p0a = 0;
    dither_p0b = 0;
    dither_p1a = 0;
    dither_p1b = 0;
  endfunction

  // COEFFICIENT ACCESS
  function automatic int coef_value(input int set, input int entry);
    if (set == active_set) return working[entry];
    return slot[slot_of[set]][entry];
  endfunction

  function automatic void coef_store(input int set, input int entry, input int value);
    if (set == active_set) working[entry] = value;
    else slot[slot_of[set]][entry] = value;
  endfunction

  function automatic logic [7:0] config_value(input logic [7:0] addr);
    case (addr)
      8'h10: return {4'b0, sat_hold, dither_en, learn_en, corr_en};
      8'h11: return {5'b0, delay_r};
      8'h12: return {1'b0, dlat_b, 1'b0, dlat_a};
      8'h13: return {4'b0, mu_r};
      8'h14: return {2'b0, sat_flag, run_r, 2'b0, 2'(active_set)};
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic [23:0] sample_value(input logic [7:0] addr);
    if (addr[7]) return 24'(coef_value(int'(addr[6:5]), int'(addr[4:0])));
    return {16'b0, config_value(addr)};
  endfunction

  function automatic void config_write(input logic [7:0] addr, input logic [7:0] data);
    case (addr)
      8'h10: begin
        corr_en = data[0];
        learn_en = data[1];
        dither_en = data[2];
        sat_hold = data[3];
      end
      8'h11: delay_r = data[2:0];
      8'h12: begin
        dlat_a = data[2:0];
        dlat_b = data[6:4];
      end
      8'h13: mu_r = data[3:0];
      8'h14: if (data[5]) sat_clear = 1;
      default: ;
    endcase
  endfunction

  // ALIGNED SAMPLES
  function automatic bit alive(input int u);
    return u > last_reset;
  endfunction

  function automatic int xval(input int h, input int m);
    int u;
    int p;
    u = m >>> 1;
    p = m & 1;
    if (!alive(u) || !aligned_valid[h][p][u % DEPTH]) return 0;
    return aligned_code[h][p][u % DEPTH] - aligned_dither[h][p][u % DEPTH];
  endfunction

  // SAMPLE DOMAIN STEP
  // A write that a ring reset cut before any clk edge sampled its request may land or be dropped. From the edge
  // at which the sample side would act, the model runs both outcomes side by side, shows one and keeps the other
  // in other_branch, until the outputs or a HOLD read tell them apart or they become alike.
  always @(posedge clk) begin
    if (sample_reset) cut_open = 0;
    if (branch_live) begin
      swap_branches();
      sample_step();
      swap_branches();
    end
    if (cut_open) keep_before_edge();
    cut_decision = 0;
    sample_step();
    if (cut_decision != 0) open_branches();
    if (branch_live && branches_alike()) begin
      cut_shown_by = "no port";
      close_branches(3);
    end
  end

  function automatic void keep_before_edge();
    before_edge.edge_number = edge_number;
    before_edge.last_reset = last_reset;
    before_edge.sample_ready = sample_ready;
    before_edge.reset_edges = reset_edges;
    before_edge.capture_valid = capture_valid;
    before_edge.capture_tag = capture_tag;
    before_edge.capture_code = capture_code;
    before_edge.capture_dither = capture_dither;
    before_edge.lfsr = lfsr;
    before_edge.dither_history = dither_history;
    before_edge.corr_en = corr_en;
    before_edge.learn_en = learn_en;
    before_edge.dither_en = dither_en;
    before_edge.sat_hold = sat_hold;
    before_edge.delay_r = delay_r;
    before_edge.dlat_a = dlat_a;
    before_edge.dlat_b = dlat_b;
    before_edge.mu_r = mu_r;
    before_edge.run_r = run_r;
    before_edge.sat_flag = sat_flag;
    before_edge.sat_clear = sat_clear;
    before_edge.corr_en_history = corr_en_history;
    before_edge.dither_en_history = dither_en_history;
    before_edge.delay_history = delay_history;
    before_edge.mu_history = mu_history;
    before_edge.run_history = run_history;
    before_edge.switch_history = switch_history;
    before_edge.tap_history = tap_history;
    before_edge.centre_history = centre_history;
    before_edge.active_history = active_history;
    before_edge.set_centre_history = set_centre_history;
    before_edge.aligned_code = aligned_code;
    before_edge.aligned_dither = aligned_dither;
    before_edge.aligned_valid = aligned_valid;
    before_edge.aligned_tag = aligned_tag;
    before_edge.pair_valid = pair_valid;
    before_edge.pair_tag = pair_tag;
    before_edge.pair_error = pair_error;
    before_edge.pair_clipped = pair_clipped;
    before_edge.working = working;
    before_edge.slot = slot;
    before_edge.slot_of = slot_of;
    before_edge.active_set = active_set;
    before_edge.tap = tap;
    before_edge.request_sync1 = request_sync1;
    before_edge.request_sync2 = request_sync2;
    before_edge.ring_reset_sync1 = ring_reset_sync1;
    before_edge.ring_reset_sync2 = ring_reset_sync2;
    before_edge.ack = ack;
    before_edge.capture = capture;
    before_edge.held = held;
    before_edge.held_addr = held_addr;
    before_edge.held_data = held_data;
    before_edge.cut_dropped = cut_dropped;
    before_edge.updates_done = updates_done;
    before_edge.switches_done = switches_done;
    before_edge.landings = landings;
    before_edge.held_landings = held_landings;
    before_edge.landing_edge = landing_edge;
    before_edge.landing_due = landing_due;
    before_edge.attempt_due = attempt_due;
    before_edge.ctrl_land_edge = ctrl_land_edge;
    before_edge.last_update_edge = last_update_edge;
    before_edge.last_cross_edge = last_cross_edge;
    before_edge.cross_history = cross_history;
    before_edge.clipped_pairs = clipped_pairs;
    before_edge.centre_stops = centre_stops;
    before_edge.centre_wrong_signs = centre_wrong_signs;
    before_edge.saturated_updates = saturated_updates;
    before_edge.updated_at = updated_at;
    before_edge.write_wins = write_wins;
    before_edge.sat_set_edge = sat_set_edge;
    before_edge.sat_entries = sat_entries;
    before_edge.sat_clamps = sat_clamps;
    before_edge.sat_dropped_edge = sat_dropped_edge;
    before_edge.sat_dropped_entries = sat_dropped_entries;
    before_edge.switch_drop_edge = switch_drop_edge;
    before_edge.state_land_edge = state_land_edge;
    before_edge.fetch_edge = fetch_edge;
    before_edge.sat_clear_edge = sat_clear_edge;
    before_edge.run_fall_edge = run_fall_edge;
    before_edge.run_rise_edge = run_rise_edge;
    before_edge.landing_set = landing_set;
    before_edge.landing_active = landing_active;
    before_edge.switch_edge = switch_edge;
    before_edge.switch_from = switch_from;
    before_edge.switch_to = switch_to;
    before_edge.out_valid = out_valid;
    before_edge.out_p0 = out_p0;
    before_edge.out_p1 = out_p1;
    before_edge.dither_p0a = dither_p0a;
    before_edge.dither_p0b = dither_p0b;
    before_edge.dither_p1a = dither_p1a;
    before_edge.dither_p1b = dither_p1b;
  endfunction

  function automatic void swap_branches();
    swap_space.edge_number = edge_number;
    edge_number = other_branch.edge_number;
    other_branch.edge_number = swap_space.edge_number;
    swap_space.last_reset = last_reset;
    last_reset = other_branch.last_reset;
    other_branch.last_reset = swap_space.last_reset;
    swap_space.sample_ready = sample_ready;
    sample_ready = other_branch.sample_ready;
    other_branch.sample_ready = swap_space.sample_ready;
    swap_space.reset_edges = reset_edges;
    reset_edges = other_branch.reset_edges;
    other_branch.reset_edges = swap_space.reset_edges;
    swap_space.capture_valid = capture_valid;
    capture_valid = other_branch.capture_valid;
    other_branch.capture_valid = swap_space.capture_valid;
    swap_space.capture_tag = capture_tag;
    capture_tag = other_branch.capture_tag;
    other_branch.capture_tag = swap_space.capture_tag;
    swap_space.capture_code = capture_code;
    capture_code = other_branch.capture_code;
    other_branch.capture_code = swap_space.capture_code;
    swap_space.capture_dither = capture_dither;
    capture_dither = other_branch.capture_dither;
    other_branch.capture_dither = swap_space.capture_dither;
    swap_space.lfsr = lfsr;
    lfsr = other_branch.lfsr;
    other_branch.lfsr = swap_space.lfsr;
    swap_space.dither_history = dither_history;
    dither_history = other_branch.dither_history;
    other_branch.dither_history = swap_space.dither_history;
    swap_space.corr_en = corr_en;
    corr_en = other_branch.corr_en;
    other_branch.corr_en = swap_space.corr_en;
    swap_space.learn_en = learn_en;
    learn_en = other_branch.learn_en;
    other_branch.learn_en = swap_space.learn_en;
    swap_space.dither_en = dither_en;
    dither_en = other_branch.dither_en;
    other_branch.dither_en = swap_space.dither_en;
    swap_space.sat_hold = sat_hold;
    sat_hold = other_branch.sat_hold;
    other_branch.sat_hold = swap_space.sat_hold;
    swap_space.delay_r = delay_r;
    delay_r = other_branch.delay_r;
    other_branch.delay_r = swap_space.delay_r;
    swap_space.dlat_a = dlat_a;
    dlat_a = other_branch.dlat_a;
    other_branch.dlat_a = swap_space.dlat_a;
    swap_space.dlat_b = dlat_b;
    dlat_b = other_branch.dlat_b;
    other_branch.dlat_b = swap_space.dlat_b;
    swap_space.mu_r = mu_r;
    mu_r = other_branch.mu_r;
    other_branch.mu_r = swap_space.mu_r;
    swap_space.run_r = run_r;
    run_r = other_branch.run_r;
    other_branch.run_r = swap_space.run_r;
    swap_space.sat_flag = sat_flag;
    sat_flag = other_branch.sat_flag;
    other_branch.sat_flag = swap_space.sat_flag;
    swap_space.sat_clear = sat_clear;
    sat_clear = other_branch.sat_clear;
    other_branch.sat_clear = swap_space.sat_clear;
    swap_space.corr_en_history = corr_en_history;
    corr_en_history = other_branch.corr_en_history;
    other_branch.corr_en_history = swap_space.corr_en_history;
    swap_space.dither_en_history = dither_en_history;
    dither_en_history = other_branch.dither_en_history;
    other_branch.dither_en_history = swap_space.dither_en_history;
    swap_space.delay_history = delay_history;
    delay_history = other_branch.delay_history;
    other_branch.delay_history = swap_space.delay_history;
    swap_space.mu_history = mu_history;
    mu_history = other_branch.mu_history;
    other_branch.mu_history = swap_space.mu_history;
    swap_space.run_history = run_history;
    run_history = other_branch.run_history;
    other_branch.run_history = swap_space.run_history;
    swap_space.switch_history = switch_history;
    switch_history = other_branch.switch_history;
    other_branch.switch_history = swap_space.switch_history;
    swap_space.tap_history = tap_history;
    tap_history = other_branch.tap_history;
    other_branch.tap_history = swap_space.tap_history;
    swap_space.centre_history = centre_history;
    centre_history = other_branch.centre_history;
    other_branch.centre_history = swap_space.centre_history;
    swap_space.active_history = active_history;
    active_history = other_branch.active_history;
    other_branch.active_history = swap_space.active_history;
    swap_space.set_centre_history = set_centre_history;
    set_centre_history = other_branch.set_centre_history;
    other_branch.set_centre_history = swap_space.set_centre_history;
    swap_space.aligned_code = aligned_code;
    aligned_code = other_branch.aligned_code;
    other_branch.aligned_code = swap_space.aligned_code;
    swap_space.aligned_dither = aligned_dither;
    aligned_dither = other_branch.aligned_dither;
    other_branch.aligned_dither = swap_space.aligned_dither;
    swap_space.aligned_valid = aligned_valid;
    aligned_valid = other_branch.aligned_valid;
    other_branch.aligned_valid = swap_space.aligned_valid;
    swap_space.aligned_tag = aligned_tag;
    aligned_tag = other_branch.aligned_tag;
    other_branch.aligned_tag = swap_space.aligned_tag;
    swap_space.pair_valid = pair_valid;
    pair_valid = other_branch.pair_valid;
    other_branch.pair_valid = swap_space.pair_valid;
    swap_space.pair_tag = pair_tag;
    pair_tag = other_branch.pair_tag;
    other_branch.pair_tag = swap_space.pair_tag;
    swap_space.pair_error = pair_error;
    pair_error = other_branch.pair_error;
    other_branch.pair_error = swap_space.pair_error;
    swap_space.pair_clipped = pair_clipped;
    pair_clipped = other_branch.pair_clipped;
    other_branch.pair_clipped = swap_space.pair_clipped;
    swap_space.working = working;
    working = other_branch.working;
    other_branch.working = swap_space.working;
    swap_space.slot = slot;
    slot = other_branch.slot;
    other_branch.slot = swap_space.slot;
    swap_space.slot_of = slot_of;
    slot_of = other_branch.slot_of;
    other_branch.slot_of = swap_space.slot_of;
    swap_space.active_set = active_set;
    active_set = other_branch.active_set;
    other_branch.active_set = swap_space.active_set;
    swap_space.tap = tap;
    tap = other_branch.tap;
    other_branch.tap = swap_space.tap;
    swap_space.request_sync1 = request_sync1;
    request_sync1 = other_branch.request_sync1;
    other_branch.request_sync1 = swap_space.request_sync1;
    swap_space.request_sync2 = request_sync2;
    request_sync2 = other_branch.request_sync2;
    other_branch.request_sync2 = swap_space.request_sync2;
    swap_space.ring_reset_sync1 = ring_reset_sync1;
    ring_reset_sync1 = other_branch.ring_reset_sync1;
    other_branch.ring_reset_sync1 = swap_space.ring_reset_sync1;
    swap_space.ring_reset_sync2 = ring_reset_sync2;
    ring_reset_sync2 = other_branch.ring_reset_sync2;
    other_branch.ring_reset_sync2 = swap_space.ring_reset_sync2;
    swap_space.ack = ack;
    ack = other_branch.ack;
    other_branch.ack = swap_space.ack;
    swap_space.capture = capture;
    capture = other_branch.capture;
    other_branch.capture = swap_space.capture;
    swap_space.held = held;
    held = other_branch.held;
    other_branch.held = swap_space.held;
    swap_space.held_addr = held_addr;
    held_addr = other_branch.held_addr;
    other_branch.held_addr = swap_space.held_addr;
    swap_space.held_data = held_data;
    held_data = other_branch.held_data;
    other_branch.held_data = swap_space.held_data;
    swap_space.cut_dropped = cut_dropped;
    cut_dropped = other_branch.cut_dropped;
    other_branch.cut_dropped = swap_space.cut_dropped;
    swap_space.updates_done = updates_done;
    updates_done = other_branch.updates_done;
    other_branch.updates_done = swap_space.updates_done;
    swap_space.switches_done = switches_done;
    switches_done = other_branch.switches_done;
    other_branch.switches_done = swap_space.switches_done;
    swap_space.landings = landings;
    landings = other_branch.landings;
    other_branch.landings = swap_space.landings;
    swap_space.held_landings = held_landings;
    held_landings = other_branch.held_landings;
    other_branch.held_landings = swap_space.held_landings;
    swap_space.landing_edge = landing_edge;
    landing_edge = other_branch.landing_edge;
    other_branch.landing_edge = swap_space.landing_edge;
    swap_space.landing_due = landing_due;
    landing_due = other_branch.landing_due;
    other_branch.landing_due = swap_space.landing_due;
    swap_space.attempt_due = attempt_due;
    attempt_due = other_branch.attempt_due;
    other_branch.attempt_due = swap_space.attempt_due;
    swap_space.ctrl_land_edge = ctrl_land_edge;
    ctrl_land_edge = other_branch.ctrl_land_edge;
    other_branch.ctrl_land_edge = swap_space.ctrl_land_edge;
    swap_space.last_update_edge = last_update_edge;
    last_update_edge = other_branch.last_update_edge;
    other_branch.last_update_edge = swap_space.last_update_edge;
    swap_space.last_cross_edge = last_cross_edge;
    last_cross_edge = other_branch.last_cross_edge;
    other_branch.last_cross_edge = swap_space.last_cross_edge;
    swap_space.cross_history = cross_history;
    cross_history = other_branch.cross_history;
    other_branch.cross_history = swap_space.cross_history;
    swap_space.clipped_pairs = clipped_pairs;
    clipped_pairs = other_branch.clipped_pairs;
    other_branch.clipped_pairs = swap_space.clipped_pairs;
    swap_space.centre_stops = centre_stops;
    centre_stops = other_branch.centre_stops;
    other_branch.centre_stops = swap_space.centre_stops;
    swap_space.centre_wrong_signs = centre_wrong_signs;
    centre_wrong_signs = other_branch.centre_wrong_signs;
    other_branch.centre_wrong_signs = swap_space.centre_wrong_signs;
    swap_space.saturated_updates = saturated_updates;
    saturated_updates = other_branch.saturated_updates;
    other_branch.saturated_updates = swap_space.saturated_updates;
    swap_space.updated_at = updated_at;
    updated_at = other_branch.updated_at;
    other_branch.updated_at = swap_space.updated_at;
    swap_space.write_wins = write_wins;
    write_wins = other_branch.write_wins;
    other_branch.write_wins = swap_space.write_wins;
    swap_space.sat_set_edge = sat_set_edge;
    sat_set_edge = other_branch.sat_set_edge;
    other_branch.sat_set_edge = swap_space.sat_set_edge;
    swap_space.sat_entries = sat_entries;
    sat_entries = other_branch.sat_entries;
    other_branch.sat_entries = swap_space.sat_entries;
    swap_space.sat_clamps = sat_clamps;
    sat_clamps = other_branch.sat_clamps;
    other_branch.sat_clamps = swap_space.sat_clamps;
    swap_space.sat_dropped_edge = sat_dropped_edge;
    sat_dropped_edge = other_branch.sat_dropped_edge;
    other_branch.sat_dropped_edge = swap_space.sat_dropped_edge;
    swap_space.sat_dropped_entries = sat_dropped_entries;
    sat_dropped_entries = other_branch.sat_dropped_entries;
    other_branch.sat_dropped_entries = swap_space.sat_dropped_entries;
    swap_space.switch_drop_edge = switch_drop_edge;
    switch_drop_edge = other_branch.switch_drop_edge;
    other_branch.switch_drop_edge = swap_space.switch_drop_edge;
    swap_space.state_land_edge = state_land_edge;
    state_land_edge = other_branch.state_land_edge;
    other_branch.state_land_edge = swap_space.state_land_edge;
    swap_space.fetch_edge = fetch_edge;
    fetch_edge = other_branch.fetch_edge;
    other_branch.fetch_edge = swap_space.fetch_edge;
    swap_space.sat_clear_edge = sat_clear_edge;
    sat_clear_edge = other_branch.sat_clear_edge;
    other_branch.sat_clear_edge = swap_space.sat_clear_edge;
    swap_space.run_fall_edge = run_fall_edge;
    run_fall_edge = other_branch.run_fall_edge;
    other_branch.run_fall_edge = swap_space.run_fall_edge;
    swap_space.run_rise_edge = run_rise_edge;
    run_rise_edge = other_branch.run_rise_edge;
    other_branch.run_rise_edge = swap_space.run_rise_edge;
    swap_space.landing_set = landing_set;
    landing_set = other_branch.landing_set;
    other_branch.landing_set = swap_space.landing_set;
    swap_space.landing_active = landing_active;
    landing_active = other_branch.landing_active;
    other_branch.landing_active = swap_space.landing_active;
    swap_space.switch_edge = switch_edge;
    switch_edge = other_branch.switch_edge;
    other_branch.switch_edge = swap_space.switch_edge;
    swap_space.switch_from = switch_from;
    switch_from = other_branch.switch_from;
    other_branch.switch_from = swap_space.switch_from;
    swap_space.switch_to = switch_to;
    switch_to = other_branch.switch_to;
    other_branch.switch_to = swap_space.switch_to;
    swap_space.out_valid = out_valid;
    out_valid = other_branch.out_valid;
    other_branch.out_valid = swap_space.out_valid;
    swap_space.out_p0 = out_p0;
    out_p0 = other_branch.out_p0;
    other_branch.out_p0 = swap_space.out_p0;
    swap_space.out_p1 = out_p1;
    out_p1 = other_branch.out_p1;
    other_branch.out_p1 = swap_space.out_p1;
    swap_space.dither_p0a = dither_p0a;
    dither_p0a = other_branch.dither_p0a;
    other_branch.dither_p0a = swap_space.dither_p0a;
    swap_space.dither_p0b = dither_p0b;
    dither_p0b = other_branch.dither_p0b;
    other_branch.dither_p0b = swap_space.dither_p0b;
    swap_space.dither_p1a = dither_p1a;
    dither_p1a = other_branch.dither_p1a;
    other_branch.dither_p1a = swap_space.dither_p1a;
    swap_space.dither_p1b = dither_p1b;
    dither_p1b = other_branch.dither_p1b;
    other_branch.dither_p1b = swap_space.dither_p1b;
  endfunction

  function automatic bit branches_alike();
    return other_branch.capture_dither == capture_dither && other_branch.dither_history == dither_history &&
           other_branch.corr_en == corr_en && other_branch.learn_en == learn_en &&
           other_branch.dither_en == dither_en && other_branch.delay_r == delay_r && other_branch.dlat_a == dlat_a &&
           other_branch.sat_hold == sat_hold &&
           other_branch.dlat_b == dlat_b && other_branch.mu_r == mu_r && other_branch.run_r == run_r &&
           other_branch.sat_flag == sat_flag && other_branch.sat_clear == sat_clear &&
           other_branch.corr_en_history == corr_en_history && other_branch.dither_en_history == dither_en_history &&
           other_branch.delay_history == delay_history && other_branch.mu_history == mu_history &&
           other_branch.run_history == run_history && other_branch.switch_history == switch_history &&
           other_branch.tap_history == tap_history && other_branch.centre_history == centre_history &&
           other_branch.active_history == active_history && other_branch.set_centre_history == set_centre_history &&
           other_branch.aligned_code == aligned_code && other_branch.aligned_dither == aligned_dither &&
           other_branch.aligned_valid == aligned_valid && other_branch.aligned_tag == aligned_tag &&
           other_branch.pair_valid == pair_valid && other_branch.pair_tag == pair_tag &&
           other_branch.pair_error == pair_error && other_branch.pair_clipped == pair_clipped &&
           other_branch.working == working && other_branch.slot == slot && other_branch.slot_of == slot_of &&
           other_branch.active_set == active_set && other_branch.tap == tap && other_branch.ack == ack &&
           other_branch.capture == capture && other_branch.cut_dropped == cut_dropped &&
           other_branch.held == held && other_branch.held_addr == held_addr && other_branch.held_data == held_data &&
           other_branch.out_valid == out_valid && other_branch.out_p0 == out_p0 && other_branch.out_p1 == out_p1 &&
           other_branch.dither_p0a == dither_p0a && other_branch.dither_p0b == dither_p0b &&
           other_branch.dither_p1a == dither_p1a && other_branch.dither_p1b == dither_p1b;
  endfunction

  // before_edge holds the state before this edge, and the step just taken made the outcome cut_decision
  function automatic void open_branches();
    if (branch_live) report("a second write cut by a ring reset before the ports told the outcomes of the first apart");
    shown_landed = cut_decision == 1;
    other_branch = before_edge;
    swap_branches();
    if (shown_landed) cut_dropped = 1;
    else cut_force = 1;
    sample_step();
    cut_force = 0;
    swap_branches();
    branch_live = 1;
    cut_open = 0;
    cut_fork_edge = edge_number;
    cut_last = 0;
    cut_results[0]++;
  endfunction

  // outcome 1 landed, 2 dropped, 3 alike; take_other shows the outcome that was kept aside
  function automatic void close_branches(input int outcome);
    bit take_other;
    take_other = outcome != 3 && ((outcome == 1) != shown_landed);
    if (take_other) begin
      swap_branches();
      other_register++;
    end
    if (hold_branch && outcome != 3) begin
      hold = take_other ? hold_cand_b : hold_cand_a;
      hold_open = 0;
    end
    hold_branch = 0;
    branch_live = 0;
    alt_resolved++;
    cut_results[0]--;
    cut_results[outcome]++;
    cut_last = outcome;
  endfunction

  // Called by the bench with the design's outputs before it compares them, so that outputs that only one
  // outcome gives decide between them.
  function automatic void follow_outputs(input logic valid, input logic [15:0] p0, input logic [15:0] p1,
                                         input logic [5:0] d0a, input logic [5:0] d0b, input logic [5:0] d1a,
                                         input logic [5:0] d1b);
    bit shown_fits;
    bit other_fits;
    if (!branch_live) return;
    shown_fits = valid === out_valid && p0 === out_p0 && p1 === out_p1 && d0a === dither_p0a &&
                 d0b === dither_p0b && d1a === dither_p1a && d1b === dither_p1b;
    other_fits = valid === other_branch.out_valid && p0 === other_branch.out_p0 && p1 === other_branch.out_p1 &&
                 d0a === other_branch.dither_p0a && d0b === other_branch.dither_p0b &&
                 d1a === other_branch.dither_p1a && d1b === other_branch.dither_p1b;
    if (shown_fits != other_fits) begin
      cut_shown_by = $sformatf("the outputs at edge %0d, %0d edges after the acting edge", edge_number,
                               edge_number - cut_fork_edge);
      close_branches((shown_fits == shown_landed) ? 1 : 2);
    end
  endfunction

  function automatic void sample_step();
    bit          in_reset;
    bit          corr_en_before;
    bit          learn_en_before;
    bit          dither_en_before;
    bit          sat_hold_before;
    bit          sat_before;
    bit          run_before;
    bit          switching;
    int          switch_tag;
    bit          write_lands;
    int          write_set;
    int          write_entry;
    int          write_value;
    int          here;
    int          u;
    int          there;
    int          k;
    int          half_delay;
    int          m;
    int          source;
    int          latency;
    int          dither_edge;
    int          y       [2][2];
    bit          ysat    [2][2];
    int          new_value    [ENTRIES];
    bit          update     [ENTRIES];
    bit          clamped    [ENTRIES];
    int          set_entries;

    in_reset = sample_reset;
    edge_number++;
    here = edge_number % DEPTH;

    if (in_reset) begin
      reset_edges++;
      if (reset_edges >= 2) sample_ready = 1;
      last_reset = edge_number;
      updated_at[edge_number % UPDATE_LOG] = 0;
      clear_history(here);
      sample_state_reset();
      out_valid = 0;
      out_p0 = 0;
      out_p1 = 0;
      ack = 0;
      held = 0;
      attempt_due = -1;
      cut_dropped = 0;
      request_sync2 = request_sync1;
      request_sync1 = request;
      ring_reset_sync2 = ring_reset_sync1;
      ring_reset_sync1 = ring_reset;
      return;
    end
    reset_edges = 0;

    corr_en_before = corr_en;
    learn_en_before = learn_en;
    dither_en_before = dither_en;
    sat_hold_before = sat_hold;
    sat_before = sat_flag;
    run_before = run_r;

    // range switch for the aligned cycle two edges back
    switching = 0;
    switch_tag = active_set;
    u = edge_number - 2;
    if (alive(u)) begin
      for (int p = 0; p < 2; p++)
        if (pair_valid[p][u % DEPTH] && int'(pair_tag[p][u % DEPTH]) != active_set) begin
          switching = 1;
          switch_tag = int'(pair_tag[p][u % DEPTH]);
        end
    end

    // sample side of the handshake
    // A coefficient write taken at a switch edge keeps its own address and data and lands at the first edge
    // without a switch, whether or not a ring reset came in between. While the ring reset is seen, the
    // acknowledge is raised for it, so the ring side leaves its reset busy and stays so until the write has landed.
    write_lands = 0;
    write_set = 0;
    write_entry = 0;
    write_value = 0;
    if (!request_sync2) cut_dropped = 0;
    if (held) begin
      if (!switching) begin
        write_lands = 1;
        write_set = int'(held_addr[6:5]);
        write_entry = int'(held_addr[4:0]);
        write_value = int'($signed(held_data));
        held = 0;
        ack = 1;
      end else if (ring_reset_sync2) begin
        ack = 1;
      end
    end else if (ring_reset_sync2 && !cut_force) begin
      if (cut_open && request_sync2 && !ack) cut_decision = 2;
      ack = 0;
    end else if (request_sync2 && !ack && !cut_dropped) begin
      if (req_write) begin
        if (req_addr[7]) begin
          if (attempt_due < 0) attempt_due = edge_number;
          if (!switching) begin
            write_lands = 1;
            write_set = int'(req_addr[6:5]);
            write_entry = int'(req_addr[4:0]);
            write_value = int'($signed(req_data));
            ack = 1;
          end else begin
            held = 1;
            held_addr = req_addr;
            held_data = req_data;
          end
          if (cut_open) cut_decision = 1;
        end else begin
          config_write(req_addr, req_data[7:0]);
          if (req_addr == 8'h10) ctrl_land_edge = edge_number;
          if (req_addr == 8'h14) state_land_edge = edge_number;
          if (sat_clear) sat_clear_edge = edge_number;
          ack = 1;
          if (cut_open) cut_decision = 1;
        end
      end else begin
        capture = sample_value(req_addr);
        fetch_edge = edge_number;
        ack = 1;
      end
    end else if (!request_sync2 && ack) begin
      ack = 0;
    end
    request_sync2 = request_sync1;
    request_sync1 = request;
    ring_reset_sync2 = ring_reset_sync1;
    ring_reset_sync1 = ring_reset;

    // SAT_HOLD stops the learner while SAT stands, from the edge after the clamp
    run_r = corr_en_before && learn_en_before && dither_en_before && !(sat_hold_before && sat_before);
    if (run_before && !run_r) run_fall_edge = edge_number;
    if (!run_before && run_r) run_rise_edge = edge_number;

    // input registers and dither attach
    capture_valid[here] = adc_valid;
    capture_tag[here] = adc_range;
    capture_code[0][0][here] = code14(adc_p0a);
    capture_code[0][1][here] = code14(adc_p1a);
    capture_code[1][0][here] = code14(adc_p0b);
    capture_code[1][1][here] = code14(adc_p1b);
    for (int h = 0; h < 2; h++) begin
      latency = (h == 0) ? int'(dlat_a) + 1 : int'(dlat_b) + 1;
      dither_edge = edge_number - latency;
      for (int p = 0; p < 2; p++) begin
        int dither_value;
        dither_value = (dither_edge > last_reset) ? dither_history[p][dither_edge % DEPTH] : 0;
        capture_dither[h][p][here] = (h == 0) ? dither_value : -dither_value;
      end
    end

    // dither generator
    for (int p = 0; p < 2; p++) begin
      lfsr[p] = lfsr_steps(lfsr[p]);
      dither_history[p][here] = dither_en_before ? dither_code(lfsr[p]) : 0;
    end
    dither_p0a = 6'(dither_history[0][here]);
    dither_p0b = 6'(-dither_history[0][here]);
    dither_p1a = 6'(dither_history[1][here]);
    dither_p1b = 6'(-dither_history[1][here]);

    // alignment of cycle edge_number
    k = delay_of(delay_r);
    for (int h = 0; h < 2; h++) begin
      half_delay = (h == 0) ? ((k < 0) ? -k : 0) : ((k > 0) ? k : 0);
      for (int p = 0; p < 2; p++) begin
        m = 2 * edge_number + p - half_delay;
        source = m >>> 1;
        if (source > last_reset) begin
          aligned_code[h][p][here] = capture_code[h][m & 1][source % DEPTH];
          aligned_dither[h][p][here] = capture_dither[h][m & 1][source % DEPTH];
          aligned_valid[h][p][here] = capture_valid[source % DEPTH];
          aligned_tag[h][p][here] = capture_tag[source % DEPTH];
        end else begin
          aligned_code[h][p][here] = 0;
          aligned_dither[h][p][here] = 0;
          aligned_valid[h][p][here] = 0;
          aligned_tag[h][p][here] = 0;
        end
      end
    end
    for (int p = 0; p < 2; p++) begin
      pair_valid[p][here] = aligned_valid[0][p][here] && aligned_valid[1][p][here] && (aligned_tag[0][p][here] == aligned_tag[1][p][here]);
      pair_tag[p][here] = aligned_tag[0][p][here];
    end

    // kernels, pair stage and output registers for cycle edge_number - 8
    u = edge_number - 8;
    there = u % DEPTH;
    if (alive(u)) begin
      for (int h = 0; h < 2; h++)
        for (int p = 0; p < 2; p++) begin
          int c;
          int d;
          int acc;
          int n;
          c = aligned_code[h][p][there];
          d = aligned_dither[h][p][there];
          n = 2 * u + p;
          if (corr_en_history[there]) begin
            acc = 8 * c + rnd(tap_history[h][p][0][(u + 2) % DEPTH] * c, 12) - 8 * d;
            for (int i = 0; i < TAPS; i++)
              acc += rnd(tap_history[h][p][i + 1][(u + 2) % DEPTH] * xval(h, n + OFFSET[i]), 12);
          end else begin
            acc = 8 * c - 8 * d;
          end
          y[h][p] = sat(acc, 17);
          ysat[h][p] = (y[h][p] != acc);
        end
      for (int p = 0; p < 2; p++) begin
        pair_error[p][there] = y[0][p] - y[1][p];
        pair_clipped[p][there] = ysat[0][p] || ysat[1][p] ||
                        aligned_code[0][p][there] == -8192 || aligned_code[0][p][there] == 8191 ||
                        aligned_code[1][p][there] == -8192 || aligned_code[1][p][there] == 8191;
        for (int h = 0; h < 2; h++)
          for (int i = 0; i < TAPS; i++) begin
            int neighbour;
            int neighbour_cycle;
            neighbour = 2 * u + p + OFFSET[i];
            neighbour_cycle = neighbour >>> 1;
            if (alive(neighbour_cycle) && aligned_valid[h][neighbour & 1][neighbour_cycle % DEPTH] &&
                (aligned_code[h][neighbour & 1][neighbour_cycle % DEPTH] == -8192 || aligned_code[h][neighbour & 1][neighbour_cycle % DEPTH] == 8191))
              pair_clipped[p][there] = 1;
          end
      end
      out_valid = pair_valid[0][there] && pair_valid[1][there];
      if (out_valid) begin
        out_p0 = 16'(sat(rnd(y[0][0] + y[1][0], 2), 16));
        out_p1 = 16'(sat(rnd(y[0][1] + y[1][1], 2), 16));
      end
    end else begin
      out_valid = 0;
      for (int p = 0; p < 2; p++) begin
        pair_error[p][there] = 0;
        pair_clipped[p][there] = 0;
      end
    end

    // learner updates for cycle edge_number - 10
    for (int e = 0; e < ENTRIES; e++) begin
      update[e] = 0;
      clamped[e] = 0;
      new_value[e] = working[e];
    end
    u = edge_number - 10;
    there = u % DEPTH;
    if (alive(u) && !switching) begin
      bit running;
      running = 1;
      for (int t = u - 1; t <= u + 9; t++)
        if (t != edge_number && !run_history[t % DEPTH]) running = 0;
      for (int p = 0; p < 2; p++) begin
        int n;
        int s;
        int mu;
        int tag;
        int centre_edge;
        bit eligible;
        n = 2 * u + p;
        tag = int'(pair_tag[p][there]);
        centre_edge = (u + 6) % DEPTH;
        if (pair_valid[p][there] && pair_clipped[p][there]) clipped_pairs++;
        eligible = running && pair_valid[p][there] && !pair_clipped[p][there] && tag == active_set;
        s = sgn(64 * pair_error[p][there] - centre_history[p][centre_edge]);

        // sign against another set's centre
        if (eligible && tag != active_history[centre_edge]) begin
          centre_stops++;
          if (s != sgn(64 * pair_error[p][there] - set_centre_history[tag][p][centre_edge])) centre_wrong_signs++;
        end

        if (eligible && tag == active_history[centre_edge]) begin
          mu = int'(mu_history[(u + 8) % DEPTH]);
          for (int h = 0; h < 2; h++) begin
            int lane;
            lane = 2 * h + p;
            for (int j = 0; j <= TAPS; j++) begin
              int r;
              bit ok;
              int e;
              e = 5 * lane + j;
              if (j == 0) begin
                r = aligned_code[h][p][there];
                ok = 1;
              end else begin
                int neighbour;
                int source_cycle;
                neighbour = n + OFFSET[j - 1];
                source_cycle = neighbour >>> 1;
                ok = alive(source_cycle) && aligned_valid[h][neighbour & 1][source_cycle % DEPTH] &&
                     aligned_tag[h][neighbour & 1][source_cycle % DEPTH] == pair_tag[p][there];
                r = xval(h, neighbour);
              end
              if (ok) begin
                int raw;
                raw = (h == 0) ? working[e] - s * rnd(r, mu) : working[e] + s * rnd(r, mu);
                update[e] = 1;
                new_value[e] = sat(raw, 24);
                clamped[e] = new_value[e] != raw;
                if (clamped[e]) saturated_updates++;
              end
            end
          end
          update[20 + p] = 1;
          new_value[20 + p] = sat(working[20 + p] + 16 * s, 24);
          clamped[20 + p] = new_value[20 + p] != working[20 + p] + 16 * s;
        end
      end
    end

    // working set, banks and tap registers
    updated_at[edge_number % UPDATE_LOG] = 0;
    if (switching) cross_history[here] = 0;
    if (switching) begin
      int slot_index;
      int saved;
      u = edge_number - 10;
      if (alive(u) && (pair_valid[0][u % DEPTH] || pair_valid[1][u % DEPTH])) switch_drop_edge = edge_number;
      slot_index = slot_of[switch_tag];
      for (int e = 0; e < ENTRIES; e++) begin
        saved = working[e];
        working[e] = slot[slot_index][e];
        slot[slot_index][e] = saved;
      end
      slot_of[active_set] = slot_index;
      slot_of[switch_tag] = -1;
      switch_edge.push_back(edge_number);
      switch_from.push_back(active_set);
      switch_to.push_back(switch_tag);
      active_set = switch_tag;
      switches_done++;
      for (int h = 0; h < 2; h++)
        for (int p = 0; p < 2; p++)
          for (int j = 0; j <= TAPS; j++) tap[h][p][j] = top12(working[5 * (2 * h + p) + j]);
    end else begin
      for (int h = 0; h < 2; h++)
        for (int p = 0; p < 2; p++)
          for (int j = 0; j <= TAPS; j++) tap[h][p][j] = top12(working[5 * (2 * h + p) + j]);
      if (write_lands && write_set == active_set && update[write_entry]) begin
        update[write_entry] = 0;
        write_wins++;
        if (clamped[write_entry]) begin
          sat_dropped_edge = edge_number;
          sat_dropped_entries = 1 << write_entry;
        end
      end
      cross_history[here] = 0;
      for (int e = 0; e < ENTRIES; e++)
        if (update[e]) begin
          if (top12(new_value[e]) != top12(working[e]) && e < 20) begin
            cross_history[here] = 1;
            last_cross_edge = edge_number;
          end
          if (new_value[e] != working[e]) last_update_edge = edge_number;
          working[e] = new_value[e];
          updated_at[edge_number % UPDATE_LOG] = 1;
          updates_done++;
        end
      if (write_lands) begin
        if (attempt_due != edge_number) held_landings++;
        landing_due.push_back(attempt_due);
        attempt_due = -1;
        landing_edge.push_back(edge_number);
        landing_set.push_back(write_set);
        landing_active.push_back(active_set);
        coef_store(write_set, write_entry, write_value);
        landings++;
      end
    end

    // saturation flag
    // A clamp at the edge of a clearing write wins.
    set_entries = 0;
    for (int e = 0; e < ENTRIES; e++)
      if (update[e] && clamped[e]) set_entries |= 1 << e;
    if (sat_clear) sat_flag = 0;
    sat_clear = 0;
    if (set_entries != 0) begin
      sat_flag = 1;
      sat_set_edge = edge_number;
      sat_entries = set_entries;
      sat_clamps += $countones(set_entries);
    end

    // histories at this edge
    corr_en_history[here] = corr_en;
    dither_en_history[here] = dither_en;
    delay_history[here] = delay_r;
    mu_history[here] = mu_r;
    run_history[here] = run_r;
    switch_history[here] = switching;
    active_history[here] = active_set;
    for (int p = 0; p < 2; p++) begin
      centre_history[p][here] = working[20 + p];
      for (int s = 0; s < 4; s++) set_centre_history[s][p][here] = coef_value(s, 20 + p);
    end
    for (int h = 0; h < 2; h++)
      for (int p = 0; p < 2; p++)
        for (int j = 0; j < 5; j++) tap_history[h][p][j][here] = (j <= TAPS) ? tap[h][p][j] : 0;
  endfunction

  // RING DOMAIN
  function automatic void ring_state_reset();
    count = 0;
    seen_idle = 0;
    frame_command = 0;
    frame_executes = 0;
    frame_address = 0;
    frame_data = 0;
    stage_lo = 0;
    stage_mid = 0;
    hold = 0;
    status_done = 0;
    status_dropped = 0;
    status_sample_reset = 0;
    // The ring side leaves its reset waiting for the acknowledge to be seen low, which a held write keeps high.
    handshake = 2;
    request = 0;
    status_open = 0;
    hold_open = 0;
    hold_branch = 0;
    read_zero_pending = 0;
  endfunction

  function automatic logic [7:0] status_value();
    return {4'b0, status_sample_reset, status_dropped, status_done, handshake != 0};
  endfunction

  function automatic bit sample_addr_readable(input logic [7:0] addr);
    if (addr[7]) return entry_mapped(int'(addr[4:0]));
    return addr >= 8'h10 && addr <= 8'h14;
  endfunction

  function automatic bit sample_addr_writable(input logic [7:0] addr);
    if (addr[7]) return entry_mapped(int'(addr[4:0]));
    return addr >= 8'h10 && addr <= 8'h14;
  endfunction

  always @(posedge ring_clk) begin
    logic       in_valid;
    logic [7:0] in_data;
    logic       in_reset;
    in_valid = ring_in_valid;
    in_data = ring_in_data;
    in_reset = ring_reset;
    #(step_delay);
    ring_step(in_valid, in_data, in_reset);
  end

  // Decisions at the status byte, taken on the values before the edge.
  function automatic logic [7:0] execute(input bit in_reset, input bit busy, output bit sample_access,
                                         output bit status_dc);
    sample_access = 0;
    status_dc = 0;
    if (frame_command == 4'd1) begin
      case (frame_address)
        8'h00, 8'h04, 8'h05, 8'h06: begin
          status_dc = 1;
          return 8'h04;
        end
        8'h01: begin
          if (frame_data[2]) status_dropped = 0;
          return 8'h01;
        end
        8'h02: begin
          stage_lo = frame_data;
          return 8'h01;
        end
        8'h03: begin
          stage_mid = frame_data;
          return 8'h01;
        end
        default: if (!sample_addr_writable(frame_address)) return 8'h04;
      endcase
    end else if (frame_command == 4'd2) begin
      if (frame_address <= 8'h06) return 8'h01;
      if (!sample_addr_readable(frame_address)) return 8'h04;
    end else begin
      return 8'h04;
    end
    sample_access = 1;
    if (in_reset) return 8'h03;
    if (busy) return 8'h02;
    return 8'h01;
  endfunction

  function automatic void start_request();
    handshake = 1;
    request = 1;
    req_addr = frame_address;
    req_write = (frame_command == 4'd1);
    req_data = (frame_address[7] && frame_command == 4'd1) ? {frame_data, stage_mid, stage_lo} : {16'b0, frame_data};
    status_done = 0;
  endfunction

  task automatic ring_step(input logic in_valid, input logic [7:0] id, input logic in_reset);
    logic       next_valid;
    logic [7:0] next_data;
    bit         unchecked;
    int         expect_kind;                         // 0 exact, 1 status answer, 2 STATUS read, 3 HOLD read
    logic [3:0] status_mask;
    int         hold_byte;
    logic       acknowledge_before;
    logic       sample_reset_seen;
    int         handshake_before;
    bit         sample_access;
    bit         status_dc;
    bit         window;
    bit         dropping;
    bit         done_before;
    bit         dropped_before;
    bit         sample_reset_before;
    logic [23:0] hold_before;
    logic [7:0] seen;

    ring_edge_number++;
    acknowledge_before = acknowledge_sync2;
    sample_reset_seen = sample_reset_sync2;
    handshake_before = handshake;
    acknowledge_sync2 = acknowledge_sync1;
    acknowledge_sync1 = ack;
    sample_reset_sync2 = sample_reset_sync1;
    sample_reset_sync1 = sample_reset;

    if (in_reset) begin
      ring_reset_edges++;
      if (ring_reset_edges >= 3) ring_ready = 1;
      ring_state_reset();
      ring_out_valid = 0;
      ring_out_data = 0;
      if (ring_ready && dut_ring_out_valid !== 1'b0)
        report("ring output not idle during the ring reset");
      return;
    end
    ring_reset_edges = 0;
    window = in_sample_reset_window($realtime);
    done_before = status_done;
    dropped_before = status_dropped;
    sample_reset_before = status_sample_reset;
    hold_before = hold;

    // handshake, ring side
    dropping = sample_reset_seen && handshake_before == 1;
    if (sample_reset_seen) begin
      if (handshake_before == 1) status_dropped = 1;
      handshake = 0;
      request = 0;
    end else if (handshake_before == 1 && acknowledge_before) begin
      request = 0;
      status_done = 1;
      if (!req_write) begin
        hold = capture;
        if (branch_live && other_branch.capture != capture) begin
          hold_open = 1;
          hold_cand_a = capture;
          hold_cand_b = other_branch.capture;
          hold_branch = 1;
        end else if (hold_branch) begin
          hold_open = 0;
          hold_branch = 0;
        end
      end
      handshake = 2;
    end else if (handshake_before == 2 && !acknowledge_before) begin
      handshake = 0;
    end
    status_sample_reset = sample_reset_seen;

    // framing and frame execution
    next_valid = 0;
    next_data = 8'h00;
    unchecked = 0;
    expect_kind = 0;
    status_mask = 0;
    hold_byte = 0;
    sample_access = 0;
    status_dc = 0;
    if (!in_valid) begin
      count = 0;
      seen_idle = 1;
    end else if (seen_idle) begin
      case (count)
        0: begin
          frame_command = id[3:0];
          frame_executes = (id[7:4] == 4'd0);
          next_valid = 1;
          next_data = {id[7:4] - 4'd1, id[3:0]};
        end
        1: begin
          frame_address = id;
          next_valid = 1;
          next_data = id;
        end
        2: begin
          frame_data = id;
          next_valid = 1;
          next_data = id;
          if (frame_executes && frame_command == 4'd2) begin
            case (frame_address)
              8'h00: next_data = 8'h4D;
              8'h01: begin
                next_data = {4'b0, sample_reset_before, dropped_before, done_before, handshake_before != 0};
                expect_kind = 2;
                status_mask = (window ? 4'b1001 : 4'b0000) | status_open;
              end
              8'h02: next_data = stage_lo;
              8'h03: next_data = stage_mid;
              8'h04, 8'h05, 8'h06: begin
                hold_byte = int'(frame_address) - 4;
                next_data = hold_before[8 * hold_byte +: 8];
                if (hold_open) expect_kind = 3;
              end
              default: begin
                unchecked = 1;
                if (sample_addr_readable(frame_address)) read_zero_pending = 1;
              end
            endcase
          end
        end
        3: begin
          next_valid = 1;
          next_data = id;
          if (frame_executes) begin
            next_data = execute(sample_reset_seen, handshake_before != 0, sample_access, status_dc);
            if (dropping && frame_command == 4'd1 && frame_address == 8'h01) status_dropped = 1;
            expect_kind = 1;
            unchecked = status_dc;
          end
        end
        default: next_valid = 0;
      endcase
      if (count < 4) count++;
    end

    ring_out_valid = next_valid;
    ring_out_data = next_data;

    if (!ring_ready) begin
      if (expect_kind == 1 && sample_access && next_data == 8'h01) start_request();
      return;
    end

    // compare with the design, taking its answer where either is allowed
    ring_bytes_checked++;
    if (dut_ring_out_valid !== next_valid) begin
      report($sformatf("ring_out_valid %b, expected %b", dut_ring_out_valid, next_valid));
      if (expect_kind == 1 && sample_access && next_data == 8'h01) start_request();
      return;
    end
    if (!next_valid) return;
    seen = dut_ring_out_data;
    if (read_zero_pending && count == 3) read_zero_seen = seen;
    if (unchecked) return;
    case (expect_kind)
      0: if (seen !== next_data)
           report($sformatf("ring_out_data %02h, expected %02h (byte %0d)", seen, next_data, count - 1));
      1: begin
        logic [7:0] final_status;
        final_status = next_data;
        if (sample_access && seen !== next_data && window &&
            (seen == 8'h01 || seen == 8'h02 || seen == 8'h03)) begin
          final_status = seen;
          alt_resolved++;
          other_status_answer++;
          if (seen == 8'h01 && handshake != 0) report("design accepted an access while the model has a request in flight");
          if (seen == 8'h01 && !in_assert_window($realtime)) begin
            sample_reset_sync1 = 0;
            sample_reset_sync2 = 0;
            status_sample_reset = 0;
          end
        end else if (seen !== next_data) begin
          report($sformatf("status %02h, expected %02h (address %02h, command %0d)", seen, next_data, frame_address, frame_command));
        end
        if (read_zero_pending) begin
          if (final_status == 8'h01 && read_zero_seen !== 8'h00)
            report($sformatf("sample-domain read answered %02h in its data byte, expected 00", read_zero_seen));
          read_zero_pending = 0;
        end
        if (sample_access && final_status == 8'h01) start_request();
        last_status = final_status;
        last_status_rcyc = ring_edge_number;
        count_status(final_status);
      end
      2: begin
        if ((seen & ~{4'b0, status_mask}) !== (next_data & ~{4'b0, status_mask}))
          report($sformatf("STATUS read %02h, expected %02h (open bits %04b)", seen, next_data, status_mask));
        else if (status_mask[2:1] != 0 && !window && handshake == 0) begin
          if (seen[2:1] != {status_dropped, status_done}) begin
            other_status_bits++;
            if (other_status_bits <= 3)
              $display("note: STATUS read %02h where the model had DROPPED %0d DONE %0d, after a sample reset in flight",
                       seen, status_dropped, status_done);
          end
          if (status_mask[1]) status_done = seen[1];
          if (status_mask[2]) status_dropped = seen[2];
          status_open = 0;
          alt_resolved++;
        end
      end
      3: begin
        bit match_a;
        bit match_b;
        match_a = (seen === hold_cand_a[8 * hold_byte +: 8]);
        match_b = (seen === hold_cand_b[8 * hold_byte +: 8]);
        if (!match_a && !match_b) begin
          report($sformatf("HOLD byte %0d read %02h, expected %02h or %02h", hold_byte, seen,
                           hold_cand_a[8 * hold_byte +: 8], hold_cand_b[8 * hold_byte +: 8]));
        end else if (match_a != match_b) begin
          if ((match_a ? hold_cand_a : hold_cand_b) != hold) other_hold++;
          if (hold_branch) begin
            cut_shown_by = $sformatf("HOLD byte %0d", hold_byte);
            close_branches((match_a == shown_landed) ? 1 : 2);
          end else begin
            hold = match_a ? hold_cand_a : hold_cand_b;
            hold_open = 0;
            alt_resolved++;
          end
        end
      end
      default: ;
    endcase
  endtask

  function automatic void count_status(input logic [7:0] s);
    case (s)
      8'h01: status_ok++;
      8'h02: status_busy++;
      8'h03: status_in_reset++;
      default: status_error++;
    endcase
  endfunction

  // A request that the sample side has acknowledged may complete or be dropped when a sample reset arrives,
  // depending on when the ring side sees the reset. One that it has not acknowledged is always dropped, and one
  // that has completed (DONE set, the acknowledge returning to zero) only returns to idle.
  always @(negedge rst_n) begin
    if (handshake == 1 && ack) begin
      status_open = 4'b0110;
      if (!req_write) begin
        hold_open = 1;
        hold_cand_a = hold;
        hold_cand_b = capture;
        hold_branch = 0;
      end
    end
  end

  // A write whose request no clk edge has sampled yet when the ring reset arrives may land or be dropped. Once
  // the first clk edge after R has sampled it, the write completes, held by range switches if need be.
  always @(negedge ring_rst_n) begin
    if (handshake == 1 && req_write && !request_sync1) begin
      cut_open = 1;
      race_count++;
    end
  end

endmodule
