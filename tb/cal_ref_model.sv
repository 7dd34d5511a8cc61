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
  bit          reg_alt_valid [256];
  logic [23:0] reg_alt_old [256];
  logic [23:0] reg_alt_new [256];
  bit          read_zero_pending;
  logic [7:0]  read_zero_seen;
  logic [23:0] hold_cand_a;
  logic [23:0] hold_cand_b;
  bit          hold_adopt_valid;
  logic [7:0]  hold_adopt_addr;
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
    hold_adopt_valid = 0;
    hold_adopt_addr = 0;
    race_count = 0;
    for (int a = 0; a < 256; a++) begin
      reg_alt_valid[a] = 0;
      reg_alt_old[a] = 0;
      reg_alt_new[a] = 0;
    end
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
      8'h10: return {5'b0, dither_en, learn_en, corr_en};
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

  // Reads of a register whose last write raced a ring reset may show either value; the first read decides.
  function automatic void sample_adopt(input logic [7:0] addr, input logic [23:0] value);
    if (addr[7]) coef_store(int'(addr[6:5]), int'(addr[4:0]), int'($signed(value)));
    else if (addr == 8'h14) sat_flag = value[5];
    else config_write(addr, value[7:0]);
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
  always @(posedge clk) sample_step();

  function automatic void sample_step();
    bit          in_reset;
    bit          corr_en_before;
    bit          learn_en_before;
    bit          dither_en_before;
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
      attempt_due = -1;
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
    write_lands = 0;
    write_set = 0;
    write_entry = 0;
    write_value = 0;
    if (ring_reset_sync2) begin
      ack = 0;
    end else if (request_sync2 && !ack) begin
      if (req_write) begin
        if (req_addr[7]) begin
          if (attempt_due < 0) attempt_due = edge_number;
          if (!switching) begin
            write_lands = 1;
            write_set = int'(req_addr[6:5]);
            write_entry = int'(req_addr[4:0]);
            write_value = int'($signed(req_data));
            ack = 1;
          end
        end else begin
          config_write(req_addr, req_data[7:0]);
          if (req_addr == 8'h10) ctrl_land_edge = edge_number;
          if (req_addr == 8'h14) state_land_edge = edge_number;
          if (sat_clear) sat_clear_edge = edge_number;
          ack = 1;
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

    run_r = corr_en_before && learn_en_before && dither_en_before;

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
    handshake = 0;
    request = 0;
    status_open = 0;
    hold_open = 0;
    hold_adopt_valid = 0;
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

  // value a fetch returns after a write of data
  function automatic logic [23:0] written_value(input logic [7:0] addr, input logic [23:0] data);
    case (addr)
      8'h10: return {21'b0, data[2:0]};
      8'h11: return {21'b0, data[2:0]};
      8'h12: return {17'b0, data[6:4], 1'b0, data[2:0]};
      8'h13: return {20'b0, data[3:0]};
      8'h14: return {16'b0, config_value(8'h14) & ~{2'b0, data[5], 5'b0}};
      default: return data;
    endcase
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
        if (reg_alt_valid[req_addr]) begin
          hold_open = 1;
          hold_cand_a = capture;
          hold_cand_b = (capture == reg_alt_new[req_addr]) ? reg_alt_old[req_addr] : reg_alt_new[req_addr];
          hold_adopt_valid = 1;
          hold_adopt_addr = req_addr;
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
          if ((match_a ? hold_cand_a : hold_cand_b) != hold) begin
            other_hold++;
            if (hold_adopt_valid) other_register++;
          end
          hold = match_a ? hold_cand_a : hold_cand_b;
          hold_open = 0;
          alt_resolved++;
          if (hold_adopt_valid) begin
            sample_adopt(hold_adopt_addr, hold);
            reg_alt_valid[hold_adopt_addr] = 0;
            hold_adopt_valid = 0;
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
        hold_adopt_valid = 0;
      end
    end
  end

  // A write that the sample side had not yet taken when the ring reset arrived may land or be dropped.
  always @(negedge ring_rst_n) begin
    if (handshake == 1 && req_write && !ack) begin
      reg_alt_valid[req_addr] = 1;
      reg_alt_old[req_addr] = sample_value(req_addr);
      reg_alt_new[req_addr] = written_value(req_addr, req_data);
      race_count++;
    end
  end

endmodule
