module midleton_cal_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam longint RING_HALF_FS = 64'd10_000_000;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_STAGE_LO = 8'h02;
  localparam logic [7:0] ADDR_STAGE_MID = 8'h03;
  localparam logic [7:0] ADDR_HOLD_LO = 8'h04;
  localparam logic [7:0] ADDR_HOLD_MID = 8'h05;
  localparam logic [7:0] ADDR_HOLD_HI = 8'h06;
  localparam logic [7:0] ADDR_CTRL = 8'h10;
  localparam logic [7:0] ADDR_DELAY = 8'h11;
  localparam logic [7:0] ADDR_DLAT = 8'h12;
  localparam logic [7:0] ADDR_MU = 8'h13;
  localparam logic [7:0] ADDR_STATE = 8'h14;
  localparam logic [7:0] OK = 8'h01;
  localparam logic [7:0] BUSY = 8'h02;
  localparam logic [7:0] IN_RESET = 8'h03;
  localparam logic [7:0] ERROR = 8'h04;
  localparam int CORR = 1;
  localparam int LEARN = 2;
  localparam int DITHER = 4;
  localparam int SAT_HOLD = 8;
  localparam int TAPS = cal_pkg::TAPS;

  // CLOCKS
  real    period_ns = 0.889;
  longint clk_period_fs = 0;
  longint clk_low_fs = 0;
  longint clk_high_fs = 0;
  longint ring_offset_fs = 0;
  longint clk_first_rise_fs = 0;
  longint ring_first_rise_fs = 0;
  bit     clocks_ready = 0;
  logic   clk = 0;
  logic   ring_clk = 0;
  int     clk_edges = 0;
  int     ring_edges = 0;
  int     write_spacing = 8;

  function automatic longint gcd(input longint a, input longint b);
    while (b != 0) begin
      longint r;
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  // The ring clock is placed half a lattice step off the sample clock, so no edges of the two ever coincide.
  initial begin
    longint g;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    clk_period_fs = longint'(period_ns * 1.0e6);
    clk_high_fs = clk_period_fs / 2;
    clk_low_fs = clk_period_fs - clk_high_fs;
    g = gcd(gcd(clk_high_fs, clk_low_fs), RING_HALF_FS);
    ring_offset_fs = (clk_low_fs % g) + g / 2 + g * (64'd3_300_000 / g);
    clk_first_rise_fs = clk_low_fs;
    ring_first_rise_fs = ring_offset_fs + RING_HALF_FS;
    write_spacing = (period_ns < 2.0) ? 8 : 12;
    clocks_ready = 1;
  end

  initial begin
    wait (clocks_ready);
    forever begin
      #(real'(clk_low_fs) * 1.0e-6) clk = 1;
      #(real'(clk_high_fs) * 1.0e-6) clk = 0;
    end
  end

  initial begin
    wait (clocks_ready);
    #(real'(ring_offset_fs) * 1.0e-6);
    forever begin
      #10 ring_clk = 1;
      #10 ring_clk = 0;
    end
  end

  always @(posedge clk) clk_edges++;

  function automatic longint now_fs();
    return longint'($realtime * 1.0e6);
  endfunction

  // model edge number of the third clk edge after a given ring edge
  function automatic int third_clk_edge_after_ring(input int ring_edge);
    longint t;
    longint i1;
    t = ring_first_rise_fs + longint'(ring_edge - 1) * 2 * RING_HALF_FS;
    i1 = (t - clk_first_rise_fs) / clk_period_fs + 2;
    return 1000 + int'(i1) + 2;
  endfunction

  // PORTS
  logic        rst_n = 0;
  logic        ring_rst_n = 0;
  logic        adc_valid = 0;
  logic [1:0]  adc_range = 0;
  logic [13:0] adc_p0a = 0;
  logic [13:0] adc_p0b = 0;
  logic [13:0] adc_p1a = 0;
  logic [13:0] adc_p1b = 0;
  wire  [5:0]  dither_p0a;
  wire  [5:0]  dither_p0b;
  wire  [5:0]  dither_p1a;
  wire  [5:0]  dither_p1b;
  wire         out_valid;
  wire  [15:0] out_p0;
  wire  [15:0] out_p1;
  logic        ring_in_valid = 0;
  logic [7:0]  ring_in_data = 0;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  logic        scan_en = 0;
  logic [19:0] scan_in = 0;
  wire  [19:0] scan_out;
  wire         peer_out_valid;
  wire  [7:0]  peer_out_data;

  midleton_cal dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_valid      (adc_valid),
    .adc_range      (adc_range),
    .adc_p0a        (adc_p0a),
    .adc_p0b        (adc_p0b),
    .adc_p1a        (adc_p1a),
    .adc_p1b        (adc_p1b),
    .dither_p0a     (dither_p0a),
    .dither_p0b     (dither_p0b),
    .dither_p1a     (dither_p1a),
    .dither_p1b     (dither_p1b),
    .out_valid      (out_valid),
    .out_p0         (out_p0),
    .out_p1         (out_p1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  wire        model_out_valid;
  wire [15:0] model_out_p0;
  wire [15:0] model_out_p1;
  wire [5:0]  model_dither_p0a;
  wire [5:0]  model_dither_p0b;
  wire [5:0]  model_dither_p1a;
  wire [5:0]  model_dither_p1b;
  wire        model_ring_out_valid;
  wire [7:0]  model_ring_out_data;

  cal_ref_model model (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .adc_valid          (adc_valid),
    .adc_range          (adc_range),
    .adc_p0a            (adc_p0a),
    .adc_p0b            (adc_p0b),
    .adc_p1a            (adc_p1a),
    .adc_p1b            (adc_p1b),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .dut_ring_out_valid (ring_out_valid),
    .dut_ring_out_data  (ring_out_data),
    .out_valid          (model_out_valid),
    .out_p0             (model_out_p0),
    .out_p1             (model_out_p1),
    .dither_p0a         (model_dither_p0a),
    .dither_p0b         (model_dither_p0b),
    .dither_p1a         (model_dither_p1a),
    .dither_p1b         (model_dither_p1b),
    .ring_out_valid     (model_ring_out_valid),
    .ring_out_data      (model_ring_out_data)
  );

  cal_converter converter ();

  cal_ring_peer peer (
    .ring_clk  (ring_clk),
    .in_valid  (ring_out_valid),
    .in_data   (ring_out_data),
    .out_valid (peer_out_valid),
    .out_data  (peer_out_data)
  );

  // A start value the compiler cannot see keeps the loops around the master's tasks from being unrolled.
  int loop_base = 0;

  // CHECK BOOKKEEPING
  string test = "";
  int    errors = 0;
  int    checked_cycles = 0;
  int    checked_samples = 0;
  int    out_valid_count = 0;
  int    min_samples = 0;
  int    min_cycles = 0;
  bit    carries_samples = 1;
  bit    finished = 0;
  bit    test_ready = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("ERROR t=%0t: %s", $realtime, text);
  endfunction

  function automatic void note(input string text);
    $display("%s", text);
  endfunction

  // STIMULUS AND SAMPLE SCOREBOARD
  int          traffic_mode = 0;                     // 0 idle, 1 every cycle, 2 pattern, 3 periodic switching
  logic [1:0]  traffic_range = 0;
  logic [1:0]  toggle_range = 1;
  int          toggle_period = 4;
  int          toggle_count = 0;
  bit          plan_active = 0;
  int          plan_edge = 0;
  logic [1:0]  plan_range = 0;
  int          pulse_edges [$];                      // single valid cycles at planned edges
  logic [1:0]  pulse_ranges [$];
  bit          hunt_armed = 0;
  int          hunt_edge = 0;
  int          hunt_gain [2];                        // gains of half a and b in lane 0, top 12 bits
  int          hunt_target [2];                      // kernel sums of half a and b
  logic        pattern_v [$];
  logic [1:0]  pattern_r [$];
  bit          codes_frozen = 0;
  logic        driven_valid [64];
  logic [1:0]  driven_range [64];
  int          driven_count = 0;
  logic        prev_out_valid = 0;
  bit          prev_pairs = 0;
  int          run_starts [$];
  int          latency_min = 1000;
  int          latency_max = -1;
  int          latency_count = 0;
  int          latency_by_delay_min [5];
  int          latency_by_delay_max [5];
  int          latency_by_delay_count [5];
  int          resident_max = 0;

  initial begin
    for (int i = 0; i < 64; i++) begin
      driven_valid[i] = 0;
      driven_range[i] = 0;
    end
    for (int i = 0; i < 5; i++) begin
      latency_by_delay_min[i] = 1000;
      latency_by_delay_max[i] = -1;
      latency_by_delay_count[i] = 0;
    end
  end

  function automatic int delay_at(input int u);
    int k;
    k = int'($signed(model.delay_history[u % 64]));
    return (k > 2) ? 2 : ((k < -2) ? -2 : k);
  endfunction

  function automatic bit entry_mapped(input int entry);
    if (entry == 20 || entry == 21) return 1;
    if (entry >= 20) return 0;
    return (entry % 5) <= TAPS;
  endfunction

  // capture edge of the code of half h in aligned sample n
  function automatic int source_edge(input int h, input int n, input int k);
    int kh;
    kh = (h == 0) ? ((k < 0) ? -k : 0) : ((k > 0) ? k : 0);
    return (n - kh) >>> 1;
  endfunction

  function automatic bit bench_pair(input int n, input int k, output logic [1:0] tag);
    int edge_a;
    int edge_b;
    edge_a = source_edge(0, n, k);
    edge_b = source_edge(1, n, k);
    tag = driven_range[edge_a % 64];
    if (edge_a <= model.last_reset || edge_b <= model.last_reset) return 0;
    return driven_valid[edge_a % 64] && driven_valid[edge_b % 64] && driven_range[edge_a % 64] == driven_range[edge_b % 64];
  endfunction

  function automatic void monitor_edge(input int t);
    int         k;
    int         u;
    bit         pairs;
    logic [1:0] tag0;
    logic [1:0] tag1;

    if (t == model.last_reset) begin
      run_starts.delete();
      prev_pairs = 0;
      prev_out_valid = 0;
      return;
    end

    // every output pair comes from valid codes of one range
    if (out_valid === 1'b1) begin
      u = t - 8;
      k = delay_at(u);
      if (!bench_pair(2 * u, k, tag0) || !bench_pair(2 * u + 1, k, tag1) || tag0 != tag1)
        fail($sformatf("out_valid at edge %0d without valid codes of one range in cycle %0d", t, u));
    end

    // runs of valid aligned cycles, for the latency
    k = delay_at(t);
    pairs = bench_pair(2 * t, k, tag0) && bench_pair(2 * t + 1, k, tag1);
    if (pairs && !prev_pairs) run_starts.push_back(t);
    prev_pairs = pairs;

    if (out_valid === 1'b1 && prev_out_valid !== 1'b1) begin
      if (run_starts.size() == 0) begin
        fail($sformatf("out_valid rises at edge %0d with no valid aligned cycle before it", t));
      end else begin
        int u1;
        int latency;
        int earliest;
        int delay_u1;
        u1 = run_starts.pop_front();
        latency = t - u1;
        delay_u1 = delay_at(u1);
        earliest = u1;
        for (int h = 0; h < 2; h++)
          for (int p = 0; p < 2; p++)
            if (source_edge(h, 2 * u1 + p, delay_u1) < earliest) earliest = source_edge(h, 2 * u1 + p, delay_u1);
        if (t - earliest > resident_max) resident_max = t - earliest;
        if (t - earliest > 12)
          fail($sformatf("a code captured at edge %0d left at edge %0d, over 12 cycles", earliest, t));
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        latency_count++;
        if (latency < latency_by_delay_min[delay_u1 + 2]) latency_by_delay_min[delay_u1 + 2] = latency;
        if (latency > latency_by_delay_max[delay_u1 + 2]) latency_by_delay_max[delay_u1 + 2] = latency;
        latency_by_delay_count[delay_u1 + 2]++;
      end
    end
    if (run_starts.size() != 0 && run_starts[0] < t - 20) begin
      fail($sformatf("aligned cycle %0d had both pairs valid but out_valid never rose", run_starts[0]));
      void'(run_starts.pop_front());
    end
    prev_out_valid = out_valid;
  endfunction

  function automatic void compare_outputs();
    checked_cycles++;
    if (out_valid !== model_out_valid)
      fail($sformatf("out_valid %b, expected %b at edge %0d", out_valid, model_out_valid, model.edge_number));
    if (out_p0 !== model_out_p0 || out_p1 !== model_out_p1)
      fail($sformatf("out_p0/out_p1 %04h/%04h, expected %04h/%04h at edge %0d", out_p0, out_p1, model_out_p0,
                     model_out_p1, model.edge_number));
    if (dither_p0a !== model_dither_p0a || dither_p0b !== model_dither_p0b ||
        dither_p1a !== model_dither_p1a || dither_p1b !== model_dither_p1b)
      fail($sformatf("dither %02h %02h %02h %02h, expected %02h %02h %02h %02h at edge %0d", dither_p0a, dither_p0b,
                     dither_p1a, dither_p1b, model_dither_p0a, model_dither_p0b, model_dither_p1a, model_dither_p1b,
                     model.edge_number));
    if (dither_p0b !== 6'(-dither_p0a) || dither_p1b !== 6'(-dither_p1a))
      fail($sformatf("half b dither is not the negated half a dither at edge %0d", model.edge_number));
    if (model_out_valid) checked_samples += 2;
    if (out_valid === 1'b1) out_valid_count++;
  endfunction

  typedef struct packed {
    logic        valid;
    logic [1:0]  range;
    logic [13:0] p0a;
    logic [13:0] p0b;
    logic [13:0] p1a;
    logic [13:0] p1b;
    logic        out_valid;
    logic [15:0] out_p0;
    logic [15:0] out_p1;
    logic [5:0]  dither_p0a;
    logic [5:0]  dither_p1a;
  } vector_t;

  vector_t      vector_lines [$];
  int           vector_base = 0;
  bit           vector_active = 0;
  int           vector_checked = 0;
  int           vector_model_mismatch = 0;

  always @(negedge clk) begin
    int         next;
    logic       v;
    logic [1:0] r;
    if (model.sample_ready) begin
      model.follow_outputs(out_valid, out_p0, out_p1, dither_p0a, dither_p0b, dither_p1a, dither_p1b);
      compare_outputs();
      monitor_edge(model.edge_number);
      if (vector_active) check_vector_line();
    end
    converter.record_dither(model.edge_number, dither_p0a, dither_p0b, dither_p1a, dither_p1b);

    next = model.edge_number + 1;
    if (plan_active && next >= plan_edge) begin
      traffic_range = plan_range;
      plan_active = 0;
    end
    v = 0;
    r = traffic_range;
    case (traffic_mode)
      1: v = 1;
      2: if (pattern_v.size() != 0) begin
        v = pattern_v.pop_front();
        r = pattern_r.pop_front();
      end
      3: begin
        v = 1;
        toggle_count++;
        if (toggle_count >= toggle_period) begin
          logic [1:0] swap;
          toggle_count = 0;
          swap = traffic_range;
          traffic_range = toggle_range;
          toggle_range = swap;
        end
        r = traffic_range;
      end
      4: drive_vector_line(next, v, r);
      default: v = 0;
    endcase
    if (pulse_edges.size() != 0 && pulse_edges[0] <= next) begin
      if (pulse_edges[0] < next) fail($sformatf("planned valid cycle at edge %0d missed", pulse_edges[0]));
      v = 1;
      r = pulse_ranges[0];
      void'(pulse_edges.pop_front());
      void'(pulse_ranges.pop_front());
    end
    if (hunt_armed) hunt_pair(next, v, r);
    adc_valid = v;
    adc_range = r;
    if (!codes_frozen && traffic_mode != 4) begin
      adc_p0a = converter.code(0, 0, next);
      adc_p1a = converter.code(0, 1, next);
      adc_p0b = converter.code(1, 0, next);
      adc_p1b = converter.code(1, 1, next);
    end
    driven_valid[next % 64] = v;
    driven_range[next % 64] = r;
    if (v) driven_count++;
  end

  task automatic cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic ring_cycles(input int n);
    repeat (n) @(negedge ring_clk);
  endtask

  task automatic push_pattern(input int valid_cycles, input int idle_cycles, input logic [1:0] range);
    repeat (valid_cycles) begin
      pattern_v.push_back(1);
      pattern_r.push_back(range);
    end
    repeat (idle_cycles) begin
      pattern_v.push_back(0);
      pattern_r.push_back(range);
    end
  endtask

  // six excursions of each length from 1 to 6 cycles from set 0 to set 3, 16 cycles apart
  task automatic push_excursions();
    for (int length = 1; length <= 6; length++)
      for (int i = 0; i < 6; i++) begin
        push_pattern(16, 0, 2'd0);
        push_pattern(length, 0, 2'd3);
      end
    push_pattern(16, 0, 2'd0);
  endtask

  task automatic wait_pattern_done();
    while (pattern_v.size() != 0) @(negedge clk);
    cycles(14);
  endtask

  // RING MASTER
  // Every ring transfer is a program of ring cycles, each {ring reset level, valid, byte}, run by one process.
  logic [9:0] ring_program [$];
  int         program_base = 0;
  int         plan_frame_entry = -1;
  int         plan_offset = 0;
  logic [1:0] plan_new_range = 0;
  int         plan_due = 0;
  int         pulse_frame_entry = -1;
  int         pulse_offsets [$];
  logic [1:0] pulse_offset_ranges [$];
  int         pulse_due = 0;
  logic       returned_valid [$];
  logic [7:0] returned_data [$];
  int         master_requests = 0;
  int         master_done = 0;
  logic       peer_valid_log [1024];
  logic [7:0] peer_data_log [1024];

  initial
    for (int i = 0; i < 1024; i++) begin
      peer_valid_log[i] = 0;
      peer_data_log[i] = 0;
    end

  always @(posedge ring_clk) begin
    ring_edges++;
    peer_valid_log[ring_edges % 1024] = peer_out_valid;
    peer_data_log[ring_edges % 1024] = peer_out_data;
  end

  initial begin
    wait (clocks_ready);
    forever begin
      int length;
      int limit;
      wait (master_requests != master_done);
      length = ring_program.size();
      @(negedge ring_clk);
      program_base = ring_edges + 1;
      if (plan_frame_entry >= 0) begin
        plan_due = third_clk_edge_after_ring(program_base + plan_frame_entry + 3);
        plan_edge = plan_due - plan_offset - 2;
        plan_range = plan_new_range;
        plan_active = 1;
        plan_frame_entry = -1;
      end
      if (pulse_frame_entry >= 0) begin
        pulse_due = third_clk_edge_after_ring(program_base + pulse_frame_entry + 3);
        foreach (pulse_offsets[i]) begin
          pulse_edges.push_back(pulse_due + pulse_offsets[i]);
          pulse_ranges.push_back(pulse_offset_ranges[i]);
        end
        pulse_frame_entry = -1;
      end
      for (int i = 0; i < length; i++) begin
        ring_rst_n = ring_program[i][9];
        ring_in_valid = ring_program[i][8];
        ring_in_data = ring_program[i][7:0];
        @(negedge ring_clk);
      end
      ring_rst_n = 1;
      ring_in_valid = 0;
      ring_in_data = 0;
      limit = program_base + length + 2;
      while (ring_edges < limit) @(posedge ring_clk);
      #0.001;
      returned_valid.delete();
      returned_data.delete();
      for (int i = 0; i < length; i++) begin
        returned_valid.push_back(peer_valid_log[(program_base + i + 2) % 1024]);
        returned_data.push_back(peer_data_log[(program_base + i + 2) % 1024]);
      end
      master_done++;
    end
  end

  task automatic run_program();
    master_requests++;
    wait (master_done == master_requests);
  endtask

  function automatic void add_frame(input logic [31:0] bytes, input int idle);
    for (int i = 0; i < 4; i++) ring_program.push_back({2'b11, bytes[31 - 8 * i -: 8]});
    for (int i = 0; i < idle; i++) ring_program.push_back(10'h200);
  endfunction

  function automatic void add_idle(input int count);
    for (int i = 0; i < count; i++) ring_program.push_back(10'h200);
  endfunction

  // holds the ring reset low over program entries first to first + count - 1
  function automatic void add_ring_reset(input int first, input int count);
    for (int i = first; i < first + count; i++) ring_program[i][9] = 1'b0;
  endfunction

  // the frame that starts at a program entry, as it came back, first byte on top
  function automatic logic [31:0] returned_frame(input int entry, output int count);
    logic [31:0] bytes;
    bytes = 0;
    count = 0;
    for (int i = 0; i < 4; i++) begin
      bytes[31 - 8 * i -: 8] = returned_data[entry + i];
      if (returned_valid[entry + i] === 1'b1) count++;
    end
    return bytes;
  endfunction

  task automatic frame_body(input logic [3:0] hop, input logic [3:0] cmd, input logic [7:0] addr, input logic [7:0] data,
                       output logic [7:0] answer, output logic [7:0] status);
    int          returned;
    logic [31:0] back;
    ring_program.delete();
    add_frame({hop, cmd, addr, data, 8'h00}, 1);
    run_program();
    back = returned_frame(0, returned);
    if (returned != 4) fail($sformatf("frame to %02h (hop %0d) came back with %0d bytes", addr, hop, returned));
    if (back[31:24] !== {hop - 4'd2, cmd} || back[23:16] !== addr)
      fail($sformatf("frame header/address came back as %02h %02h", back[31:24], back[23:16]));
    answer = back[15:8];
    status = back[7:0];
  endtask

  task automatic expect_status(input logic [7:0] status, input logic [7:0] expected, input string what);
    if (status !== expected) fail($sformatf("%s: status %02h, expected %02h", what, status, expected));
  endtask

  task automatic ring_write_body(input logic [7:0] addr, input logic [7:0] data, output logic [7:0] status);
    logic [7:0] answer;
    frame_body(4'd0, 4'd1, addr, data, answer, status);
  endtask

  task automatic ring_read_body(input logic [7:0] addr, output logic [7:0] data, output logic [7:0] status);
    frame_body(4'd0, 4'd2, addr, 8'h00, data, status);
  endtask

  task automatic wait_handshake_idle_body();
    int limit;
    limit = ring_edges + 60;
    @(posedge ring_clk);
    #0.001;
    while (model.handshake != 0 && ring_edges < limit) begin
      @(posedge ring_clk);
      #0.001;
    end
    if (model.handshake != 0) fail("handshake never returned to idle");
  endtask

  task automatic sample_write_body(input logic [7:0] addr, input logic [7:0] data, input logic [7:0] expected);
    logic [7:0] status;
    ring_write_body(addr, data, status);
    expect_status(status, expected, $sformatf("write %02h to %02h", data, addr));
    wait_handshake_idle_body();
  endtask

  function automatic logic [7:0] coef_addr(input int set, input int entry);
    return {1'b1, 2'(set), 5'(entry)};
  endfunction

  task automatic stage_body(input logic [23:0] value);
    logic [7:0] status;
    ring_write_body(ADDR_STAGE_LO, value[7:0], status);
    expect_status(status, OK, "STAGE_LO write");
    ring_write_body(ADDR_STAGE_MID, value[15:8], status);
    expect_status(status, OK, "STAGE_MID write");
  endtask

  task automatic coef_write_body(input int set, input int entry, input logic [23:0] value);
    stage_body(value);
    sample_write_body(coef_addr(set, entry), value[23:16], OK);
  endtask

  task automatic sample_read_body(input logic [7:0] addr, output logic [23:0] value);
    logic [7:0] data;
    logic [7:0] status;
    ring_read_body(addr, data, status);
    expect_status(status, OK, $sformatf("fetch of %02h", addr));
    wait_handshake_idle_body();
    value = 0;
    ring_read_body(ADDR_HOLD_LO, data, status);
    value[7:0] = data;
    if (addr[7]) begin
      ring_read_body(ADDR_HOLD_MID, data, status);
      value[15:8] = data;
      ring_read_body(ADDR_HOLD_HI, data, status);
      value[23:16] = data;
    end
  endtask

  task automatic peer_write_body(input logic [7:0] addr, input logic [7:0] data);
    logic [7:0] answer;
    logic [7:0] status;
    frame_body(4'd1, 4'd1, addr, data, answer, status);
    expect_status(status, OK, "peer write");
  endtask

  task automatic peer_read_body(input logic [7:0] addr, output logic [7:0] data);
    logic [7:0] status;
    frame_body(4'd1, 4'd2, addr, 8'h00, data, status);
    expect_status(status, OK, "peer read");
  endtask

  // OPERATION SERVER
  // Composite ring operations run in this one process; the tasks that tests call only hand them over.
  int          op_requests = 0;
  int          op_done = 0;
  int          op_code = 0;
  logic [3:0]  op_hop = 0;
  logic [3:0]  op_cmd = 0;
  logic [7:0]  op_addr = 0;
  logic [7:0]  op_data = 0;
  logic [7:0]  op_expected = 0;
  int          op_set = 0;
  int          op_entry = 0;
  logic [23:0] op_value = 0;
  logic [7:0]  op_answer = 0;
  logic [7:0]  op_status = 0;

  initial begin
    wait (clocks_ready);
    forever begin
      wait (op_requests != op_done);
      case (op_code)
        0: frame_body(op_hop, op_cmd, op_addr, op_data, op_answer, op_status);
        1: wait_handshake_idle_body();
        2: sample_write_body(op_addr, op_data, op_expected);
        3: stage_body(op_value);
        4: coef_write_body(op_set, op_entry, op_value);
        5: sample_read_body(op_addr, op_value);
        6: peer_write_body(op_addr, op_data);
        7: begin
          peer_read_body(op_addr, op_answer);
        end
        default: ;
      endcase
      op_done++;
    end
  end

  task automatic run_op(input int code);
    wait (op_requests == op_done);
    op_code = code;
    op_requests++;
    wait (op_done == op_requests);
  endtask

  task automatic frame(input logic [3:0] hop, input logic [3:0] cmd, input logic [7:0] addr, input logic [7:0] data,
                       output logic [7:0] answer, output logic [7:0] status);
    op_hop = hop;
    op_cmd = cmd;
    op_addr = addr;
    op_data = data;
    run_op(0);
    answer = op_answer;
    status = op_status;
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [7:0] data, output logic [7:0] status);
    logic [7:0] answer;
    frame(4'd0, 4'd1, addr, data, answer, status);
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [7:0] data, output logic [7:0] status);
    frame(4'd0, 4'd2, addr, 8'h00, data, status);
  endtask

  task automatic wait_handshake_idle();
    run_op(1);
  endtask

  task automatic sample_write(input logic [7:0] addr, input logic [7:0] data, input logic [7:0] expected);
    op_addr = addr;
    op_data = data;
    op_expected = expected;
    run_op(2);
  endtask

  task automatic stage(input logic [23:0] value);
    op_value = value;
    run_op(3);
  endtask

  task automatic coef_write(input int set, input int entry, input logic [23:0] value);
    op_set = set;
    op_entry = entry;
    op_value = value;
    run_op(4);
  endtask

  task automatic sample_read(input logic [7:0] addr, output logic [23:0] value);
    op_addr = addr;
    run_op(5);
    value = op_value;
  endtask

  task automatic peer_write(input logic [7:0] addr, input logic [7:0] data);
    op_addr = addr;
    op_data = data;
    run_op(6);
  endtask

  task automatic peer_read(input logic [7:0] addr, output logic [7:0] data);
    op_addr = addr;
    run_op(7);
    data = op_answer;
  endtask

  // RESETS
  // nudges a time off the rising edges of both clocks by at least 2 ps
  function automatic longint clear_of_edges(input longint t);
    for (int i = 0; i < 8; i++) begin
      longint dc;
      longint dr;
      dc = (t - clk_first_rise_fs) % clk_period_fs;
      dr = (t - ring_first_rise_fs) % (2 * RING_HALF_FS);
      if (dc < 2000 || clk_period_fs - dc < 2000 || dr < 2000 || 2 * RING_HALF_FS - dr < 2000) t += 5000;
      else return t;
    end
    return t;
  endfunction

  task automatic sample_reset_pulse(input real length_ns);
    longint release_fs;
    @(negedge clk);
    rst_n = 0;
    release_fs = clear_of_edges(now_fs() + longint'(length_ns * 1.0e6));
    #(real'(release_fs - now_fs()) * 1.0e-6);
    rst_n = 1;
  endtask

  task automatic ring_reset_pulse(input int ring_periods);
    ring_program.delete();
    add_idle(ring_periods + 1);
    add_ring_reset(0, ring_periods);
    run_program();
  endtask

  task automatic both_reset_pulse(input real length_ns);
    fork
      ring_reset_pulse(4);
      sample_reset_pulse(length_ns);
    join
  endtask

  // Both resets at their minimum length from time zero, from whatever state the simulator starts in.
  task automatic power_on();
    longint release_fs;
    rst_n = 0;
    ring_rst_n = 0;
    release_fs = clear_of_edges(64'd80_000_000);
    #(real'(release_fs) * 1.0e-6);
    rst_n = 1;
    ring_rst_n = 1;
    ring_cycles(5);
    cycles(4);
  endtask

  task automatic set_converter(input real gain_b, input real offset_b, input real bandwidth_b, input int skew,
                               input int latency_a, input int latency_b);
    converter.gain[0] = 1.0;
    converter.gain[1] = gain_b;
    converter.offset[0] = 0.0;
    converter.offset[1] = offset_b;
    converter.bandwidth[0] = 0.0;
    converter.bandwidth[1] = bandwidth_b;
    converter.skew = skew;
    converter.latency[0] = latency_a;
    converter.latency[1] = latency_b;
  endtask

  task automatic configure(input int ctrl, input int delay, input int latency_a, input int latency_b, input int mu);
    converter.skew = delay;
    converter.latency[0] = latency_a;
    converter.latency[1] = latency_b;
    sample_write(ADDR_DLAT, {1'b0, 3'(latency_b - 1), 1'b0, 3'(latency_a - 1)}, OK);
    sample_write(ADDR_DELAY, 8'(delay), OK);
    sample_write(ADDR_MU, 8'(mu), OK);
    sample_write(ADDR_CTRL, 8'(ctrl), OK);
  endtask

  task automatic set_delay(input int delay);
    converter.skew = delay;
    sample_write(ADDR_DELAY, 8'(delay), OK);
  endtask

  task automatic set_ctrl(input int ctrl);
    sample_write(ADDR_CTRL, 8'(ctrl), OK);
  endtask

  // reads a whole set and lets the model compare every byte
  task automatic read_set(input int set);
    logic [23:0] value;
    for (int e = 0 + loop_base; e < 22; e++)
      if (entry_mapped(e)) sample_read(coef_addr(set, e), value);
  endtask

  task automatic read_config();
    logic [23:0] value;
    for (logic [7:0] a = ADDR_CTRL; a <= ADDR_STATE; a++) sample_read(a, value);
  endtask

  function automatic int signed24(input logic [23:0] v);
    return int'($signed(v));
  endfunction

  // FINISH
  task automatic finish_run();
    string verdict;
    cycles(20);
    finished = 1;
    if (model.errors != 0) errors += model.errors;
    if (!model.sample_ready || !model.ring_ready) fail("the resets never acted");
    if (checked_samples < min_samples)
      fail($sformatf("only %0d output samples checked, the run needs %0d", checked_samples, min_samples));
    if (checked_cycles < min_cycles)
      fail($sformatf("only %0d cycles checked, the run needs %0d", checked_cycles, min_cycles));
    if (latency_count != 0 && latency_min != latency_max)
      fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
    if (carries_samples && latency_count == 0) fail("no latency measured in a run that carries samples");
    if (peer.long_frames != 0) fail($sformatf("%0d frames of more than four bytes left the design", peer.long_frames));
    note($sformatf("run %s: %0d clk and %0d ring_clk cycles, %0d cycles and %0d output samples checked, %0d ring bytes checked, %0d learner updates",
                   test, clk_edges, ring_edges, checked_cycles, checked_samples, model.ring_bytes_checked, model.updates_done));
    note($sformatf("run %s: %0d range switches, %0d coefficient landings (%0d held), status OK %0d BUSY %0d IN_RESET %0d ERROR %0d, %0d open outcomes resolved",
                   test, model.switches_done, model.landings, model.held_landings, model.status_ok, model.status_busy,
                   model.status_in_reset, model.status_error, model.alt_resolved));
    if (model.alt_resolved != 0)
      note($sformatf("run %s: the design took the other allowed outcome in %0d status answers, %0d STATUS reads, %0d HOLD reads and %0d registers after a ring-reset race",
                     test, model.other_status_answer, model.other_status_bits, model.other_hold, model.other_register));
    if (model.race_count != 0)
      note($sformatf("run %s: %0d writes cut by a ring reset before the sample side took them, %0d landed, %0d dropped, %0d alike either way, %0d open",
                     test, model.race_count, model.cut_results[1], model.cut_results[2], model.cut_results[3],
                     model.cut_results[0]));
    if (latency_count != 0) begin
      for (int k = -2; k <= 2; k++)
        if (latency_by_delay_count[k + 2] != 0)
          note($sformatf("latency at delay %0d: %0d to %0d cycles over %0d runs of valid output", k,
                         latency_by_delay_min[k + 2], latency_by_delay_max[k + 2], latency_by_delay_count[k + 2]));
      note($sformatf("longest stay of a code in the block: %0d cycles", resident_max));
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // WATCHDOG
  // Each run has a budget of sample-clock and ring-clock cycles, about three times what it needs.
  int clk_budget = 100000;
  int ring_budget = 8000;

  initial begin
    wait (test_ready);
    case (test)
      "vectors": begin
        clk_budget = 300000;
        ring_budget = 40000;
      end
      "reset": begin
        clk_budget = 250000;
        ring_budget = 15000;
      end
      "switch": begin
        clk_budget = 1600000;
        ring_budget = 75000;
      end
      "sat": begin
        clk_budget = 400000;
        ring_budget = 20000;
      end
      default: ;
    endcase
    wait (clk_edges > clk_budget || ring_edges > ring_budget);
    if (!finished) begin
      $display("ERROR: watchdog expired in run %s after %0d clk and %0d ring_clk cycles", test, clk_edges, ring_edges);
      $display("BENCH FAIL (watchdog)");
      $finish;
    end
  end

  // RUNS
  initial begin
    wait (clocks_ready);
    if (!$value$plusargs("test=%s", test)) test = "workload";
    note($sformatf("run %s at period %0.3f ns, ring clock 20 ns, ring offset %0d fs", test, period_ns, ring_offset_fs));
    test_ready = 1;
    if (test != "workload" && test != "frozen" && test != "idle" && test != "vectors" && test != "align" &&
        test != "ring" && test != "switch" && test != "freeze" && test != "reset" && test != "converter" &&
        test != "access" &&
        test != "sat") begin
      fail($sformatf("unknown run %s", test));
      carries_samples = 0;
      finish_run();
    end
  end

  // each run in a process of its own, which keeps the compiled bench small
  initial begin
    wait (test_ready);
    if (test == "workload") run_workload();
  end

  initial begin
    wait (test_ready);
    if (test == "frozen") run_frozen();
  end

  initial begin
    wait (test_ready);
    if (test == "idle") run_idle();
  end

  initial begin
    wait (test_ready);
    if (test == "vectors") run_vectors();
  end

  initial begin
    wait (test_ready);
    if (test == "align") run_align();
  end

  initial begin
    wait (test_ready);
    if (test == "ring") run_ring();
  end

  initial begin
    wait (test_ready);
    if (test == "switch") run_switch();
  end

  initial begin
    wait (test_ready);
    if (test == "freeze") run_freeze();
  end

  initial begin
    wait (test_ready);
    if (test == "reset") run_reset();
  end

  initial begin
    wait (test_ready);
    if (test == "converter") run_converter();
  end

  initial begin
    wait (test_ready);
    if (test == "sat") run_sat();
  end

  initial begin
    wait (test_ready);
    if (test == "access") run_access();
  end

  // SUSTAINED LOAD POINTS
  task automatic run_workload();
    int          start_edge;
    int          start_count;
    int          window;
    real         per_cycle;
    logic [23:0] value;
    window = 15000;
    min_samples = 2 * window;
    power_on();
    set_converter(1.004, 3.0, 0.04, 1, 3, 4);
    configure(CORR | LEARN | DITHER, 1, 3, 4, 3);
    traffic_mode = 1;
    cycles(200);
    start_edge = model.edge_number;
    start_count = out_valid_count;
    $display("FIGURE steady_from_ns %0d", longint'($realtime));
    cycles(window);
    per_cycle = 2.0 * real'(out_valid_count - start_count) / real'(model.edge_number - start_edge);
    $display("FIGURE steady_to_ns %0d", longint'($realtime));
    $display("FIGURE samples_per_cycle %0.3f", per_cycle);
    if (per_cycle < 2.0) fail($sformatf("%0.3f output samples per cycle under full load", per_cycle));
    for (int lane = 0 + loop_base; lane < 4; lane++) sample_read(coef_addr(0, 5 * lane), value);
    sample_read(coef_addr(0, 20), value);
    traffic_mode = 0;
    finish_run();
  endtask

  task automatic run_frozen();
    logic [23:0] written [8];
    logic [7:0]  entries [8];
    logic [23:0] value;
    int          start_edge;
    min_samples = 2 * 15000;
    power_on();
    set_converter(1.004, 3.0, 0.04, 0, 2, 2);
    configure(CORR | DITHER, 0, 2, 2, 3);
    entries = '{8'd10, 8'd11, 8'd12, 8'd15, 8'd16, 8'd17, 8'd20, 8'd21};
    written = '{24'hF7CED9, 24'hFEB852, 24'h0147AE, 24'hF7CED9, 24'hFEB852, 24'h0147AE, 24'hFF4000, 24'hFF4000};
    for (int i = 0 + loop_base; i < 8; i++) coef_write(0, entries[i], written[i]);
    traffic_mode = 1;
    cycles(100);
    $display("FIGURE steady_from_ns %0d", longint'($realtime));
    cycles(15000);
    $display("FIGURE steady_to_ns %0d", longint'($realtime));
    for (int i = 0 + loop_base; i < 8; i++) begin
      sample_read(coef_addr(0, entries[i]), value);
      if (value !== written[i]) fail($sformatf("frozen entry %0d moved from %06h to %06h", entries[i], written[i], value));
    end
    sample_read(ADDR_STATE, value);
    if (value[4] !== 1'b0) fail("RUN set with the learner off");
    if (model.updates_done != 0) fail("the model updated coefficients with the learner off");
    traffic_mode = 0;
    finish_run();
  endtask

  task automatic run_idle();
    carries_samples = 0;
    min_cycles = 5000;
    power_on();
    configure(CORR | LEARN | DITHER, 0, 2, 2, 3);
    codes_frozen = 1;
    traffic_mode = 0;
    cycles(50);
    $display("FIGURE steady_from_ns %0d", longint'($realtime));
    cycles(6000);
    $display("FIGURE steady_to_ns %0d", longint'($realtime));
    if (out_valid_count != 0) fail($sformatf("out_valid set %0d times with no valid input", out_valid_count));
    finish_run();
  endtask

  // ALIGNMENT, BURSTS AND LATENCY
  function automatic int outputs_of_burst(input int n, input int k);
    int lost;
    lost = (k == 0) ? 0 : 1;
    return (n > lost) ? n - lost : 0;
  endfunction

  task automatic count_bursts(input int k, input int lengths [$], input int gaps [$], input logic [1:0] range,
                              input string what);
    int count_start;
    int expected;
    count_start = out_valid_count;
    expected = 0;
    foreach (lengths[i]) begin
      push_pattern(lengths[i], gaps[i], range);
      expected += outputs_of_burst(lengths[i], k);
    end
    wait_pattern_done();
    if (out_valid_count - count_start != expected)
      fail($sformatf("%s at delay %0d: %0d valid output cycles, expected %0d", what, k, out_valid_count - count_start,
                     expected));
  endtask

  task automatic run_align();
    int lengths [$];
    int gaps [$];
    min_samples = 600;
    power_on();
    set_converter(1.002, 1.0, 0.02, 0, 2, 3);
    configure(CORR | LEARN | DITHER, 0, 2, 3, 4);
    traffic_mode = 2;
    for (int k = -2 + loop_base; k <= 2; k++) begin
      set_delay(k);
      push_pattern(0, 10, 0);
      wait_pattern_done();

      // long idle, then bursts of 1, 2 and 8
      lengths = '{1, 2, 8};
      gaps = '{50, 50, 50};
      push_pattern(0, 50, 0);
      count_bursts(k, lengths, gaps, 0, "bursts after idle");

      // every burst length from 1 to 5 with every gap from 1 to 3
      lengths.delete();
      gaps.delete();
      for (int b = 1 + loop_base; b <= 5; b++)
        for (int g = 1 + loop_base; g <= 3; g++) begin
          lengths.push_back(b);
          gaps.push_back(g);
        end
      count_bursts(k, lengths, gaps, 0, "bursts with short gaps");

      // valid on alternate cycles
      lengths.delete();
      gaps.delete();
      repeat (12) begin
        lengths.push_back(1);
        gaps.push_back(1);
      end
      count_bursts(k, lengths, gaps, 0, "valid on alternate cycles");

      // range change inside a burst, and back
      push_pattern(4, 0, 0);
      push_pattern(4, 0, 1);
      push_pattern(3, 2, 0);
      push_pattern(2, 0, 2);
      push_pattern(1, 0, 3);
      push_pattern(5, 6, 2);
      wait_pattern_done();
    end

    // delays beyond two act as two
    converter.skew = 2;
    sample_write(ADDR_DELAY, 8'h03, OK);
    lengths = '{6, 3};
    gaps = '{4, 14};
    count_bursts(2, lengths, gaps, 0, "delay register 3");
    converter.skew = -2;
    sample_write(ADDR_DELAY, 8'h04, OK);
    count_bursts(-2, lengths, gaps, 0, "delay register -4");
    converter.skew = -2;
    sample_write(ADDR_DELAY, 8'h05, OK);
    count_bursts(-2, lengths, gaps, 0, "delay register -3");

    // settings changed under full load
    traffic_mode = 1;
    cycles(30);
    for (int k = -2 + loop_base; k <= 2; k++) begin
      set_delay(k);
      cycles(17);
    end
    sample_write(ADDR_DLAT, 8'h52, OK);
    converter.latency[0] = 3;
    converter.latency[1] = 6;
    cycles(25);
    sample_write(ADDR_MU, 8'h01, OK);
    cycles(25);
    sample_write(ADDR_DLAT, 8'h07, OK);
    cycles(25);
    traffic_mode = 2;
    push_pattern(0, 20, 0);
    wait_pattern_done();

    for (int k = -2 + loop_base; k <= 2; k++)
      if (latency_by_delay_count[k + 2] == 0) fail($sformatf("no latency measured at delay %0d", k));
    traffic_mode = 0;
    finish_run();
  endtask

  // REGISTER RING
  // ring reset of minimum length, with a frame starting on the first ring edge after the release
  task automatic release_with_frame(input logic [31:0] bytes);
    ring_program.delete();
    add_idle(4);
    add_ring_reset(0, 4);
    add_frame(bytes, 1);
    run_program();
  endtask

  task automatic drive_raw(input int length, input logic [7:0] first);
    ring_program.delete();
    for (int i = 0; i < length; i++) ring_program.push_back({2'b11, (i == 0) ? first : 8'(8'h30 + i)});
    add_idle(1);
    run_program();
  endtask

  // frames one idle cycle apart, and what came back of each
  function automatic void add_stream(input logic [31:0] frames [$], input int gap, output int starts [$]);
    ring_program.delete();
    starts.delete();
    foreach (frames[i]) begin
      starts.push_back(ring_program.size());
      add_frame(frames[i], gap);
    end
  endfunction

  function automatic void returned_stream(input int starts [$], output logic [31:0] back [$], output int returned [$]);
    int count;
    back.delete();
    returned.delete();
    foreach (starts[i]) begin
      back.push_back(returned_frame(starts[i], count));
      returned.push_back(count);
    end
  endfunction

  // peer register values the master has written, for the check that nothing else reached them
  logic [7:0] peer_written [4][$];

  function automatic void check_peer(input string what);
    for (int a = 1 + loop_base; a < 4; a++) begin
      bit known;
      known = (peer.regs[a] == 8'h00);
      foreach (peer_written[a][i]) if (peer_written[a][i] == peer.regs[a]) known = 1;
      if (!known) fail($sformatf("%s: peer register %0d holds %02h, which nobody wrote", what, a, peer.regs[a]));
    end
  endfunction

  task automatic spaced_writes(input int spacing, input int count, output int busy);
    logic [31:0] frames [$];
    int          starts [$];
    logic [31:0] back [$];
    int          returned [$];
    busy = 0;
    for (int i = 0; i < count; i++)
      frames.push_back((i % 2 == 0) ? {8'h01, coef_addr(0, 1), 8'(8'h10 + i), 8'h00} : {8'h01, ADDR_MU, 8'(i % 8), 8'h00});
    add_stream(frames, spacing - 4, starts);
    run_program();
    returned_stream(starts, back, returned);
    foreach (back[i]) begin
      if (returned[i] != 4) fail("spaced write did not come back whole");
      if (back[i][7:0] == BUSY) busy++;
      else if (back[i][7:0] != OK) fail($sformatf("spaced write answered %02h", back[i][7:0]));
    end
    wait_handshake_idle();
  endtask

  task automatic run_ring();
    logic [31:0] frames [$];
    int          starts [$];
    logic [31:0] back [$];
    int          returned [$];
    logic [7:0]  data;
    logic [7:0]  status;
    logic [23:0] value;
    int          busy;
    int          short_expected;
    min_samples = 2000;
    power_on();
    set_converter(1.002, 1.0, 0.02, 0, 2, 2);
    configure(CORR | LEARN | DITHER, 0, 2, 2, 5);
    traffic_mode = 1;
    for (int a = 0 + loop_base; a < 4; a++) peer_written[a].delete();

    // back-to-back frames of every kind
    frames = '{
      {8'h11, 8'h01, 8'h11, 8'h00},                  // peer write
      {8'h01, ADDR_STAGE_LO, 8'hA5, 8'h00},
      {8'h12, 8'h01, 8'h00, 8'h00},                  // peer read
      {8'h02, 8'h00, 8'h00, 8'h00},                  // ID
      {8'h02, ADDR_STATUS, 8'h00, 8'h00},
      {8'h02, ADDR_STAGE_LO, 8'h00, 8'h00},
      {8'h11, 8'h02, 8'h22, 8'h00},
      {8'h02, ADDR_CTRL, 8'h00, 8'h00},              // fetch
      {8'h03, ADDR_CTRL, 8'h00, 8'h00},              // unknown command
      {8'h02, 8'h07, 8'h00, 8'h00},                  // unmapped
      {8'h02, coef_addr(0, 4), 8'h00, 8'h00},        // unused entry
      {8'h01, ADDR_STATE, 8'h03, 8'h00},             // SAT bit clear
      {8'h02, 8'h15, 8'h00, 8'h00},
      {8'h21, 8'h03, 8'h33, 8'h00},                  // passes both nodes
      {8'h02, ADDR_HOLD_LO, 8'h00, 8'h00}
    };
    peer_written[1].push_back(8'h11);
    peer_written[2].push_back(8'h22);
    add_stream(frames, 1, starts);
    run_program();
    returned_stream(starts, back, returned);
    foreach (back[i]) if (returned[i] != 4) fail($sformatf("back-to-back frame %0d came back with %0d bytes", i, returned[i]));
    if (back[2][15:8] !== 8'h11) fail("peer read did not return the value written just before");
    if (back[3][15:8] !== 8'h4D) fail("ID read wrong");
    if (back[8][7:0] !== ERROR || back[9][7:0] !== ERROR || back[10][7:0] !== ERROR || back[12][7:0] !== ERROR)
      fail("an unknown command or address was not answered ERROR");
    if (back[11][7:0] !== OK) fail($sformatf("STATE write answered %02h, expected OK", back[11][7:0]));
    if (back[13][7:0] !== 8'h00 || back[13][31:24] !== 8'h01 || back[13][23:16] !== 8'h03)
      fail("a frame for a third node was changed");
    wait_handshake_idle();

    // cut-short and over-long frames are neither executed nor forwarded in part beyond four bytes
    short_expected = peer.short_frames;
    drive_raw(3, 8'h01);
    short_expected++;
    drive_raw(6, 8'h01);
    drive_raw(2, 8'h11);
    short_expected++;
    ring_cycles(4);
    if (peer.short_frames != short_expected) fail("a cut-short frame was forwarded differently from how it arrived");
    ring_read(ADDR_STAGE_LO, data, status);

    // never busy at a spacing of 8 (ASAP7) or 12 (SG13G2) ring cycles, with switches every other cycle
    stage(24'h00_5A_A5);
    traffic_mode = 3;
    traffic_range = 0;
    toggle_range = 1;
    toggle_period = 2;
    spaced_writes(write_spacing, 10, busy);
    if (busy != 0) fail($sformatf("%0d writes answered BUSY at a spacing of %0d ring cycles", busy, write_spacing));
    spaced_writes(5, 8, busy);
    note($sformatf("back-to-back sample-domain writes: %0d of 8 answered BUSY", busy));
    if (busy == 0) fail("back-to-back sample-domain writes never met a busy handshake");
    spaced_writes(6, 6, busy);
    traffic_mode = 1;
    traffic_range = 0;
    cycles(20);

    // ring reset released at each byte position of back-to-back frames
    for (int position = 0 + loop_base; position < 4; position++) begin
      frames.delete();
      for (int f = 0 + loop_base; f < 8; f++) begin
        frames.push_back({8'h11, 8'h03, 8'(8'h40 + 8 * position + f), 8'h00});
        frames.push_back({8'h01, ADDR_STAGE_MID, 8'(8'h60 + 8 * position + f), 8'h00});
        peer_written[3].push_back(8'(8'h40 + 8 * position + f));
      end
      // released just before the byte at this position of frame 6, after four ring cycles in reset
      add_stream(frames, 1, starts);
      add_ring_reset(26 + position, 4);
      run_program();
      ring_cycles(4);
      check_peer($sformatf("ring reset at byte %0d", position));
      ring_read(ADDR_STAGE_LO, data, status);
      ring_read(ADDR_STAGE_MID, data, status);
      ring_read(ADDR_STATUS, data, status);
    end

    // a frame in the first ring cycle after the release is dropped; one idle cycle later a frame is taken
    begin
      int executed;
      executed = peer.executed;
      release_with_frame({8'h11, 8'h01, 8'h77, 8'h00});
      ring_cycles(4);
      if (peer.executed != executed) fail("a frame in the first ring cycle after the reset reached the next node");
      ring_write(ADDR_STAGE_LO, 8'h3C, status);
      expect_status(status, OK, "first frame after the idle cycle");
    end

    // nothing unaddressed has changed
    for (int a = 0 + loop_base; a < 4; a++) peer_read(8'(a), data);
    check_peer("end of the ring run");
    read_config();
    ring_read(ADDR_HOLD_MID, data, status);
    ring_read(ADDR_HOLD_HI, data, status);
    ring_read(ADDR_STAGE_LO, data, status);
    ring_read(ADDR_STAGE_MID, data, status);
    sample_read(coef_addr(0, 1), value);
    traffic_mode = 0;
    finish_run();
  endtask

  // RANGE SWITCHES MEETING WRITES AND UPDATES
  int switch_cases [5][2];
  int learn_cases [2][5];

  // every word of every set, each fetch followed by the reads of its three HOLD bytes
  // The model compares each answer byte, so only the statuses are checked here. One program per set keeps
  // each within the 1,024 ring cycles that the return log holds.
  task automatic read_all_sets();
    int          starts [$];
    logic [31:0] back [$];
    int          returned [$];
    for (int set = 0 + loop_base; set < 4; set++) begin
      ring_program.delete();
      starts.delete();
      for (int e = 0; e < 22; e++)
        if (entry_mapped(e)) begin
          starts.push_back(ring_program.size());
          add_frame({8'h02, coef_addr(set, e), 8'h00, 8'h00}, 3);
          for (int a = 0; a < 3; a++) begin
            starts.push_back(ring_program.size());
            add_frame({8'h02, 8'(ADDR_HOLD_LO + a), 8'h00, 8'h00}, 1);
          end
        end
      run_program();
      returned_stream(starts, back, returned);
      foreach (back[i])
        if (returned[i] != 4 || back[i][7:0] !== OK)
          fail($sformatf("read-back of set %0d: frame %0d answered %02h", set, i, back[i][7:0]));
    end
    wait_handshake_idle();
  endtask

  // one frame whose request the sample side takes a given number of edges after a range switch, which the
  // stimulus places from the edge that the handshake timing gives
  task automatic planned_frame(input logic [31:0] bytes, input int offset, input logic [1:0] new_range, output int due);
    int          returned;
    logic [31:0] back;
    ring_program.delete();
    add_frame(bytes, 1);
    plan_frame_entry = 0;
    plan_offset = offset;
    plan_new_range = new_range;
    run_program();
    due = plan_due;
    back = returned_frame(0, returned);
    expect_status(back[7:0], OK, $sformatf("planned write to %02h", bytes[23:16]));
    wait_handshake_idle();
    cycles(4);
  endtask

  // index of the model's range switch nearest to an edge, and how many others lie within 16 edges of it
  function automatic int nearest_switch(input int at, output int others);
    int best;
    int best_distance;
    best = -1;
    best_distance = 41;
    others = 0;
    for (int i = model.switch_edge.size() - 1; i >= 0; i--) begin
      int distance;
      distance = model.switch_edge[i] - at;
      if (distance < -60) break;
      if (distance < 0) distance = -distance;
      if (distance < best_distance) begin
        best = i;
        best_distance = distance;
      end
    end
    if (best < 0) return best;
    for (int i = model.switch_edge.size() - 1; i >= 0 && model.switch_edge[i] >= model.switch_edge[best] - 16; i--)
      if (i != best && model.switch_edge[i] <= model.switch_edge[best] + 16) others++;
    return best;
  endfunction

  // first and last edge in a span at which the model updated some entry, or -1
  function automatic void updates_in(input int from, input int to, output int first, output int last);
    first = -1;
    last = -1;
    for (int t = from; t <= to; t++)
      if (model.updated_at[t % model.UPDATE_LOG]) begin
        if (first < 0) first = t;
        last = t;
      end
  endfunction

  task automatic planned_write(input int set, input int entry, input logic [23:0] value, input int offset,
                               input logic [1:0] new_range);
    int    due;
    int    wins;
    int    index;
    int    others;
    int    which;
    int    landing;
    bit    in_working;
    string place;
    stage(value);
    wins = model.write_wins;
    planned_frame({8'h01, coef_addr(set, entry), value[23:16], 8'h00}, offset, new_range, due);
    if (model.landing_due.size() == 0 || model.landing_due[$] != due) begin
      fail($sformatf("coefficient write due at edge %0d was not taken then", due));
      return;
    end
    index = nearest_switch(due, others);
    if (index < 0 || model.switch_edge[index] != due - offset || others != 0) begin
      fail($sformatf("a write due at edge %0d, planned %0d edges after a switch, found the nearest switch at %0d with %0d others",
                     due, offset, (index < 0) ? -1 : model.switch_edge[index], others));
      return;
    end
    which = (set == model.switch_from[index]) ? 0 : ((set == model.switch_to[index]) ? 1 : -1);
    if (which >= 0) switch_cases[offset + 2][which]++;

    // A write due at the switch edge is held to the next edge. Before the switch the old set is in W, after it
    // the new one, and a write to W before the switch meets the update due on its entry.
    landing = model.landing_edge[$];
    in_working = model.landing_active[$] == set;
    place = in_working ? "the working set" : "its bank slot";
    if (model.write_wins != wins) place = {place, ", over an update"};
    note($sformatf("write to set %0d due at edge %0d, %0d from the switch to set %0d at %0d: landed at %0d in %s", set,
                   due, offset, model.switch_to[index], model.switch_edge[index], landing, place));
    if (landing != due + ((offset == 0) ? 1 : 0))
      fail($sformatf("a write due at edge %0d, %0d from the switch, landed at %0d", due, offset, landing));
    if (in_working != ((which == 0) == (offset < 0)))
      fail($sformatf("a write to set %0d due %0d from a switch landed in %s", set, offset, place));
    if ((model.write_wins != wins) != (which == 0 && offset < 0))
      fail($sformatf("a write to set %0d due %0d from a switch met %0d updates on its entry", set, offset, model.write_wins - wins));
  endtask

  // LEARN_EN cleared or set by a write that lands a given number of edges from a range switch
  // RUN follows CTRL one edge later, so by the update condition a write landing at edge L that clears LEARN_EN
  // leaves the last update at L + 1, and one that sets it gives the first at L + 12. The switch at S drops the
  // updates from S to S + 7, so after a clearing write within two edges of S the last update is at S - 1.
  task automatic planned_learn(input bit enable, input int offset, input logic [1:0] new_range);
    int due;
    int index;
    int others;
    int switch_at;
    int first;
    int last;
    planned_frame({8'h01, ADDR_CTRL, 8'(enable ? (CORR | LEARN | DITHER) : (CORR | DITHER)), 8'h00}, offset, new_range,
                  due);
    index = nearest_switch(due, others);
    if (model.ctrl_land_edge != due || index < 0 || model.switch_edge[index] != due - offset || others != 0 ||
        model.switch_to[index] != int'(new_range)) begin
      fail($sformatf("LEARN_EN write due at edge %0d landed at %0d, planned %0d from a switch, nearest switch at %0d with %0d others",
                     due, model.ctrl_land_edge, offset, (index < 0) ? -1 : model.switch_edge[index], others));
      return;
    end
    learn_cases[enable][offset + 2]++;
    switch_at = model.switch_edge[index];
    while (model.edge_number < due + 30) @(negedge clk);
    if (enable) begin
      updates_in(switch_at - 20, due + 30, first, last);
      note($sformatf("LEARN_EN set at edge %0d, %0d from the switch to set %0d at %0d: first update at %0d", due, offset,
                     new_range, switch_at, first));
      if (first != due + 12)
        fail($sformatf("LEARN_EN set at edge %0d, %0d from a switch: first update at %0d, expected %0d", due, offset,
                       first, due + 12));
    end else begin
      updates_in(switch_at - 2, due + 30, first, last);
      note($sformatf("LEARN_EN cleared at edge %0d, %0d from the switch to set %0d at %0d: last update at %0d", due,
                     offset, new_range, switch_at, last));
      if (first != switch_at - 2 || last != switch_at - 1)
        fail($sformatf("LEARN_EN cleared at edge %0d, %0d from a switch: updates from %0d to %0d, expected %0d and %0d",
                       due, offset, first, last, switch_at - 2, switch_at - 1));
    end
  endtask

  task automatic run_switch();
    logic [7:0]  status;
    logic [1:0]  current;
    logic [1:0]  other;
    logic [23:0] value;
    int          sets [2];
    int          remaining;
    int          stops_before;
    int          wrong_before;
    int          excursion_stops [7];
    int          excursion_from;
    int          excursion_delays [4];
    min_samples = 4000;
    for (int i = 0 + loop_base; i < 5; i++) begin
      switch_cases[i][0] = 0;
      switch_cases[i][1] = 0;
      learn_cases[0][i] = 0;
      learn_cases[1][i] = 0;
    end
    power_on();
    set_converter(1.0, 0.0, 0.0, 0, 2, 2);
    configure(CORR | LEARN | DITHER, 0, 2, 2, 2);
    traffic_mode = 1;
    traffic_range = 0;
    cycles(40);

    // short excursions from a set to one whose centres lie 10 codes either side of it
    coef_write(0, 20, 24'(0));
    coef_write(0, 21, 24'(0));
    coef_write(3, 20, 24'(5120));
    coef_write(3, 21, 24'(-5120));
    cycles(60);
    push_excursions();
    remaining = pattern_v.size();
    stops_before = model.centre_stops;
    wrong_before = model.centre_wrong_signs;
    excursion_from = model.edge_number;
    traffic_mode = 2;

    // The pairs that an excursion stops are updated by edge x + 9 at the latest, x being its first cycle, and those
    // of the next excursion from x + 23 on, so each count is taken ten cycles into the next block.
    for (int length = 1 + loop_base; length <= 6; length++) begin
      remaining -= 6 * (16 + length);
      while (pattern_v.size() > remaining - 10) @(negedge clk);
      excursion_stops[length] = model.centre_stops - stops_before;
      stops_before = model.centre_stops;
    end
    while (pattern_v.size() > 1) @(negedge clk);
    traffic_mode = 1;
    cycles(20);
    note($sformatf("excursions of 1 to 6 cycles, edges %0d to %0d: %0d, %0d, %0d, %0d, %0d and %0d pairs stopped, %0d with the sign turned",
                   excursion_from, model.edge_number - 20, excursion_stops[1], excursion_stops[2], excursion_stops[3],
                   excursion_stops[4], excursion_stops[5], excursion_stops[6], model.centre_wrong_signs - wrong_before));
    for (int length = 1; length <= 6; length++)
      if (excursion_stops[length] == 0) fail($sformatf("excursions of %0d cycles stopped no pair", length));
    if (model.centre_wrong_signs == wrong_before) fail("no stopped pair had its sign turned by the other set's centre");

    // the same excursions at every nonzero delay
    // A pair across a switch then has codes of two ranges and is not valid, so only the count over a whole block
    // must be nonzero.
    excursion_delays = '{-2, -1, 1, 2};
    for (int k = 0 + loop_base; k < 4; k++) begin
      set_delay(excursion_delays[k]);
      cycles(40);
      push_excursions();
      stops_before = model.centre_stops;
      wrong_before = model.centre_wrong_signs;
      excursion_from = model.edge_number;
      traffic_mode = 2;
      while (pattern_v.size() > 1) @(negedge clk);
      traffic_mode = 1;
      cycles(20);
      note($sformatf("excursions of 1 to 6 cycles at delay %0d, edges %0d to %0d: %0d pairs stopped, %0d with the sign turned",
                     excursion_delays[k], excursion_from, model.edge_number - 20, model.centre_stops - stops_before,
                     model.centre_wrong_signs - wrong_before));
      if (model.centre_stops == stops_before) fail($sformatf("excursions at delay %0d stopped no pair", excursion_delays[k]));
    end
    set_delay(0);
    cycles(40);

    // mismatched halves from here on
    set_converter(1.003, 2.0, 0.03, 0, 2, 2);
    traffic_range = 1;
    cycles(40);

    // writes to the old and the new set, due from two cycles before to two after a switch
    // Every set is read back after the writes due within one cycle of the switch.
    for (int offset = -2 + loop_base; offset <= 2; offset++)
      for (int which = 0 + loop_base; which < 2; which++) begin
        current = traffic_range;
        other = (current == 2'd1) ? 2'd2 : 2'd1;
        value = 24'(32'h00A5_5A00 + 32'h0001_1111 * (5 * offset + which + 11));
        planned_write((which == 0) ? int'(current) : int'(other), 1 + 5 * which, value, offset, other);
        cycles(30);
        if (offset >= -1 && offset <= 1) read_all_sets();
      end
    for (int i = 0; i < 5; i++)
      for (int j = 0; j < 2; j++)
        if (switch_cases[i][j] == 0) fail($sformatf("no write due %0d cycles from a switch to the %s set", i - 2, j ? "new" : "old"));

    // LEARN_EN cleared and set by writes landing from two cycles before to two after a switch
    for (int enable = 0 + loop_base; enable < 2; enable++)
      for (int offset = -2 + loop_base; offset <= 2; offset++) begin
        current = traffic_range;
        other = (current == 2'd1) ? 2'd2 : 2'd1;

        // the other setting first, long enough to settle the learner
        set_ctrl((enable == 1) ? (CORR | DITHER) : (CORR | LEARN | DITHER));
        cycles(30);
        planned_learn(enable == 1, offset, other);
        read_all_sets();
      end
    for (int i = 0; i < 5; i++) begin
      if (learn_cases[0][i] == 0) fail($sformatf("no write clearing LEARN_EN landed %0d cycles from a switch", i - 2));
      if (learn_cases[1][i] == 0) fail($sformatf("no write setting LEARN_EN landed %0d cycles from a switch", i - 2));
    end
    set_ctrl(CORR | LEARN | DITHER);

    // switches every few cycles at full load, with writes at free timing
    traffic_mode = 3;
    toggle_range = 2;
    toggle_period = 5;
    sets = '{1, 2};
    for (int i = 0 + loop_base; i < 10; i++) begin
      coef_write(sets[i % 2], 5 * (i % 4) + (i % 3), 24'(32'h0012_3400 + 32'h0011_0101 * i));
      if (i == 4) toggle_period = 3;
    end
    traffic_mode = 1;
    traffic_range = 1;
    cycles(40);

    // a switch on every edge holds a write until the switching stops
    traffic_mode = 3;
    traffic_range = 1;
    toggle_range = 2;
    toggle_period = 1;
    cycles(10);
    stage(24'h3C_5AA5);
    ring_write(coef_addr(2, 7), 8'h3C, status);
    expect_status(status, OK, "write under a switch on every edge");
    cycles(40);
    traffic_mode = 1;
    wait_handshake_idle();
    cycles(20);
    if (model.held_landings == 0) fail("no write was held by a range switch");

    // every set against the model
    for (int set = 0 + loop_base; set < 4; set++) read_set(set);
    note($sformatf("pairs stopped by the centre's set over the whole run: %0d, %0d of them with the sign turned",
                   model.centre_stops, model.centre_wrong_signs));
    traffic_mode = 0;
    finish_run();
  endtask

  // FREEZE, CORRECTION OFF AND TORN WRITES
  task automatic run_freeze();
    logic [23:0] earlier [4];
    logic [23:0] value;
    bit          crossed;
    min_samples = 4000;
    power_on();
    set_converter(1.003, 2.0, 0.03, 0, 2, 2);
    configure(CORR | LEARN | DITHER, 0, 2, 2, 2);
    traffic_mode = 1;
    traffic_range = 0;
    cycles(800);

    // learner frozen while the range toggles
    set_ctrl(CORR | DITHER);
    traffic_mode = 3;
    traffic_range = 0;
    toggle_range = 1;
    toggle_period = 23;
    cycles(300);

    // ring writes while frozen, read back
    coef_write(1, 6, 24'h01_2345);
    coef_write(0, 1, 24'hFE_DCBA);
    sample_read(coef_addr(1, 6), value);
    if (value !== 24'h01_2345) fail("write to a stored set while frozen did not read back");
    sample_read(coef_addr(0, 1), value);
    if (value !== 24'hFE_DCBA) fail("write to a set while frozen did not read back");
    traffic_mode = 1;
    traffic_range = 0;
    cycles(40);

    // 24-bit writes whose three bytes all change, frozen and then running
    for (int pass = 0 + loop_base; pass < 2; pass++) begin
      if (pass == 1) set_ctrl(CORR | LEARN | DITHER);
      coef_write(0, 0, 24'h0F_F800);
      cycles(60);
      coef_write(0, 0, 24'h10_0000);
      cycles(60);
      coef_write(0, 10, 24'hFF_FFFF);
      cycles(60);
      coef_write(0, 10, 24'h00_0100);
      cycles(60);
      coef_write(1, 15, 24'h7F_FFFF);
      coef_write(1, 15, 24'h80_0000);
      sample_read(coef_addr(1, 15), value);
      if (value !== 24'h80_0000) fail("stored-set write did not read back whole");
    end

    // correction off with the learner enabled leaves every accumulator alone
    set_ctrl(LEARN | DITHER);
    for (int i = 0 + loop_base; i < 4; i++) sample_read(coef_addr(0, 5 * i), earlier[i]);
    cycles(3000);
    for (int i = 0 + loop_base; i < 4; i++) begin
      sample_read(coef_addr(0, 5 * i), value);
      if (value !== earlier[i]) fail($sformatf("gain %0d moved with correction off", i));
    end
    sample_read(ADDR_STATE, value);
    if (value[4] !== 1'b0) fail("RUN set with correction off");

    // freeze and resume in mid-stream, then correction and dither switched off and on under load
    set_ctrl(CORR | LEARN | DITHER);
    cycles(200);
    set_ctrl(CORR | DITHER);
    cycles(100);
    set_ctrl(CORR | LEARN | DITHER);
    cycles(300);
    set_ctrl(LEARN | DITHER);
    cycles(40);
    set_ctrl(CORR | LEARN | DITHER);
    cycles(60);
    set_ctrl(CORR | LEARN);
    cycles(40);
    set_ctrl(CORR | LEARN | DITHER);
    cycles(60);

    // accumulators driven into saturation at both ends
    sample_write(ADDR_MU, 8'd0, OK);
    coef_write(0, 0, 24'h7F_FF00);
    coef_write(0, 10, 24'h80_0100);
    coef_write(0, 5, 24'h80_0080);
    coef_write(0, 15, 24'h7F_FF80);
    cycles(300);
    for (int i = 0 + loop_base; i < 4; i++) sample_read(coef_addr(0, 5 * i), value);
    if (model.saturated_updates == 0) fail("no update saturated an accumulator");
    coef_write(0, 0, 24'h00_0000);
    coef_write(0, 10, 24'h00_0000);
    coef_write(0, 5, 24'h00_0000);
    coef_write(0, 15, 24'h00_0000);

    // freeze right after an update that moves a coefficient across a 12-bit boundary
    sample_write(ADDR_MU, 8'd0, OK);
    converter.tone_amplitude = 5000.0;
    crossed = 0;
    for (int attempt = 0 + loop_base; attempt < 6 && !crossed; attempt++) begin
      set_ctrl(CORR | LEARN | DITHER);
      cycles(40);
      set_ctrl(CORR | DITHER);
      cycles(20);
      // the last update before the freeze is due on the edge after CTRL lands
      crossed = model.last_update_edge == model.ctrl_land_edge + 1 && model.last_cross_edge == model.last_update_edge;
      note($sformatf("freeze attempt %0d: CTRL lands at edge %0d, last update at %0d, last boundary crossing at %0d",
                     attempt, model.ctrl_land_edge, model.last_update_edge, model.last_cross_edge));
    end
    if (!crossed) fail("no update crossed a 12-bit boundary on the edge before a freeze took hold");
    cycles(200);
    for (int i = 0 + loop_base; i < 4; i++) sample_read(coef_addr(0, 5 * i), value);
    traffic_mode = 0;
    finish_run();
  endtask

  // RESETS
  task automatic reset_in_transfer(input bit sample_domain, input bit write, input int cycle);
    logic [7:0]  data;
    logic [7:0]  status;
    logic [23:0] value;
    ring_program.delete();
    if (write) add_frame({8'h01, ADDR_MU, 8'(8'h03 + cycle % 4), 8'h00}, 1);
    else add_frame({8'h02, ADDR_MU, 8'h00, 8'h00}, 1);
    add_idle(cycle + 4);
    if (sample_domain) begin
      fork
        run_program();
        begin
          repeat (cycle + 1) @(negedge ring_clk);
          sample_reset_pulse(80.0);
        end
      join
    end else begin
      add_ring_reset(cycle, 4);
      run_program();
    end
    ring_cycles(14);
    ring_read(ADDR_STATUS, data, status);
    if (data[0] !== 1'b0 || data[3] !== 1'b0)
      fail($sformatf("STATUS %02h after a reset in cycle %0d of a transfer", data, cycle));
    if (!write) begin
      ring_read(ADDR_HOLD_LO, data, status);
    end
    ring_write(ADDR_STATUS, 8'h04, status);
    sample_read(ADDR_MU, value);
    if (sample_domain) set_ctrl(CORR | DITHER);
  endtask

  // A sample-domain write cut by a ring reset, where R is the ring edge that takes its status byte. Placements 0
  // to 3 drop ring_rst_n halfway from R to the first clk edge after it, or half a clk period after the first,
  // second or third clk edge after R, and the program holds it low from the next falling ring edge. Placements
  // 4 and 5 drop it with the program on the falling ring edge after R and one ring cycle later.
  task automatic cut_write(input logic [7:0] addr, input logic [7:0] data, input int placement, output bit raced,
                           output longint cut_fs, output longint act_fs);
    int     races_before;
    int     base;
    longint sampled_fs;
    races_before = model.race_count;
    base = program_base;
    cut_fs = 0;
    act_fs = 0;
    sampled_fs = 0;
    ring_program.delete();
    add_frame({8'h01, addr, data, 8'h00}, 10);
    add_ring_reset((placement < 4) ? 4 : placement, 4);
    fork
      run_program();
      begin
        longint r_fs;
        longint first_fs;
        longint t_fs;
        real    now_ns;
        do begin
          @(posedge ring_clk);
          #0.001;
        end while (program_base == base || ring_edges != program_base + 3);
        // The time goes through a real variable, because a cast of an expression with $realtime loses the
        // fraction of a nanosecond in the simulator.
        now_ns = $realtime;
        r_fs = longint'(now_ns * 1.0e6) - 1000;
        first_fs = clk_first_rise_fs + ((r_fs - clk_first_rise_fs) / clk_period_fs + 1) * clk_period_fs;
        act_fs = first_fs + 2 * clk_period_fs - r_fs;
        sampled_fs = first_fs - r_fs;
        if (placement == 0) t_fs = (r_fs + first_fs) / 2;
        else if (placement < 4) t_fs = first_fs + (placement - 1) * clk_period_fs + clk_period_fs / 2;
        else t_fs = r_fs + (2 * placement - 7) * RING_HALF_FS;
        if (placement < 4) t_fs = clear_of_edges(t_fs);
        if (placement < 4 && t_fs < r_fs + RING_HALF_FS - 2000) begin
          now_ns = $realtime;
          #(real'(t_fs) * 1.0e-6 - now_ns);
          ring_rst_n = 0;
        end
        cut_fs = t_fs - r_fs;
      end
    join
    raced = model.race_count != races_before;
    if (cut_fs >= RING_HALF_FS && placement < 4) cut_fs = RING_HALF_FS;
    if (raced != (cut_fs < sampled_fs))
      fail($sformatf("a ring reset %0d ps after the status byte of a write to %02h %s the first clk edge sampled it",
                     cut_fs / 1000, addr, raced ? "came before" : "came after"));
  endtask

  // outcome of the last cut write, as the ports showed it
  function automatic string cut_outcome(input bit raced);
    string text;
    if (!raced) return "sampled before the reset";
    text = "cut before a clk edge sampled it, ";
    if (model.branch_live) return {text, "still open"};
    case (model.cut_last)
      1: text = {text, "landed"};
      2: text = {text, "dropped"};
      3: text = {text, "alike either way"};
      default: text = {text, "no outcome"};
    endcase
    return {text, " (shown by ", model.cut_shown_by, ")"};
  endfunction

  task automatic run_reset();
    logic [7:0]  data;
    logic [7:0]  status;
    logic [23:0] value;
    int          start;
    int          cut_races;
    min_samples = 2000;
    cut_races = 0;
    power_on();
    set_converter(1.003, 2.0, 0.03, 0, 2, 2);
    configure(CORR | LEARN | DITHER, 0, 2, 2, 3);
    traffic_mode = 1;
    cycles(300);

    // sample reset alone in mid-traffic at its minimum length, with ring traffic through it
    fork
      sample_reset_pulse(80.0);
      begin
        peer_write(8'h01, 8'h5A);
        ring_write(ADDR_CTRL, 8'h07, status);
      end
    join
    ring_cycles(6);
    if (peer.regs[1] !== 8'h5A) fail("the ring stopped forwarding during a sample reset");
    read_config();
    traffic_range = 2;
    cycles(20);
    sample_read(coef_addr(0, 0), value);
    sample_read(coef_addr(1, 0), value);
    ring_read(ADDR_STATUS, data, status);
    configure(CORR | LEARN | DITHER, 0, 2, 2, 3);

    // a longer sample reset shows SAMPLE_RESET and answers IN_RESET
    fork
      sample_reset_pulse(800.0);
      begin
        ring_cycles(6);
        ring_read(ADDR_STATUS, data, status);
        if (data[3] !== 1'b1) fail("SAMPLE_RESET clear during a sample reset");
        ring_write(ADDR_MU, 8'h02, status);
        expect_status(status, IN_RESET, "write during a sample reset");
        ring_read(ADDR_CTRL, data, status);
        expect_status(status, IN_RESET, "fetch during a sample reset");
      end
    join
    ring_cycles(6);
    sample_read(ADDR_MU, value);
    if (value[7:0] !== 8'h08) fail("a write during the sample reset took effect");
    configure(CORR | LEARN | DITHER, 0, 2, 2, 3);
    cycles(100);

    // ring reset alone in mid-traffic: correction and learning go on
    stage(24'h12_3456);
    ring_reset_pulse(4);
    ring_cycles(2);
    ring_read(ADDR_STAGE_LO, data, status);
    if (data !== 8'h00) fail("STAGE_LO survived a ring reset");
    sample_read(ADDR_CTRL, value);
    if (value[7:0] !== 8'h07) fail("configuration lost in a ring reset");

    // both together at the minimum length in mid-traffic
    both_reset_pulse(80.0);
    ring_cycles(5);
    read_config();
    configure(CORR | DITHER, 0, 2, 2, 3);

    // each reset in each ring cycle of a write and of a fetch
    for (int domain = 0 + loop_base; domain < 2; domain++)
      for (int write = 0 + loop_base; write < 2; write++)
        for (int cycle = 0 + loop_base; cycle < 12; cycle++) reset_in_transfer(domain == 0, write == 1, cycle);

    // an access in the first ring cycle after each reset ends
    // the status byte of the first frame arrives on the first ring edge after the release
    @(negedge ring_clk);
    fork
      sample_reset_pulse(80.0);
      begin
        ring_write(ADDR_MU, 8'h05, status);
        ring_write(ADDR_DLAT, 8'h11, status);
      end
    join
    ring_cycles(10);
    sample_read(ADDR_MU, value);
    release_with_frame({8'h01, ADDR_STAGE_LO, 8'h99, 8'h00});
    ring_cycles(4);
    ring_read(ADDR_STAGE_LO, data, status);
    if (data === 8'h99) fail("a frame in the first ring cycle after the ring reset was taken");

    // a coefficient write in flight across a ring reset lands whole or not at all
    for (int offset = -1 + loop_base; offset <= 4; offset++) begin
      logic [23:0] written;
      written = 24'(32'h00C3_3C00 + 32'h0010_1010 * (offset + 2));
      stage(written);
      ring_program.delete();
      add_frame({8'h01, coef_addr(3, 2), written[23:16], 8'h00}, 10);
      add_ring_reset(3 + offset, 4);
      run_program();
      ring_cycles(6);
      sample_read(coef_addr(3, 2), value);
      if (value !== written && value !== 24'(32'h00C3_3C00 + 32'h0010_1010 * (offset + 1)) && value !== 24'h0)
        fail($sformatf("coefficient torn by a ring reset: %06h", value));
    end

    // a fetch across a sample reset returns the old or the new word, never a mix
    for (int offset = 0 + loop_base; offset < 6; offset++) begin
      coef_write(0, 1, 24'(32'h0055_AA00 + offset));
      fork
        begin
          ring_read(coef_addr(0, 1), data, status);
        end
        begin
          repeat (3 + offset) @(negedge ring_clk);
          sample_reset_pulse(80.0);
        end
      join
      ring_cycles(10);
      ring_read(ADDR_STATUS, data, status);
      ring_read(ADDR_HOLD_LO, data, status);
      ring_read(ADDR_HOLD_MID, data, status);
      ring_read(ADDR_HOLD_HI, data, status);
      ring_write(ADDR_STATUS, 8'h04, status);
      configure(CORR | DITHER, 0, 2, 2, 3);
    end

    // writes to the active set with the learner running, cut by a ring reset around their status byte
    // Before the first clk edge after R, the write may land or be dropped. The model follows the design's
    // choice, which the outputs or the read-back show, and checks every cycle and the read-back against it.
    // From that edge on, the write must land.
    configure(CORR | LEARN | DITHER, 0, 2, 2, 3);
    traffic_mode = 1;
    cycles(100);
    for (int entry = 0 + loop_base; entry <= 20; entry += 20)
      for (int placement = 0 + loop_base; placement < 6; placement++) begin
        logic [23:0] written;
        bit          raced;
        longint      cut_fs;
        longint      act_fs;
        written = (entry == 0) ? 24'(32'h0002_0000 + 32'h0000_3111 * placement) :
                                 24'(32'h0000_2000 + 32'h0000_0111 * placement);
        stage(written);
        cut_write(coef_addr(int'(traffic_range), entry), written[23:16], placement, raced, cut_fs, act_fs);
        ring_cycles(2);
        sample_read(coef_addr(int'(traffic_range), entry), value);
        note($sformatf("write of %06h to entry %0d of the active set, ring reset %0d ps after the status byte, acting edge at %0d ps: %s, read back %06h",
                       written, entry, cut_fs / 1000, act_fs / 1000, cut_outcome(raced), value));
        if (model.branch_live) fail("the read-back did not settle the outcome of a cut write");
        if (cut_fs < act_fs) cut_races++;
      end

    // clearing writes to STATE with SAT set and the learner off, cut in the same way
    set_ctrl(CORR | DITHER);
    for (int placement = 0 + loop_base; placement < 6; placement++) begin
      bit     raced;
      longint cut_fs;
      longint act_fs;
      // A centre of +2^22 holds the sign of phase 0 at -1, so the gain of half a on its upper rail clamps
      // whenever its code is positive.
      if (!model.sat_flag) begin
        set_ctrl(CORR | LEARN | DITHER);
        coef_write(int'(traffic_range), 20, 24'h40_0000);
        coef_write(int'(traffic_range), 0, 24'h7F_FFFF);
        sample_write(ADDR_MU, 8'h00, OK);
        cycles(40);
        set_ctrl(CORR | DITHER);
        coef_write(int'(traffic_range), 0, 24'h0);
        coef_write(int'(traffic_range), 20, 24'h0);
        sample_write(ADDR_MU, 8'h03, OK);
      end
      if (!model.sat_flag) fail("SAT not set before a cut STATE write");
      cut_write(ADDR_STATE, 8'h20, placement, raced, cut_fs, act_fs);
      ring_cycles(2);
      sample_read(ADDR_STATE, value);
      note($sformatf("clearing write to STATE, ring reset %0d ps after the status byte, acting edge at %0d ps: %s, STATE %02h",
                     cut_fs / 1000, act_fs / 1000, cut_outcome(raced), value[7:0]));
      if (model.branch_live) fail("the read-back did not settle the outcome of a cut STATE write");
      if (cut_fs < act_fs) cut_races++;
    end
    if (cut_races < 4) fail($sformatf("only %0d cut writes met the sample side before it acted", cut_races));
    traffic_mode = 0;
    finish_run();
  endtask

  // CONVERTER CASES
  task automatic run_converter();
    logic [23:0] gain_a;
    logic [23:0] gain_b;
    logic [23:0] centre;
    real         learned;
    min_samples = 6000;
    power_on();

    // unequal dither latencies with half b two samples ahead
    set_converter(1.002, 1.0, 0.02, 2, 1, 7);
    configure(CORR | LEARN | DITHER, 2, 1, 7, 3);
    traffic_mode = 1;
    cycles(1500);
    sample_read(coef_addr(0, 0), gain_a);
    sample_read(coef_addr(0, 10), gain_b);

    // half offset with a 1% gain error: the centres let the gains learn
    traffic_mode = 0;
    both_reset_pulse(80.0);
    ring_cycles(5);
    set_converter(1.01, 25.0, 0.0, 0, 2, 2);
    configure(CORR | LEARN | DITHER, 0, 2, 2, 0);
    traffic_mode = 1;
    cycles(3000);
    sample_read(coef_addr(0, 0), gain_a);
    sample_read(coef_addr(0, 10), gain_b);
    sample_read(coef_addr(0, 20), centre);
    learned = real'(signed24(gain_a) - signed24(gain_b)) / 134217728.0;
    note($sformatf("offset case: gain a %0d, gain b %0d, centre %0d, learned gain difference %0.4f", signed24(gain_a),
                   signed24(gain_b), signed24(centre), learned));
    if (learned < 0.005) fail($sformatf("gains learned %0.4f of a 0.0100 mismatch with a half offset", learned));

    // near full scale: clipped pairs never move the gains
    traffic_mode = 0;
    both_reset_pulse(80.0);
    ring_cycles(5);
    set_converter(1.0, 0.0, 0.0, 0, 2, 2);
    converter.tone_amplitude = 7600.0;
    converter.amplitude = 1200.0;
    configure(CORR | LEARN | DITHER, 0, 2, 2, 0);
    traffic_mode = 1;
    cycles(2500);
    sample_read(coef_addr(0, 0), gain_a);
    sample_read(coef_addr(0, 10), gain_b);
    note($sformatf("full-scale case: %0d clipped pairs, gain a %0d, gain b %0d", model.clipped_pairs,
                   signed24(gain_a), signed24(gain_b)));
    if (model.clipped_pairs < 100) fail("the full-scale case clipped too few pairs");
    // converter noise biases the gains low by about 70000 here
    if (signed24(gain_a) > 150000 || signed24(gain_a) < -150000 || signed24(gain_b) > 150000 || signed24(gain_b) < -150000)
      fail("gains drifted at full scale with matched halves");
    traffic_mode = 0;
    finish_run();
  endtask

  // SATURATION FLAG
  int    sat_cases = 0;
  int    sat_misses = 0;
  string sat_log [$];

  function automatic int round_shift(input int v, input int k);
    int magnitude;
    magnitude = (v < 0) ? -v : v;
    magnitude = (magnitude + (1 << (k - 1))) >>> k;
    return (v < 0) ? -magnitude : magnitude;
  endfunction

  // a code that gives the kernel sum y = target with no tap term, or 0 with found clear
  function automatic int code_for(input int target, input int gain, input int dither, output bit found);
    int guess;
    found = 0;
    guess = int'(real'(target + 8 * dither) * 4096.0 / real'(32768 + gain));
    for (int c = guess - 6; c <= guess + 6; c++)
      if (c > -8192 && c < 8191 && 8 * c + round_shift(gain * c, 12) - 8 * dither == target) begin
        found = 1;
        return c;
      end
    return 0;
  endfunction

  // A lane 0 pair with kernel sums on the limits of 17 bits without saturating, the largest error there is.
  // Exact sums need the dither of the cycle, so the pair goes out on the first cycle whose dither allows
  // both codes. Dither latency 1 on both halves.
  function automatic void hunt_pair(input int next, inout logic v, inout logic [1:0] r);
    int  dither;
    int  code_a;
    int  code_b;
    bit  found_a;
    bit  found_b;
    dither = int'($signed(dither_p0a));
    code_a = code_for(hunt_target[0], hunt_gain[0], dither, found_a);
    code_b = code_for(hunt_target[1], hunt_gain[1], -dither, found_b);
    if (!found_a || !found_b) return;
    adc_p0a = 14'(code_a);
    adc_p0b = 14'(code_b);
    v = 1;
    r = 0;
    hunt_edge = next;
    hunt_armed = 0;
  endfunction

  task automatic set_codes(input int code);
    adc_p0a = 14'(code);
    adc_p0b = 14'(code);
    adc_p1a = 14'(code);
    adc_p1b = 14'(code);
  endtask

  function automatic void sat_result(input bit ok, input string what);
    sat_cases++;
    if (!ok) sat_misses++;
    sat_log.push_back($sformatf("%s %s", ok ? "pass" : "FAIL", what));
    if (!ok) fail($sformatf("SAT case failed: %s", what));
  endfunction

  task automatic read_state(output logic [7:0] value);
    logic [23:0] word;
    sample_read(ADDR_STATE, word);
    value = word[7:0];
  endtask

  task automatic pulse_now(input logic [1:0] range, output int at);
    at = model.edge_number + 4;
    pulse_edges.push_back(at);
    pulse_ranges.push_back(range);
    while (model.edge_number < at + 14) @(negedge clk);
  endtask

  // one frame whose request the sample side takes at edge due, with single valid cycles at due plus each offset
  task automatic planned_pulses(input logic [31:0] bytes, input int offsets [$], input logic [1:0] ranges [$],
                                output int due);
    int          returned;
    logic [31:0] back;
    ring_program.delete();
    add_idle(4);
    add_frame(bytes, 1);
    pulse_offsets = offsets;
    pulse_offset_ranges = ranges;
    pulse_frame_entry = 4;
    run_program();
    due = pulse_due;
    back = returned_frame(4, returned);
    expect_status(back[7:0], OK, $sformatf("planned frame to %02h", bytes[23:16]));
    wait_handshake_idle();
    while (model.edge_number < due + 16) @(negedge clk);
  endtask

  // valid cycles that give an entry of set 0 exactly one update, at edge 0
  // A tap whose neighbour lies in the cycle before or after needs that cycle valid too.
  function automatic void update_offsets(input int entry, output int offsets [$], output logic [1:0] ranges [$]);
    int phase;
    int coefficient;
    phase = (entry / 5) % 2;
    coefficient = entry % 5;
    offsets = '{-10};
    if (phase == 0 && coefficient == 1) offsets = '{-11, -10};
    if (phase == 1 && coefficient == 2) offsets = '{-10, -9};
    ranges.delete();
    foreach (offsets[i]) ranges.push_back(2'd0);
  endfunction

  // A gain or tap started near its rail and carried over it by one update, cleared while it stays there, and
  // then met on its update edge by a ring write. Half a entries rise and half b entries fall.
  task automatic entry_case(input int entry);
    bit          upper;
    int          offsets [$];
    logic [1:0]  ranges [$];
    int          at;
    int          due;
    int          set_edge;
    int          set_entries;
    logic [7:0]  value;
    logic [7:0]  cleared;
    logic [7:0]  after_write;
    logic [23:0] word;
    logic [23:0] rail;
    upper = (entry / 5) < 2;
    rail = upper ? 24'h7F_FFFF : 24'h80_0000;
    update_offsets(entry, offsets, ranges);
    sample_write(ADDR_STATE, 8'h20, OK);
    coef_write(0, entry, upper ? 24'h7F_FF38 : 24'h80_00C8);
    at = model.edge_number + 16;
    foreach (offsets[i]) begin
      pulse_edges.push_back(at + offsets[i]);
      pulse_ranges.push_back(2'd0);
    end
    while (model.edge_number < at + 4) @(negedge clk);
    read_state(value);
    sample_read(coef_addr(0, entry), word);
    set_edge = model.sat_set_edge;
    set_entries = model.sat_entries;

    sample_write(ADDR_STATE, 8'h20, OK);
    read_state(cleared);
    stage(rail);
    planned_pulses({8'h01, coef_addr(0, entry), rail[23:16], 8'h00}, offsets, ranges, due);
    read_state(after_write);
    sat_result(value === 8'h30 && word === rail && set_edge == at && set_entries == (1 << entry) && cleared === 8'h10 &&
               model.sat_dropped_edge == due && model.sat_dropped_entries == (1 << entry) && after_write === 8'h10,
               $sformatf("entry %0d over the %s rail at edge %0d (STATE %02h, %06h), cleared on the rail (%02h), %s %0d (%02h)",
                         entry, upper ? "upper" : "lower", set_edge, value, word, cleared,
                         "ring write on its update edge", due, after_write));
    coef_write(0, entry, 24'h0);
  endtask

  // The centre moves by 16 against 64 e, whose largest magnitude is 64 x 131071 = 2^23 - 64, so learning alone
  // never carries it over a rail. It is started 8 from a rail and met with the largest error towards that rail.
  task automatic centre_case(input bit upper);
    int          start;
    int          limit;
    int          set_before;
    logic [7:0]  value;
    logic [23:0] word;
    start = upper ? 8388600 : -8388600;
    hunt_gain = upper ? '{108, 48} : '{48, 108};
    hunt_target = upper ? '{65535, -65536} : '{-65536, 65535};
    coef_write(0, 0, 24'(hunt_gain[0] << 12));
    coef_write(0, 10, 24'(hunt_gain[1] << 12));
    coef_write(0, 20, 24'(start));
    set_before = model.sat_set_edge;
    hunt_armed = 1;
    limit = model.edge_number + 400;
    while (hunt_armed && model.edge_number < limit) @(negedge clk);
    if (hunt_armed) begin
      hunt_armed = 0;
      sat_result(0, "centre case: no cycle with a dither that allows the pair");
      return;
    end
    while (model.edge_number < hunt_edge + 14) @(negedge clk);
    read_state(value);
    sample_read(coef_addr(0, 20), word);
    sat_result(value[5] === 1'b0 && signed24(word) == start + (upper ? -16 : 16) && model.sat_set_edge == set_before &&
               model.updated_at[(hunt_edge + 10) % model.UPDATE_LOG],
               $sformatf("centre 8 from the %s rail against an error of %0d: centre from %0d to %0d, STATE %02h",
                         upper ? "upper" : "lower", hunt_target[0] - hunt_target[1], start, signed24(word), value));
  endtask

  // A ring write of the centre lands at u plus the given offset, after the sign of pair u was taken at u + 6
  // against the centre before it, so the update at u + 10 can carry it over a rail.
  task automatic centre_write_case(input int phase, input logic [23:0] start, input logic [23:0] written,
                                   input int offset, input bit sets, input logic [23:0] result, input string what);
    int          due;
    int          set_before;
    logic [7:0]  value;
    logic [23:0] word;
    coef_write(0, 20 + phase, start);
    sample_write(ADDR_STATE, 8'h20, OK);
    set_before = model.sat_set_edge;
    stage(written);
    planned_pulses({8'h01, coef_addr(0, 20 + phase), written[23:16], 8'h00}, '{-offset}, '{2'd0}, due);
    read_state(value);
    sample_read(coef_addr(0, 20 + phase), word);
    if (sets) sat_result(model.landing_edge[$] == due && model.sat_set_edge == due - offset + 10 &&
                         model.sat_entries == (1 << (20 + phase)) && word === result && value[5] === 1'b1,
                         $sformatf("%s %0d: write at %0d, clamp at %0d, centre %06h, STATE %02h", what, phase, due,
                                   model.sat_set_edge, word, value));
    else sat_result(model.landing_edge[$] == due && model.sat_set_edge == set_before &&
                    model.updated_at[(due - offset + 10) % model.UPDATE_LOG] && word === result && value[5] === 1'b0,
                    $sformatf("%s %0d: write at %0d, centre %06h, STATE %02h", what, phase, due, word, value));
    coef_write(0, 20 + phase, 24'h40_0000);
  endtask

  // SAT_HOLD
  // With MU 0, codes of 1000 and both centres near +2^22 every sign is -1, so each update that lands raises the
  // half a gain of lane 0 (entry 0) by 1000 and lowers the half b gain (entry 10) by 1000. Entry 10 starts each
  // case at 0 and counts the updates that landed. Entry 0 started 199 below the upper rail, or on it, clamps on
  // its next update.
  task automatic hold_pulses(input int offsets [$], input logic [1:0] ranges [$], output int at);
    at = model.edge_number + 16;
    foreach (offsets[i]) begin
      pulse_edges.push_back(at + offsets[i]);
      pulse_ranges.push_back(ranges[i]);
    end
    while (model.edge_number < at + 14) @(negedge clk);
  endtask

  // one letter per edge from first on: u where some entry of W took an update, - where none did
  function automatic string update_marks(input int first, input int count);
    string marks;
    marks = "";
    for (int t = first; t < first + count; t++) marks = {marks, model.updated_at[t % model.UPDATE_LOG] ? "u" : "-"};
    return marks;
  endfunction

  task automatic read_ctrl(output logic [7:0] value);
    logic [23:0] word;
    sample_read(ADDR_CTRL, word);
    value = word[7:0];
  endtask

  task automatic sat_hold_cases();
    logic [7:0]  after_reset;
    logic [7:0]  alone;
    logic [7:0]  with_others;
    logic [7:0]  others;
    logic [7:0]  ctrl;
    logic [7:0]  value;
    logic [23:0] gain_a;
    logic [23:0] gain_b;
    logic [23:0] centre;
    logic [23:0] other_set;
    int          at;
    int          due;
    int          updates_before;
    int          samples_before;
    string       marks;

    // reset value and read-back of bit 3
    read_ctrl(after_reset);
    sample_write(ADDR_CTRL, 8'h08, OK);
    read_ctrl(alone);
    sample_write(ADDR_CTRL, 8'h0F, OK);
    read_ctrl(with_others);
    sample_write(ADDR_CTRL, 8'hF7, OK);
    read_ctrl(others);
    sat_result(after_reset === 8'h00 && alone === 8'h08 && with_others === 8'h0F && others === 8'h07,
               $sformatf("SAT_HOLD read-back: CTRL %02h after a sample reset, %02h after 08, %02h after 0F, %02h after F7",
                         after_reset, alone, with_others, others));

    // learner with SAT_HOLD set and the gain of entry 0 next to its rail
    configure(CORR | LEARN | DITHER | SAT_HOLD, 0, 1, 1, 0);
    set_codes(1000);
    coef_write(0, 20, 24'h40_0000);
    coef_write(0, 21, 24'h40_0000);
    coef_write(0, 0, 24'h7F_FF38);

    // a clamp stops the learner, and the update of the edge after it still lands
    hold_pulses('{-10, -9, -8, -7}, '{2'd0, 2'd0, 2'd0, 2'd0}, at);
    marks = update_marks(at, 4);
    read_state(value);
    sample_read(coef_addr(0, 10), gain_b);
    sample_read(coef_addr(0, 0), gain_a);
    sat_result(model.sat_set_edge == at + 1 && model.run_fall_edge == at + 1 && marks == "uu--" && value === 8'h20 &&
               gain_b === 24'hFF_F830 && gain_a === 24'h7F_FFFF,
               $sformatf("SAT_HOLD set, clamps at %0d and %0d: RUN fell at %0d, updates %s from %0d, STATE %02h, gains %06h %06h",
                         at, model.sat_set_edge, model.run_fall_edge, marks, at, value, gain_a, gain_b));

    // held through full load, with the kernels correcting by the held words
    updates_before = model.updates_done;
    samples_before = checked_samples;
    codes_frozen = 0;
    traffic_range = 0;
    traffic_mode = 1;
    cycles(3000);
    traffic_mode = 0;
    cycles(20);
    codes_frozen = 1;
    set_codes(1000);
    read_state(value);
    sample_read(coef_addr(0, 10), gain_b);
    sample_read(coef_addr(0, 20), centre);
    sat_result(model.updates_done == updates_before && checked_samples - samples_before >= 5900 &&
               model.tap[0][0][0] == 2047 && value === 8'h20 && gain_b === 24'hFF_F830 && centre === 24'h3F_FFE0,
               $sformatf("SAT_HOLD over 3000 cycles of full load: %0d updates, %0d samples checked, gain tap %0d, STATE %02h, %06h and centre %06h",
                         model.updates_done - updates_before, checked_samples - samples_before, model.tap[0][0][0],
                         value, gain_b, centre));

    // a ring write of a coefficient while held lands and reaches the tap register
    coef_write(0, 0, 24'h10_0000);
    sample_read(coef_addr(0, 0), gain_a);
    read_state(value);
    sat_result(gain_a === 24'h10_0000 && model.tap[0][0][0] == 256 && value === 8'h20,
               $sformatf("SAT_HOLD, gain written while held: %06h, tap %0d, STATE %02h", gain_a, model.tap[0][0][0],
                         value));

    // a clearing write lets the learner run again, and the first update lands 12 edges after it
    coef_write(0, 10, 24'h0);
    planned_pulses({8'h01, ADDR_STATE, 8'h20, 8'h00}, '{1, 2, 3}, '{2'd0, 2'd0, 2'd0}, due);
    marks = update_marks(due + 11, 3);
    read_state(value);
    sample_read(coef_addr(0, 10), gain_b);
    sample_read(coef_addr(0, 0), gain_a);
    sat_result(model.sat_clear_edge == due && model.run_rise_edge == due + 1 && marks == "-uu" && value === 8'h10 &&
               gain_b === 24'hFF_F830 && gain_a === 24'h10_07D0,
               $sformatf("SAT_HOLD, clearing write at %0d: RUN rose at %0d, updates %s from %0d, STATE %02h, gains %06h %06h",
                         model.sat_clear_edge, model.run_rise_edge, marks, due + 11, value, gain_a, gain_b));

    // with SAT_HOLD clear a clamp leaves the learner running, as in release 2.3
    set_ctrl(CORR | LEARN | DITHER);
    coef_write(0, 0, 24'h7F_FF38);
    coef_write(0, 10, 24'h0);
    hold_pulses('{-10, -9, -8, -7}, '{2'd0, 2'd0, 2'd0, 2'd0}, at);
    marks = update_marks(at, 4);
    read_state(value);
    sample_read(coef_addr(0, 10), gain_b);
    sat_result(model.sat_set_edge == at + 3 && model.run_fall_edge < at && marks == "uuuu" && value === 8'h30 &&
               gain_b === 24'hFF_F060,
               $sformatf("SAT_HOLD clear, clamp at %0d: updates %s from the clamp, STATE %02h, gain %06h", at, marks,
                         value, gain_b));

    // a write that sets SAT_HOLD while SAT is 1 stops the learner at the edge after it
    coef_write(0, 10, 24'h0);
    planned_pulses({8'h01, ADDR_CTRL, 8'(CORR | LEARN | DITHER | SAT_HOLD), 8'h00}, '{-9, -8}, '{2'd0, 2'd0}, due);
    marks = update_marks(due + 1, 2);
    read_state(value);
    sample_read(coef_addr(0, 10), gain_b);
    sat_result(model.ctrl_land_edge == due && model.run_fall_edge == due + 1 && marks == "u-" && value === 8'h20 &&
               gain_b === 24'hFF_FC18,
               $sformatf("SAT_HOLD set with SAT at 1, write at %0d: RUN fell at %0d, updates %s from %0d, STATE %02h, gain %06h",
                         model.ctrl_land_edge, model.run_fall_edge, marks, due + 1, value, gain_b));

    // a write that clears SAT_HOLD lets the learner run again while SAT stays
    coef_write(0, 10, 24'h0);
    planned_pulses({8'h01, ADDR_CTRL, 8'(CORR | LEARN | DITHER), 8'h00}, '{1, 2, 3}, '{2'd0, 2'd0, 2'd0}, due);
    marks = update_marks(due + 11, 3);
    read_state(value);
    sample_read(coef_addr(0, 10), gain_b);
    sat_result(model.ctrl_land_edge == due && model.run_rise_edge == due + 1 && marks == "-uu" && value === 8'h30 &&
               gain_b === 24'hFF_F830,
               $sformatf("SAT_HOLD cleared with SAT at 1, write at %0d: RUN rose at %0d, updates %s from %0d, STATE %02h, gain %06h",
                         model.ctrl_land_edge, model.run_rise_edge, marks, due + 11, value, gain_b));

    // a clamp and a clearing write at one edge: SAT stays 1 and the learner stops
    set_ctrl(CORR | LEARN | DITHER | SAT_HOLD);
    coef_write(0, 0, 24'h7F_FF38);
    coef_write(0, 10, 24'h0);
    sample_write(ADDR_STATE, 8'h20, OK);
    planned_pulses({8'h01, ADDR_STATE, 8'h20, 8'h00}, '{-10, -9, -8}, '{2'd0, 2'd0, 2'd0}, due);
    marks = update_marks(due, 3);
    read_state(value);
    sample_read(coef_addr(0, 10), gain_b);
    sat_result(model.sat_clear_edge == due && model.run_fall_edge == due + 1 && marks == "uu-" && value === 8'h20 &&
               gain_b === 24'hFF_F830,
               $sformatf("SAT_HOLD, clamp and clearing write at %0d: RUN fell at %0d, updates %s from %0d, STATE %02h, gain %06h",
                         model.sat_clear_edge, model.run_fall_edge, marks, due, value, gain_b));

    // a clearing write one edge after a clamp: RUN is 0 for that edge alone, and the next clamp holds it again
    coef_write(0, 0, 24'h7F_FF38);
    coef_write(0, 10, 24'h0);
    sample_write(ADDR_STATE, 8'h20, OK);
    planned_pulses({8'h01, ADDR_STATE, 8'h20, 8'h00}, '{-11, 1, 2, 3, 4}, '{2'd0, 2'd0, 2'd0, 2'd0, 2'd0}, due);
    marks = update_marks(due - 1, 16);
    read_state(value);
    sample_read(coef_addr(0, 10), gain_b);
    sat_result(model.sat_clear_edge == due && model.run_rise_edge == due + 1 && model.run_fall_edge == due + 13 &&
               marks == "u------------uu-" && value === 8'h20 && gain_b === 24'hFF_F448,
               $sformatf("SAT_HOLD, clearing write at %0d after a clamp: RUN rose at %0d and fell at %0d, updates %s from %0d, STATE %02h, gain %06h",
                         model.sat_clear_edge, model.run_rise_edge, model.run_fall_edge, marks, due - 1, value, gain_b));

    // a centre clamp holds the learner from the edge after it as a gain clamp does
    // The phase 0 centre clamps after a ring write between its sign and its update, as in the centre cases
    // above. Entry 15 (half b gain of lane 1) counts the updates, since the phase 1 centre is not written.
    coef_write(0, 0, 24'h0);
    coef_write(0, 15, 24'h0);
    coef_write(0, 20, 24'h40_0000);
    sample_write(ADDR_STATE, 8'h20, OK);
    stage(24'h80_0008);
    planned_pulses({8'h01, coef_addr(0, 20), 8'h80, 8'h00}, '{-7, -6, -5}, '{2'd0, 2'd0, 2'd0}, due);
    marks = update_marks(due + 3, 3);
    read_state(value);
    sample_read(coef_addr(0, 15), gain_b);
    sample_read(coef_addr(0, 20), centre);
    sat_result(model.landing_edge[$] == due && model.sat_set_edge == due + 3 && model.sat_entries == (1 << 20) &&
               model.run_fall_edge == due + 4 && marks == "uu-" && value === 8'h20 && gain_b === 24'hFF_F830 &&
               centre === 24'h80_0010,
               $sformatf("SAT_HOLD, centre write at %0d and clamp at %0d: RUN fell at %0d, updates %s from %0d, STATE %02h, gain %06h, centre %06h",
                         due, model.sat_set_edge, model.run_fall_edge, marks, due + 3, value, gain_b, centre));

    // a range switch to set 1 at the edge at which RUN falls drops the update due there, and set 1 stays held
    coef_write(0, 0, 24'h7F_FF38);
    coef_write(0, 10, 24'h0);
    coef_write(0, 20, 24'h40_0000);
    sample_write(ADDR_STATE, 8'h20, OK);
    hold_pulses('{-10, -9, -1}, '{2'd0, 2'd0, 2'd1}, at);
    marks = update_marks(at, 10);
    read_state(value);
    sample_read(coef_addr(0, 10), gain_b);
    sample_read(coef_addr(1, 10), other_set);
    sat_result(model.sat_set_edge == at && model.run_fall_edge == at + 1 && model.switch_edge[$] == at + 1 &&
               model.switch_drop_edge == at + 1 && marks == "u---------" && value === 8'h21 &&
               gain_b === 24'hFF_FC18 && other_set === 24'h0,
               $sformatf("SAT_HOLD, clamp at %0d and switch at %0d: RUN fell at %0d, updates %s, STATE %02h, set 0 %06h, set 1 %06h",
                         at, model.switch_edge[$], model.run_fall_edge, marks, value, gain_b, other_set));

    // a ring reset alone keeps SAT_HOLD and SAT, and a sample reset clears both
    ring_reset_pulse(4);
    ring_cycles(4);
    read_ctrl(ctrl);
    read_state(value);
    sat_result(ctrl === 8'h0F && value === 8'h21,
               $sformatf("SAT_HOLD kept by a ring reset: CTRL %02h, STATE %02h", ctrl, value));
    sample_reset_pulse(80.0);
    ring_cycles(10);
    read_ctrl(after_reset);
    read_state(value);
    sat_result(ctrl === 8'h0F && after_reset === 8'h00 && value === 8'h00,
               $sformatf("SAT_HOLD cleared by a sample reset: CTRL %02h before, %02h after, STATE %02h", ctrl,
                         after_reset, value));
  endtask

  task automatic run_sat();
    logic [7:0]  value;
    logic [7:0]  data;
    logic [7:0]  status;
    logic [7:0]  late_status;
    logic [23:0] word;
    logic [31:0] frames [$];
    int          starts [$];
    logic [31:0] back [$];
    int          returned [$];
    int          due;
    int          at;
    int          set_before;
    int          clamps_before;
    min_samples = 200;
    power_on();
    codes_frozen = 1;
    set_codes(0);
    configure(CORR | LEARN | DITHER, 0, 1, 1, 15);
    cycles(20);
    read_state(value);
    sat_result(value === 8'h10, $sformatf("after power-on: STATE %02h", value));

    // centres next to either rail, with MU 15 holding the gains and taps
    centre_case(0);
    centre_case(1);
    coef_write(0, 0, 24'h0);
    coef_write(0, 10, 24'h0);

    // MU 0 and centres at +2^22, which hold the sign at -1, so half a entries rise and half b entries fall by
    // the regressor
    sample_write(ADDR_MU, 8'h00, OK);
    set_codes(1000);
    coef_write(0, 20, 24'h40_0000);
    coef_write(0, 21, 24'h40_0000);

    // centres over either rail after a ring write inside the window from sign to update, and at its start
    for (int phase = 0 + loop_base; phase < 2; phase++) begin
      centre_write_case(phase, 24'h40_0000, 24'h80_0008, 7, 1, 24'h80_0000,
                        "centre over the lower rail, write at u + 7, phase");
      centre_write_case(phase, 24'hC0_0000, 24'h7F_FFF8, 9, 1, 24'h7F_FFFF,
                        "centre over the upper rail, write at u + 9, phase");
    end
    centre_write_case(0, 24'hC0_0000, 24'h7F_FFEF, 8, 0, 24'h7F_FFFF, "centre onto the upper rail, write at u + 8, phase");
    centre_write_case(0, 24'hC0_0000, 24'h7F_FFF8, 6, 0, 24'h7F_FFE8,
                      "centre next to the upper rail, write at u + 6, phase");

    // the same write at u + 7, with a range switch to set 1 at u + 10 that drops the clamping update
    set_before = model.sat_set_edge;
    stage(24'h80_0008);
    planned_pulses({8'h01, coef_addr(0, 20), 8'h80, 8'h00}, '{-7, 1}, '{2'd0, 2'd1}, due);
    read_state(value);
    sat_result(model.landing_edge[$] == due && model.switch_edge[$] == due + 3 && model.switch_drop_edge == due + 3 &&
               model.sat_set_edge == set_before && value === 8'h11,
               $sformatf("centre over the lower rail, write at u + 7, switch at u + 10 (%0d): STATE %02h",
                         model.switch_edge[$], value));
    pulse_now(0, at);
    coef_write(0, 20, 24'h40_0000);

    // every gain and tap over its rail, and a gain onto the upper rail exactly
    for (int lane = 0 + loop_base; lane < 4; lane++)
      for (int coefficient = 0 + loop_base; coefficient <= TAPS; coefficient++) entry_case(5 * lane + coefficient);
    sample_write(ADDR_STATE, 8'h20, OK);
    coef_write(0, 0, 24'h7F_FC17);
    set_before = model.sat_set_edge;
    pulse_now(0, at);
    read_state(value);
    sample_read(coef_addr(0, 0), word);
    sat_result(value === 8'h10 && word === 24'h7F_FFFF && model.sat_set_edge == set_before &&
               model.updated_at[(at + 10) % model.UPDATE_LOG],
               $sformatf("gain from 7ffc17 onto the upper rail: %06h, STATE %02h", word, value));
    pulse_now(0, at);

    // writes without bit 5 leave SAT, and the other bits ignore them
    sample_write(ADDR_STATE, 8'h00, OK);
    read_state(value);
    sat_result(value === 8'h30, $sformatf("write of 00 leaves SAT: STATE %02h", value));
    sample_write(ADDR_STATE, 8'hDF, OK);
    read_state(value);
    sat_result(value === 8'h30, $sformatf("write of DF leaves SAT: STATE %02h", value));
    sample_write(ADDR_MU, 8'h20, OK);
    coef_write(0, 1, 24'h00_0020);
    read_state(value);
    sat_result(value === 8'h30, $sformatf("bit 5 written to MU and to a coefficient leaves SAT: STATE %02h", value));
    sample_write(ADDR_STATE, 8'h20, OK);
    read_state(value);
    sat_result(value === 8'h10 && model.sat_clear_edge == model.state_land_edge,
               $sformatf("write of 20 clears SAT: STATE %02h", value));
    coef_write(0, 0, 24'h7F_FFFF);
    pulse_now(0, at);
    sample_write(ADDR_STATE, 8'hFF, OK);
    read_state(value);
    sat_result(value === 8'h10, $sformatf("write of FF clears SAT only: STATE %02h", value));

    // clearing writes landing one edge before, at and one edge after a clamp of the gain at the rail
    for (int offset = -1 + loop_base; offset <= 1; offset++) begin
      if (!model.sat_flag) pulse_now(0, at);
      planned_pulses({8'h01, ADDR_STATE, 8'h20, 8'h00}, '{offset - 10}, '{2'd0}, due);
      read_state(value);
      sat_result(model.state_land_edge == due && model.sat_clear_edge == due && model.sat_set_edge == due + offset &&
                 model.sat_entries == 1 && value[5] === (offset >= 0),
                 $sformatf("clamp %0d edges from a clearing write: write at %0d, clamp at %0d, STATE %02h", offset,
                           model.sat_clear_edge, model.sat_set_edge, value));
    end

    // fetches of STATE acting on the clamp edge and one edge after it
    for (int offset = -1 + loop_base; offset <= 0; offset++) begin
      int fetched_at;
      sample_write(ADDR_STATE, 8'h20, OK);
      planned_pulses({8'h02, ADDR_STATE, 8'h00, 8'h00}, '{offset - 10}, '{2'd0}, due);
      fetched_at = model.fetch_edge;
      ring_read(ADDR_HOLD_LO, data, status);
      read_state(value);
      sat_result(fetched_at == due && model.sat_set_edge == due + offset && data[5] === (offset < 0) &&
                 value[5] === 1'b1,
                 $sformatf("fetch %0d edges after a clamp: fetch at %0d, clamp at %0d, fetched %02h, then %02h", -offset,
                           fetched_at, model.sat_set_edge, data, value));
    end

    // a ring write to the clamping gain on its update edge, with the half b gain clamping at that edge
    coef_write(0, 10, 24'h80_00C8);
    sample_write(ADDR_STATE, 8'h20, OK);
    stage(24'h7F_FFFF);
    planned_pulses({8'h01, coef_addr(0, 0), 8'h7F, 8'h00}, '{-10}, '{2'd0}, due);
    read_state(value);
    sat_result(model.landing_edge[$] == due && model.sat_dropped_edge == due && model.sat_dropped_entries == 1 &&
               model.sat_set_edge == due && model.sat_entries == (1 << 10) && value[5] === 1'b1,
               $sformatf("ring write on the clamp edge %0d with the half b gain clamping: set at %0d, STATE %02h", due,
                         model.sat_set_edge, value));
    coef_write(0, 10, 24'h0);

    // a range switch on the clamp edge drops the update; set 1 holds a word on the limit
    sample_write(ADDR_STATE, 8'h20, OK);
    coef_write(1, 0, 24'h80_0000);
    coef_write(1, 20, 24'h40_0001);
    coef_write(1, 21, 24'h40_0001);
    sample_read(coef_addr(1, 20), word);
    sample_read(coef_addr(1, 21), word);
    set_before = model.sat_set_edge;
    at = model.edge_number + 4;
    pulse_edges.push_back(at);
    pulse_ranges.push_back(2'd0);
    pulse_edges.push_back(at + 8);
    pulse_ranges.push_back(2'd1);
    while (model.edge_number < at + 30) @(negedge clk);
    read_state(value);
    sat_result(model.switch_edge[$] == at + 10 && model.switch_drop_edge == at + 10 && model.sat_set_edge == set_before &&
               value === 8'h11,
               $sformatf("range switch on the clamp edge %0d: STATE %02h", model.switch_edge[$], value));

    // a clearing write on a switch edge lands there, and the clamp due there is dropped
    pulse_now(0, at);
    read_state(value);
    if (value[5] !== 1'b1) fail("SAT not set after the switch back to set 0");
    planned_pulses({8'h01, ADDR_STATE, 8'h20, 8'h00}, '{-10, -2}, '{2'd0, 2'd1}, due);
    read_state(value);
    sat_result(model.switch_edge[$] == due && model.switch_drop_edge == due && model.state_land_edge == due &&
               model.sat_set_edge < due - 10 && value === 8'h11,
               $sformatf("clearing write on the switch edge %0d: landed at %0d, STATE %02h", due, model.state_land_edge,
                         value));

    // a STATE write while a fetch is in flight answers BUSY and is not made
    pulse_now(0, at);
    frames = '{{8'h02, ADDR_CTRL, 8'h00, 8'h00}, {8'h01, ADDR_STATE, 8'h20, 8'h00}};
    add_stream(frames, 1, starts);
    run_program();
    returned_stream(starts, back, returned);
    wait_handshake_idle();
    read_state(value);
    sat_result(back[1][7:0] === BUSY && value === 8'h30,
               $sformatf("STATE write behind a fetch: answered %02h, STATE %02h", back[1][7:0], value));

    // ring reset alone in mid-traffic, a frame on the first ring edge after it, then the first access taken
    // The gain leaves the rail first, so that nothing sets SAT again while it is checked.
    coef_write(0, 0, 24'h0);
    sample_write(ADDR_MU, 8'h08, OK);
    traffic_range = 0;
    traffic_mode = 1;
    cycles(40);
    clamps_before = model.sat_clamps;
    release_with_frame({8'h02, ADDR_STATE, 8'h00, 8'h00});
    read_state(value);
    sat_result(value === 8'h30 && model.sat_clamps == clamps_before,
               $sformatf("ring reset keeps SAT: STATE %02h", value));

    // sample reset alone in mid-traffic while clamps go on, with reads whose status bytes arrive on the
    // first ring edges after the release
    coef_write(0, 0, 24'h7F_FFFF);
    sample_write(ADDR_MU, 8'h00, OK);
    cycles(40);
    if (!model.sat_flag) fail("SAT not set before the sample reset");
    @(negedge ring_clk);
    fork
      sample_reset_pulse(80.0);
      begin
        ring_read(ADDR_STATE, data, status);
        ring_read(ADDR_STATE, data, late_status);
      end
    join
    ring_cycles(10);
    ring_read(ADDR_HOLD_LO, data, value);
    note($sformatf("reads after the sample reset answered %02h and %02h", status, late_status));
    if (status == OK || late_status == OK)
      sat_result(data[5] === 1'b0, $sformatf("first fetch after the sample reset: %02h", data));
    read_state(value);
    sat_result(value === 8'h00 && !model.sat_flag, $sformatf("sample reset clears SAT: STATE %02h", value));

    // sample reset from the edge after a centre clamp, which must leave nothing of the clamp behind
    traffic_mode = 0;
    configure(CORR | LEARN | DITHER, 0, 1, 1, 0);
    coef_write(0, 20, 24'h40_0000);
    set_before = model.sat_set_edge;
    stage(24'h80_0008);
    fork
      planned_pulses({8'h01, coef_addr(0, 20), 8'h80, 8'h00}, '{-7}, '{2'd0}, due);
      begin
        wait (model.sat_set_edge != set_before);
        at = model.edge_number;
        sample_reset_pulse(80.0);
      end
    join
    ring_cycles(10);
    read_state(value);
    sat_result(model.sat_set_edge == due + 3 && at == due + 3 && model.sat_entries == (1 << 20) && value === 8'h00,
               $sformatf("sample reset from the edge after a centre clamp at %0d: STATE %02h", at, value));

    // a clearing write during a long sample reset answers IN_RESET
    fork
      sample_reset_pulse(800.0);
      begin
        ring_cycles(6);
        ring_write(ADDR_STATE, 8'h20, status);
      end
    join
    ring_cycles(6);
    sat_result(status === IN_RESET, $sformatf("STATE write during a sample reset: answered %02h", status));
    traffic_mode = 0;
    sat_hold_cases();

    foreach (sat_log[i]) note($sformatf("sat case %0d: %s", i + 1, sat_log[i]));
    note($sformatf("run sat: %0d cases, %0d missed, %0d clamped updates landed, %0d switches", sat_cases, sat_misses,
                   model.sat_clamps, model.switches_done));
    finish_run();
  endtask

  // VECTORS FROM THE MODEL
  function automatic bit read_vectors(input string name, output int start);
    int          fd;
    int          got;
    string       word;
    logic [31:0] f [11];
    vector_lines.delete();
    start = 0;
    fd = $fopen({"tests/cases/", name, ".vec"}, "r");
    if (fd == 0) return 0;
    got = $fscanf(fd, "%s %d", word, start);
    if (got != 2 || word != "START") begin
      $fclose(fd);
      return 0;
    end
    while (!$feof(fd)) begin
      got = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h", f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8], f[9],
                    f[10]);
      if (got == 11)
        vector_lines.push_back({f[0][0], f[1][1:0], f[2][13:0], f[3][13:0], f[4][13:0], f[5][13:0], f[6][0], f[7][15:0],
                             f[8][15:0], f[9][5:0], f[10][5:0]});
      else if (got > 0) begin
        $fclose(fd);
        return 0;
      end else if (got <= 0 && !$feof(fd)) begin
        $fclose(fd);
        return 0;
      end
    end
    $fclose(fd);
    return vector_lines.size() != 0;
  endfunction

  // The configuration goes out as one stream: staging frames only where the staged bytes change, and
  // sample-domain frames at the write spacing.
  task automatic apply_config(input string name, output bit ok);
    int          fd;
    int          got;
    logic [31:0] addr;
    logic [31:0] value;
    logic [15:0] staged;
    int          last_sample;
    int          starts [$];
    logic [31:0] frames [$];
    logic [31:0] back [$];
    int          returned [$];
    ok = 0;
    fd = $fopen({"tests/cases/", name, ".cfg"}, "r");
    if (fd == 0) return;
    staged = 16'h0000;
    last_sample = -100;
    ring_program.delete();
    while (!$feof(fd)) begin
      got = $fscanf(fd, "%h %h", addr, value);
      if (got == 2) begin
        if (addr[7]) begin
          if (value[7:0] != staged[7:0] || ring_program.size() == 0) begin
            starts.push_back(ring_program.size());
            add_frame({8'h01, ADDR_STAGE_LO, value[7:0], 8'h00}, 1);
          end
          if (value[15:8] != staged[15:8] || ring_program.size() <= 5) begin
            starts.push_back(ring_program.size());
            add_frame({8'h01, ADDR_STAGE_MID, value[15:8], 8'h00}, 1);
          end
          staged = value[15:0];
        end
        if (addr[7:0] >= 8'h10) begin
          while (ring_program.size() < last_sample + write_spacing) add_idle(1);
          last_sample = ring_program.size();
        end
        starts.push_back(ring_program.size());
        add_frame({8'h01, addr[7:0], addr[7] ? value[23:16] : value[7:0], 8'h00}, 1);
      end else if (got != -1) begin
        $fclose(fd);
        return;
      end
    end
    $fclose(fd);
    run_program();
    returned_stream(starts, back, returned);
    foreach (back[i])
      if (returned[i] != 4 || back[i][7:0] !== OK)
        fail($sformatf("%s: configuration frame %0d answered %02h", name, i, back[i][7:0]));
    wait_handshake_idle();
    ok = 1;
  endtask

  function automatic void check_vector_line();
    int      idx;
    vector_t l;
    idx = model.edge_number - vector_base;
    if (idx < 0 || idx >= vector_lines.size()) return;
    l = vector_lines[idx];
    vector_checked++;
    if (out_valid !== l.out_valid || out_p0 !== l.out_p0 || out_p1 !== l.out_p1 || dither_p0a !== l.dither_p0a ||
        dither_p1a !== l.dither_p1a)
      fail($sformatf("vector line %0d: design %b %04h %04h %02h %02h, file %b %04h %04h %02h %02h", idx + 1,
                     out_valid, out_p0, out_p1, dither_p0a, dither_p1a, l.out_valid, l.out_p0, l.out_p1, l.dither_p0a,
                     l.dither_p1a));
    if (model_out_valid !== l.out_valid || model_out_p0 !== l.out_p0 || model_out_p1 !== l.out_p1 ||
        model_dither_p0a !== l.dither_p0a || model_dither_p1a !== l.dither_p1a) begin
      vector_model_mismatch++;
      if (vector_model_mismatch <= 5) $display("ERROR: vector line %0d departs from the bench model", idx + 1);
    end
  endfunction

  function automatic void drive_vector_line(input int next, output logic v, output logic [1:0] r);
    int      idx;
    vector_t l;
    idx = next - vector_base;
    v = 0;
    r = 0;
    adc_p0a = 0;
    adc_p0b = 0;
    adc_p1a = 0;
    adc_p1b = 0;
    if (idx < 0 || idx >= vector_lines.size()) return;
    l = vector_lines[idx];
    v = l.valid;
    r = l.range;
    adc_p0a = l.p0a;
    adc_p0b = l.p0b;
    adc_p1a = l.p1a;
    adc_p1b = l.p1b;
  endfunction

  task automatic run_vectors();
    string names [5];
    int    start;
    int    config_from;
    bit    ok;
    names = '{"converge", "ranges", "clip_offset", "bursts", "frozen"};
    min_samples = 1000;
    for (int i = loop_base; i < 5; i++) begin
      if (i != 0) begin
        both_reset_pulse(80.0);
        ring_cycles(5);
      end else begin
        power_on();
      end
      if (!read_vectors(names[i], start)) begin
        fail($sformatf("tests/cases/%s.vec is missing or unreadable", names[i]));
        continue;
      end
      config_from = model.edge_number - model.last_reset;
      apply_config(names[i], ok);
      if (!ok) begin
        fail($sformatf("tests/cases/%s.cfg is missing or unreadable", names[i]));
        continue;
      end
      // line k of the file belongs to active edge START + k - 1, counted from 1 at the first active edge
      vector_base = model.last_reset + start;
      note($sformatf("vectors %s: configuration from active edge %0d landed by %0d, START - 16 is %0d", names[i],
                     config_from, model.edge_number - model.last_reset, start - 16));
      if (model.edge_number > vector_base - 16) begin
        fail($sformatf("%s: its configuration has landed only by active edge %0d, after START - 16 (%0d)", names[i],
                       model.edge_number - model.last_reset, start - 16));
        continue;
      end
      vector_checked = 0;
      vector_active = 1;
      traffic_mode = 4;
      while (model.edge_number < vector_base + vector_lines.size()) @(negedge clk);
      traffic_mode = 0;
      vector_active = 0;
      note($sformatf("vectors %s: %0d lines checked", names[i], vector_checked));
    end
    if (vector_model_mismatch != 0) fail($sformatf("%0d vector lines depart from the bench model", vector_model_mismatch));
    finish_run();
  endtask

  // SINGLE RING ACCESSES
  // A coefficient write held by a range switch on every edge, with ring_rst_n pulsed alone about 3 ns after the
  // status byte of the BUSY frame behind it. Variant 1 sends a write to 0x81 and variant 2 a read of CTRL while
  // the write is still held. Both must answer BUSY and be made only when sent again after the landing. Variant 3
  // pulses rst_n alone in place of ring_rst_n, and variant 4 pulses it once the ring reset has ended. The sample
  // reset drops the held write in both.
  task automatic held_write_case(input logic [7:0] addr, input int variant);
    logic [31:0] back;
    int          count;
    int          base;
    int          stop_edge;
    int          landed_edge;
    logic [7:0]  data;
    logic [7:0]  status;
    logic [7:0]  after_reset;
    logic [23:0] value;

    coef_write(int'(addr[6:5]), int'(addr[4:0]), 24'h0);
    if (variant == 1) coef_write(0, 1, 24'h0);
    stage(24'h12_3456);

    // a switch on every edge
    traffic_mode = 3;
    traffic_range = 0;
    toggle_range = 1;
    toggle_period = 1;
    cycles(10);

    // the write, the BUSY frame, and the reset from 3 ns after the BUSY frame's status byte
    ring_program.delete();
    add_frame({8'h01, addr, 8'h12, 8'h00}, 1);
    add_frame({8'h02, ADDR_MU, 8'h00, 8'h00}, 0);
    add_idle(8);
    if (variant != 3) add_ring_reset(9, 4);
    base = program_base;
    fork
      run_program();
      begin
        do begin
          @(posedge ring_clk);
          #0.001;
        end while (program_base == base || ring_edges != program_base + 8);
        #3;
        if (variant == 3) begin
          fork
            sample_reset_pulse(80.0);
            begin
              @(negedge rst_n);
              if (!model.held || model.handshake != 1)
                fail($sformatf("the write to %02h was not held with its request up when rst_n fell", addr));
            end
          join
        end else begin
          ring_rst_n = 0;
          if (!model.held) fail($sformatf("the write to %02h was not held when ring_rst_n fell", addr));
        end
      end
    join
    back = returned_frame(0, count);
    if (count != 4 || back[7:0] !== OK)
      fail($sformatf("held write to %02h answered %02h with %0d bytes, expected OK", addr, back[7:0], count));
    back = returned_frame(5, count);
    if (count != 4 || back[7:0] !== BUSY)
      fail($sformatf("read of MU behind the held write to %02h answered %02h, expected BUSY", addr, back[7:0]));

    // still in flight after the ring reset: BUSY set, DONE clear
    if (variant != 3) begin
      ring_read(ADDR_STATUS, data, status);
      if (data[1:0] !== 2'b01)
        fail($sformatf("STATUS %02h after a ring reset with the write to %02h held, expected BUSY set and DONE clear",
                       data, addr));
    end

    // rst_n alone while the write is still held, after the ring reset
    if (variant == 4) begin
      fork
        sample_reset_pulse(80.0);
        begin
          @(negedge rst_n);
          if (!model.held || model.handshake != 2)
            fail($sformatf("the write to %02h was not held behind a ring reset when rst_n fell", addr));
        end
      join
    end

    // STATUS after the sample reset
    // Read once the ring side has seen the release. With the request still up, DROPPED must be set. Once the ring
    // reset has lowered the request, neither DONE nor DROPPED is set, and BUSY clears when the acknowledge is seen low.
    if (variant >= 3) begin
      ring_cycles(6);
      ring_read(ADDR_STATUS, after_reset, status);
      if (variant == 3 && after_reset[3:0] !== 4'b0100)
        fail($sformatf("STATUS %02h after a sample reset with the write to %02h held, expected DROPPED set and BUSY, DONE and SAMPLE_RESET clear",
                       after_reset, addr));
      if (variant == 4 && after_reset[3:0] !== 4'b0000)
        fail($sformatf("STATUS %02h after a sample reset with the write to %02h held behind a ring reset, expected BUSY, DONE, DROPPED and SAMPLE_RESET clear",
                       after_reset, addr));
      if (after_reset[2] === 1'b1) begin
        ring_write(ADDR_STATUS, 8'h04, status);
        expect_status(status, OK, "write of 1 to DROPPED");
      end
      configure(CORR | DITHER, 0, 1, 1, 8);
    end
    if (variant == 1) begin
      stage(24'h65_4321);
      ring_write(coef_addr(0, 1), 8'h65, status);
      expect_status(status, BUSY, "write to 81 while a write is held across a ring reset");
    end
    if (variant == 2) begin
      ring_read(ADDR_CTRL, data, status);
      expect_status(status, BUSY, "read of CTRL while a write is held across a ring reset");
    end
    cycles(200);

    // no switch from here on
    stop_edge = model.edge_number;
    traffic_mode = 1;
    traffic_range = 0;
    wait_handshake_idle();
    if (variant >= 3) begin
      sample_read(addr, value);
      if (value !== 24'h0)
        fail($sformatf("write to %02h dropped by a sample reset read back %06h, expected 000000", addr, value));
      if (variant == 3)
        note($sformatf("access: write to %02h held, rst_n pulsed alone, STATUS %02h after the reset, read back %06h",
                       addr, after_reset, value));
      else
        note($sformatf("access: write to %02h held, rst_n pulsed after a ring reset, STATUS %02h after the reset, read back %06h",
                       addr, after_reset, value));
      return;
    end
    landed_edge = (model.landing_edge.size() == 0) ? 0 : model.landing_edge[$];
    if (landed_edge <= stop_edge) fail($sformatf("the write to %02h landed before the switching stopped", addr));
    ring_read(ADDR_STATUS, data, status);
    if (data[1:0] !== 2'b00)
      fail($sformatf("STATUS %02h after the held write to %02h landed, expected BUSY and DONE clear", data, addr));
    sample_read(addr, value);
    if (value !== 24'h12_3456)
      fail($sformatf("write to %02h held across a ring reset read back %06h, expected 123456", addr, value));
    if (variant == 1) begin
      sample_read(coef_addr(0, 1), value);
      if (value !== 24'h0) fail($sformatf("the BUSY write to 81 was made, 81 reads %06h", value));
      coef_write(0, 1, 24'h65_4321);
      sample_read(coef_addr(0, 1), value);
      if (value !== 24'h65_4321) fail($sformatf("write to 81 sent again read back %06h, expected 654321", value));
      sample_read(addr, value);
      if (value !== 24'h12_3456)
        fail($sformatf("%02h reads %06h after the write to 81, expected 123456", addr, value));
    end
    if (variant == 2) begin
      sample_read(ADDR_CTRL, value);
      if (value !== 24'(CORR | DITHER)) fail($sformatf("CTRL fetched again read %02h, expected 05", value[7:0]));
    end
    note($sformatf("access: write to %02h held across a ring reset, variant %0d, landed at edge %0d, %0d edges after the switching stopped",
                   addr, variant, landed_edge, landed_edge - stop_edge));
  endtask

  task automatic run_access();
    logic [31:0] frames [$];
    int          starts [$];
    logic [31:0] back [$];
    int          returned [$];
    logic [7:0]  first;
    logic [7:0]  second;
    logic [7:0]  status;
    logic [23:0] value;
    int          dropped_seen;
    int          cut_in_flight;
    min_samples = 1000;
    power_on();
    set_converter(1.003, 2.0, 0.03, 0, 2, 2);
    configure(CORR | LEARN | DITHER, 0, 2, 2, 3);
    traffic_mode = 1;
    cycles(200);

    // a STATUS read in the frame right behind a sample-domain write
    frames = '{
      {8'h01, ADDR_MU, 8'h04, 8'h00},
      {8'h02, ADDR_STATUS, 8'h00, 8'h00}
    };
    add_stream(frames, 1, starts);
    run_program();
    returned_stream(starts, back, returned);
    if (back[1][8] !== 1'b1) fail($sformatf("STATUS read behind a write answered %02h, BUSY clear", back[1][15:8]));
    wait_handshake_idle();

    // unknown commands to the writable ring registers
    frames = '{
      {8'h03, ADDR_STATUS, 8'h00, 8'h00},
      {8'h03, ADDR_STAGE_LO, 8'h00, 8'h00},
      {8'h0F, ADDR_STAGE_MID, 8'h00, 8'h00}
    };
    add_stream(frames, 1, starts);
    run_program();
    returned_stream(starts, back, returned);
    foreach (back[i])
      if (returned[i] != 4 || back[i][7:0] !== ERROR)
        fail($sformatf("unknown command to %02h answered %02h, expected ERROR", back[i][23:16], back[i][7:0]));

    // a frame for the next node and an unknown command at address 0x03
    stage(24'h00_5A_00);
    frames = '{
      {8'h11, 8'h03, 8'hC3, 8'h00},
      {8'h03, 8'h03, 8'h3C, 8'h00},
      {8'h02, ADDR_STAGE_MID, 8'h00, 8'h00}
    };
    add_stream(frames, 1, starts);
    run_program();
    returned_stream(starts, back, returned);
    if (back[2][15:8] !== 8'h5A)
      fail($sformatf("STAGE_MID %02h after frames not written to it, expected 5A", back[2][15:8]));

    // a lone header byte, one idle cycle, then a whole frame
    ring_program.delete();
    ring_program.push_back({2'b11, 8'h02});
    add_idle(1);
    starts.delete();
    starts.push_back(ring_program.size());
    add_frame({8'h02, 8'h00, 8'h00, 8'h00}, 1);
    run_program();
    returned_stream(starts, back, returned);
    if (returned[0] != 4 || back[0] !== {8'hE2, 8'h00, 8'h4D, OK})
      fail($sformatf("ID read after a lone header came back as %08h with %0d bytes", back[0], returned[0]));

    // a word of a stored set with bit 9 set, then another write to that set
    coef_write(3, 7, 24'h12_3E_5A);
    coef_write(3, 5, 24'h00_0200);
    sample_read(coef_addr(3, 7), value);
    if (value !== 24'h12_3E_5A) fail($sformatf("set 3 entry 7 read back %06h, written 123e5a", value));

    // STATUS read twice while DROPPED is set
    dropped_seen = 0;
    for (int cycle = 0 + loop_base; cycle < 8; cycle++) begin
      ring_program.delete();
      add_frame({8'h01, ADDR_MU, 8'(8'h03 + cycle % 4), 8'h00}, 1);
      add_idle(cycle + 4);
      fork
        run_program();
        begin
          repeat (cycle + 1) @(negedge ring_clk);
          sample_reset_pulse(80.0);
        end
      join
      ring_cycles(14);
      ring_read(ADDR_STATUS, first, status);
      ring_read(ADDR_STATUS, second, status);
      if (first[2] === 1'b1) begin
        dropped_seen++;
        if (second[2] !== 1'b1) fail($sformatf("DROPPED cleared by a read of STATUS (%02h, then %02h)", first, second));
      end
      ring_write(ADDR_STATUS, 8'h04, status);
      configure(CORR | LEARN | DITHER, 0, 2, 2, 3);
    end
    if (dropped_seen == 0) fail("no sample reset dropped a write");

    // a write to the active set with the learner running, cut by a ring reset while its request is up
    // The reset starts 2 to 4 ring cycles after the status byte, once the sample side has taken the write. The
    // reset run cuts writes before that.
    cut_in_flight = 0;
    for (int offset = 2 + loop_base; offset <= 4; offset++) begin
      logic [23:0] written;
      int          landings;
      bit          met;
      written = 24'(32'h0040_0000 + 32'h0001_0000 * offset);
      stage(written);
      landings = model.landings;
      ring_program.delete();
      add_frame({8'h01, coef_addr(0, 0), written[23:16], 8'h00}, 10);
      add_ring_reset(3 + offset, 4);
      fork
        run_program();
        begin
          @(negedge ring_rst_n);
          met = model.handshake == 1 && model.ack;
        end
      join
      if (met) cut_in_flight++;
      ring_cycles(6);
      cycles(40);
      if (model.landings != landings + 1)
        fail($sformatf("gain write with a ring reset %0d ring cycles after its status byte landed %0d times", offset,
                       model.landings - landings));
      sample_read(coef_addr(0, 0), value);
      note($sformatf("access: ring reset %0d ring cycles after the status byte, request up %0d, gain %06h read %06h",
                     offset, met, written, value));
    end
    if (cut_in_flight == 0) fail("no ring reset met a taken write with its request up");

    // writes held by range switches across a ring reset or a sample reset, with the learner off
    configure(CORR | DITHER, 0, 1, 1, 8);
    held_write_case(coef_addr(1, 6), 0);
    held_write_case(coef_addr(0, 0), 1);
    held_write_case(coef_addr(0, 0), 2);
    held_write_case(coef_addr(1, 6), 3);
    held_write_case(coef_addr(0, 0), 4);

    note($sformatf("run access: %0d of 8 sample resets dropped the write, %0d of 3 ring resets met a taken write",
                   dropped_seen, cut_in_flight));
    traffic_mode = 0;
    finish_run();
  endtask

endmodule
