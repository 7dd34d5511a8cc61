diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-25 13:27:54.157950797 +0000
+++ b/tb/README.rst	2026-12-25 17:05:45.815711735 +0000
@@ -114,6 +114,18 @@
        gain error, where the learned gain difference must reach half the mismatch within 3,000 cycles at ``MU`` 0;
        inputs clipping at full scale with matched halves, where the gains must stay within 150,000 (0.11%).
      - 6,000 samples
+   * - ``sat``
+     - The saturation flag ``SAT`` in ``STATE``, with the codes held by the bench and single valid cycles placed at
+       planned edges. Every gain and tap carried over its rail by one update, cleared while it stays there, and met
+       on its update edge by a ring write; a gain onto the upper rail exactly; centres 8 from either rail against
+       the largest pair error; both centres carried over either rail after a ring write between sign and update,
+       one carried onto the rail, one written at the sign edge, and one whose update a range switch drops; writes
+       of 00, DF, 20 and FF to ``STATE`` and of bit 5 to ``MU`` and a coefficient; clearing writes landing one edge
+       before, at and one edge after a clamp; fetches of ``STATE`` acting on and one edge after a clamp; a range
+       switch on a clamp edge; a clearing write on a switch edge; ``STATE`` writes behind a fetch and during a
+       sample reset; each reset alone in mid-traffic with ``SAT`` set and ``STATE`` read right after; a sample
+       reset from the edge after a centre clamp.
+     - 200 samples
 
 The planned writes of the ``switch`` run place the range switch from the edge that the handshake timing gives for
 the write. Each case then looks up in the model the edge at which the write landed and the only switch within 16
@@ -130,6 +142,20 @@
 reaches the design through its ports only. The design is held to the model by the output and ring comparisons and
 by the read-back of every set.
 
+The planned cases of the ``sat`` run place their valid cycles from the edge that the handshake timing gives for the
+frame, in the same way. Each case checks in the model that the write, fetch or switch fell on its planned edge, that
+the clamp it meets (or the update that it drops) fell on the edge planned against it and on the intended entry, and
+then reads ``STATE`` and the entry back. The run prints every case with its edges, and the count of cases, misses and
+clamped updates.
+
+Learning alone never carries a centre over a rail. The centre moves by 16 against ``64 e``, and the largest pair
+error (131,071, with both kernel sums on the limits of 17 bits and unsaturated) gives at most 2^23 - 64. A centre
+that starts next to a rail therefore moves away from it, and the run checks this at both rails with pairs whose codes
+it computes from the dither of their cycle. A centre clamps only when a ring write moves it after the sign was taken
+at ``u + 6`` and before the update at ``u + 10``. A second ring write cannot land on the update edge as well, because
+one sample-domain request is in flight at a time, so the rule that a ring write to a clamping centre stops the flag
+can be reached by no input.
+
 Every run starts with both resets held for exactly 80 ns from time zero. Where the specification allows more than
 one outcome (an access within 80 ns of an edge of ``rst_n``, ``DONE`` and ``DROPPED`` for a request that the sample
 side had acknowledged when a sample reset arrived, ``HOLD`` for a fetch caught by one, and a write caught by a ring
@@ -216,6 +242,32 @@
      - ``out_p0/out_p1 2d13/31e9, expected 2d13/31ea at edge 1735``
      - 5,999
 
+With the saturation flag the bench has eleven runs. On the RTL with the flag, the sign-off command passed 11 of 11
+runs on both levels, with 9.8 s (ASAP7) and 3.2 s (SG13G2) of simulation and 35 s and 26 s for the bench check, on
+a heavily loaded machine. The ``sat`` run alone takes 0.8 s and 0.2 s (115,951 and 19,346 ``clk`` cycles, 5,154 and
+5,281 ring cycles). It passes its 42 cases on both levels and lands 442 and 127 clamped updates, most of them while
+the sample reset case holds a gain on its rail under full load. In that case the first read of ``STATE`` answered
+``IN_RESET`` and the second ``OK`` with ``SAT`` clear, on both levels.
+
+A copy of the design in which a clearing write wins over a clamp at its own edge, and one in which a result exactly on
+a rail sets the flag, fail the ``sat`` run on ASAP7 (``clamp 0 edges from a clearing write ... STATE 10`` and ``gain
+from 7ffc17 onto the upper rail ... STATE 30``). Of 28 single changes to the flag's logic (its registers and their
+resets, the clear, each term of the lane and centre clamp conditions, the overflow tests, the fetch bit and the
+``STATE`` decode), the ``sat`` run catches 26, one of them (the centre clamp register without its reset) only since
+the case of a sample reset after a centre clamp was added. The two left change nothing at the ports. One drops the
+ring-write term of the centre's clamp condition, and the other shows a centre's clamp only from the edge after it.
+Both would need a second request to land within four edges of the ring write that lets a centre clamp. These copies
+were run in Verilator.
+
+Coverage on ASAP7 over the eleven runs is 545 of 548 lines and 169 of 175 branches, and none of the misses lies in the
+flag's logic. The default mutant draw on ASAP7 catches 30 of 30 and 20 of 20, and the draws of seeds 1 to 6 each
+pass both bars. Ten of their mutants fell in the flag's logic, and the ``sat``, ``ring`` or ``frozen`` run caught all
+ten. Four of this kind had survived an earlier version of the ``sat`` run that saturated entries of lane 0 only, so
+every gain, tap and centre now has a case of its own. The odd centres that the run writes into a stored set and reads
+back catch two mutants of a bank slot's centre write that had survived in the draws of seeds 1 and 4. The survivors
+of seeds 1 to 6 lie in the ring node, the front end, the kernel lanes, a bank slot and the sample-side request
+logic. The ``sat`` run was not run in the four-state simulator.
+
 Open points
 -----------
 
@@ -230,3 +282,8 @@
   outputs, the ring bytes and the read-back, since the bench does not reach inside the design.
 * The bench checks the learner's convergence only loosely (half of a 1% gain mismatch, and a drift bound at full
   scale); the exact values are checked against the model.
+* A ring write that meets a clamping centre on its update edge, or a fetch that acts on the edge after a centre
+  clamp, needs a second request within four edges of the ring write that lets the centre clamp. No run reaches
+  either, so the two terms of the flag's logic that only these would show are seen by none.
+* A ``STATE`` write caught by a ring reset before the sample side took it is modelled (the first read decides whether
+  the clear landed), but no run makes one.
diff -ruN a/tb/cal_ref_model.sv b/tb/cal_ref_model.sv
--- a/tb/cal_ref_model.sv	2026-12-25 13:27:54.158237963 +0000
+++ b/tb/cal_ref_model.sv	2026-12-25 13:45:59.206232885 +0000
@@ -115,6 +115,8 @@
   logic [2:0]  dlat_b;
   logic [3:0]  mu_r;
   logic        run_r;
+  logic        sat_flag;
+  bit          sat_clear;                            // a write of 1 to SAT lands at this edge
 
   logic        corr_en_history    [DEPTH];
   logic        dither_en_history    [DEPTH];
@@ -168,6 +170,15 @@
   int          saturated_updates;
   bit          updated_at     [UPDATE_LOG];          // some entry of W took an update at this edge
   int          write_wins;                           // ring writes that dropped an update due on their entry
+  int          sat_set_edge;                         // last edge with a clamped update that landed
+  int          sat_entries;                          // entries clamped at that edge, one bit each
+  int          sat_clamps;                           // clamped updates that landed
+  int          sat_dropped_edge;                     // last edge a ring write dropped a clamped update
+  int          sat_dropped_entries;
+  int          switch_drop_edge;                     // last switch edge with a valid pair's update due
+  int          state_land_edge;                      // last edge a STATE write landed
+  int          fetch_edge;                           // last edge a fetch captured its value
+  int          sat_clear_edge;                       // last edge a STATE write with bit 5 landed
   int          landing_set    [$];
   int          landing_active    [$];                // active set before the landing edge
   int          switch_edge [$];
@@ -272,6 +283,16 @@
     centre_wrong_signs = 0;
     saturated_updates = 0;
     write_wins = 0;
+    sat_set_edge = 0;
+    sat_entries = 0;
+    sat_clamps = 0;
+    sat_dropped_edge = 0;
+    sat_dropped_entries = 0;
+    switch_drop_edge = 0;
+    state_land_edge = 0;
+    fetch_edge = 0;
+    sat_clear_edge = 0;
+    sat_clear = 0;
     for (int i = 0; i < UPDATE_LOG; i++) updated_at[i] = 0;
     for (int i = 0; i < DEPTH; i++) cross_history[i] = 0;
     switches_done = 0;
@@ -394,6 +415,8 @@
     dlat_b = 0;
     mu_r = 4'd8;
     run_r = 0;
+    sat_flag = 0;
+    sat_clear = 0;
     for (int e = 0; e < ENTRIES; e++) begin
       working[e] = 0;
       for (int s = 0; s < 3; s++) slot[s][e] = 0;
@@ -429,7 +452,7 @@
       8'h11: return {5'b0, delay_r};
       8'h12: return {1'b0, dlat_b, 1'b0, dlat_a};
       8'h13: return {4'b0, mu_r};
-      8'h14: return {3'b0, run_r, 2'b0, 2'(active_set)};
+      8'h14: return {2'b0, sat_flag, run_r, 2'b0, 2'(active_set)};
       default: return 8'h00;
     endcase
   endfunction
@@ -452,6 +475,7 @@
         dlat_b = data[6:4];
       end
       8'h13: mu_r = data[3:0];
+      8'h14: if (data[5]) sat_clear = 1;
       default: ;
     endcase
   endfunction
@@ -459,6 +483,7 @@
   // Reads of a register whose last write raced a ring reset may show either value; the first read decides.
   function automatic void sample_adopt(input logic [7:0] addr, input logic [23:0] value);
     if (addr[7]) coef_store(int'(addr[6:5]), int'(addr[4:0]), int'($signed(value)));
+    else if (addr == 8'h14) sat_flag = value[5];
     else config_write(addr, value[7:0]);
   endfunction
 
@@ -503,6 +528,8 @@
     bit          ysat    [2][2];
     int          new_value    [ENTRIES];
     bit          update     [ENTRIES];
+    bit          clamped    [ENTRIES];
+    int          set_entries;
 
     in_reset = sample_reset;
     edge_number++;
@@ -565,10 +592,13 @@
         end else begin
           config_write(req_addr, req_data[7:0]);
           if (req_addr == 8'h10) ctrl_land_edge = edge_number;
+          if (req_addr == 8'h14) state_land_edge = edge_number;
+          if (sat_clear) sat_clear_edge = edge_number;
           ack = 1;
         end
       end else begin
         capture = sample_value(req_addr);
+        fetch_edge = edge_number;
         ack = 1;
       end
     end else if (!request_sync2 && ack) begin
@@ -688,6 +718,7 @@
     // learner updates for cycle edge_number - 10
     for (int e = 0; e < ENTRIES; e++) begin
       update[e] = 0;
+      clamped[e] = 0;
       new_value[e] = working[e];
     end
     u = edge_number - 10;
@@ -744,12 +775,14 @@
                 raw = (h == 0) ? working[e] - s * rnd(r, mu) : working[e] + s * rnd(r, mu);
                 update[e] = 1;
                 new_value[e] = sat(raw, 24);
-                if (new_value[e] != raw) saturated_updates++;
+                clamped[e] = new_value[e] != raw;
+                if (clamped[e]) saturated_updates++;
               end
             end
           end
           update[20 + p] = 1;
           new_value[20 + p] = sat(working[20 + p] + 16 * s, 24);
+          clamped[20 + p] = new_value[20 + p] != working[20 + p] + 16 * s;
         end
       end
     end
@@ -760,6 +793,8 @@
     if (switching) begin
       int slot_index;
       int saved;
+      u = edge_number - 10;
+      if (alive(u) && (pair_valid[0][u % DEPTH] || pair_valid[1][u % DEPTH])) switch_drop_edge = edge_number;
       slot_index = slot_of[switch_tag];
       for (int e = 0; e < ENTRIES; e++) begin
         saved = working[e];
@@ -783,6 +818,10 @@
       if (write_lands && write_set == active_set && update[write_entry]) begin
         update[write_entry] = 0;
         write_wins++;
+        if (clamped[write_entry]) begin
+          sat_dropped_edge = edge_number;
+          sat_dropped_entries = 1 << write_entry;
+        end
       end
       cross_history[here] = 0;
       for (int e = 0; e < ENTRIES; e++)
@@ -808,6 +847,20 @@
       end
     end
 
+    // saturation flag
+    // A clamp at the edge of a clearing write wins.
+    set_entries = 0;
+    for (int e = 0; e < ENTRIES; e++)
+      if (update[e] && clamped[e]) set_entries |= 1 << e;
+    if (sat_clear) sat_flag = 0;
+    sat_clear = 0;
+    if (set_entries != 0) begin
+      sat_flag = 1;
+      sat_set_edge = edge_number;
+      sat_entries = set_entries;
+      sat_clamps += $countones(set_entries);
+    end
+
     // histories at this edge
     corr_en_history[here] = corr_en;
     dither_en_history[here] = dither_en;
@@ -858,7 +911,7 @@
 
   function automatic bit sample_addr_writable(input logic [7:0] addr);
     if (addr[7]) return entry_mapped(int'(addr[4:0]));
-    return addr >= 8'h10 && addr <= 8'h13;
+    return addr >= 8'h10 && addr <= 8'h14;
   endfunction
 
   // value a fetch returns after a write of data
@@ -868,6 +921,7 @@
       8'h11: return {21'b0, data[2:0]};
       8'h12: return {17'b0, data[6:4], 1'b0, data[2:0]};
       8'h13: return {20'b0, data[3:0]};
+      8'h14: return {16'b0, config_value(8'h14) & ~{2'b0, data[5], 5'b0}};
       default: return data;
     endcase
   endfunction
diff -ruN a/tb/midleton_cal_tb.sv b/tb/midleton_cal_tb.sv
--- a/tb/midleton_cal_tb.sv	2026-12-25 13:27:54.158237963 +0000
+++ b/tb/midleton_cal_tb.sv	2026-12-25 16:40:31.899049893 +0000
@@ -227,6 +227,12 @@
   bit          plan_active = 0;
   int          plan_edge = 0;
   logic [1:0]  plan_range = 0;
+  int          pulse_edges [$];                      // single valid cycles at planned edges
+  logic [1:0]  pulse_ranges [$];
+  bit          hunt_armed = 0;
+  int          hunt_edge = 0;
+  int          hunt_gain [2];                        // gains of half a and b in lane 0, top 12 bits
+  int          hunt_target [2];                      // kernel sums of half a and b
   logic        pattern_v [$];
   logic [1:0]  pattern_r [$];
   bit          codes_frozen = 0;
@@ -423,6 +429,14 @@
       4: drive_vector_line(next, v, r);
       default: v = 0;
     endcase
+    if (pulse_edges.size() != 0 && pulse_edges[0] <= next) begin
+      if (pulse_edges[0] < next) fail($sformatf("planned valid cycle at edge %0d missed", pulse_edges[0]));
+      v = 1;
+      r = pulse_ranges[0];
+      void'(pulse_edges.pop_front());
+      void'(pulse_ranges.pop_front());
+    end
+    if (hunt_armed) hunt_pair(next, v, r);
     adc_valid = v;
     adc_range = r;
     if (!codes_frozen && traffic_mode != 4) begin
@@ -478,6 +492,10 @@
   int         plan_offset = 0;
   logic [1:0] plan_new_range = 0;
   int         plan_due = 0;
+  int         pulse_frame_entry = -1;
+  int         pulse_offsets [$];
+  logic [1:0] pulse_offset_ranges [$];
+  int         pulse_due = 0;
   logic       returned_valid [$];
   logic [7:0] returned_data [$];
   int         master_requests = 0;
@@ -513,6 +531,14 @@
         plan_active = 1;
         plan_frame_entry = -1;
       end
+      if (pulse_frame_entry >= 0) begin
+        pulse_due = third_clk_edge_after_ring(program_base + pulse_frame_entry + 3);
+        foreach (pulse_offsets[i]) begin
+          pulse_edges.push_back(pulse_due + pulse_offsets[i]);
+          pulse_ranges.push_back(pulse_offset_ranges[i]);
+        end
+        pulse_frame_entry = -1;
+      end
       for (int i = 0; i < length; i++) begin
         ring_rst_n = ring_program[i][9];
         ring_in_valid = ring_program[i][8];
@@ -919,6 +945,10 @@
         clk_budget = 1600000;
         ring_budget = 75000;
       end
+      "sat": begin
+        clk_budget = 400000;
+        ring_budget = 20000;
+      end
       default: ;
     endcase
     wait (clk_edges > clk_budget || ring_edges > ring_budget);
@@ -936,7 +966,8 @@
     note($sformatf("run %s at period %0.3f ns, ring clock 20 ns, ring offset %0d fs", test, period_ns, ring_offset_fs));
     test_ready = 1;
     if (test != "workload" && test != "frozen" && test != "idle" && test != "vectors" && test != "align" &&
-        test != "ring" && test != "switch" && test != "freeze" && test != "reset" && test != "converter") begin
+        test != "ring" && test != "switch" && test != "freeze" && test != "reset" && test != "converter" &&
+        test != "sat") begin
       fail($sformatf("unknown run %s", test));
       carries_samples = 0;
       finish_run();
@@ -994,6 +1025,11 @@
     if (test == "converter") run_converter();
   end
 
+  initial begin
+    wait (test_ready);
+    if (test == "sat") run_sat();
+  end
+
   // SUSTAINED LOAD POINTS
   task automatic run_workload();
     int          start_edge;
@@ -1272,7 +1308,7 @@
       {8'h03, ADDR_CTRL, 8'h00, 8'h00},              // unknown command
       {8'h02, 8'h07, 8'h00, 8'h00},                  // unmapped
       {8'h02, coef_addr(0, 4), 8'h00, 8'h00},        // unused entry
-      {8'h01, ADDR_STATE, 8'h03, 8'h00},             // read-only
+      {8'h01, ADDR_STATE, 8'h03, 8'h00},             // SAT bit clear
       {8'h02, 8'h15, 8'h00, 8'h00},
       {8'h21, 8'h03, 8'h33, 8'h00},                  // passes both nodes
       {8'h02, ADDR_HOLD_LO, 8'h00, 8'h00}
@@ -1285,9 +1321,9 @@
     foreach (back[i]) if (returned[i] != 4) fail($sformatf("back-to-back frame %0d came back with %0d bytes", i, returned[i]));
     if (back[2][15:8] !== 8'h11) fail("peer read did not return the value written just before");
     if (back[3][15:8] !== 8'h4D) fail("ID read wrong");
-    if (back[8][7:0] !== ERROR || back[9][7:0] !== ERROR || back[10][7:0] !== ERROR || back[11][7:0] !== ERROR ||
-        back[12][7:0] !== ERROR)
+    if (back[8][7:0] !== ERROR || back[9][7:0] !== ERROR || back[10][7:0] !== ERROR || back[12][7:0] !== ERROR)
       fail("an unknown command or address was not answered ERROR");
+    if (back[11][7:0] !== OK) fail($sformatf("STATE write answered %02h, expected OK", back[11][7:0]));
     if (back[13][7:0] !== 8'h00 || back[13][31:24] !== 8'h01 || back[13][23:16] !== 8'h03)
       fail("a frame for a third node was changed");
     wait_handshake_idle();
@@ -2006,6 +2042,457 @@
     finish_run();
   endtask
 
+  // SATURATION FLAG
+  int    sat_cases = 0;
+  int    sat_misses = 0;
+  string sat_log [$];
+
+  function automatic int round_shift(input int v, input int k);
+    int magnitude;
+    magnitude = (v < 0) ? -v : v;
+    magnitude = (magnitude + (1 << (k - 1))) >>> k;
+    return (v < 0) ? -magnitude : magnitude;
+  endfunction
+
+  // a code that gives the kernel sum y = target with no tap term, or 0 with found clear
+  function automatic int code_for(input int target, input int gain, input int dither, output bit found);
+    int guess;
+    found = 0;
+    guess = int'(real'(target + 8 * dither) * 4096.0 / real'(32768 + gain));
+    for (int c = guess - 6; c <= guess + 6; c++)
+      if (c > -8192 && c < 8191 && 8 * c + round_shift(gain * c, 12) - 8 * dither == target) begin
+        found = 1;
+        return c;
+      end
+    return 0;
+  endfunction
+
+  // A lane 0 pair with kernel sums on the limits of 17 bits without saturating, the largest error there is.
+  // Exact sums need the dither of the cycle, so the pair goes out on the first cycle whose dither allows
+  // both codes. Dither latency 1 on both halves.
+  function automatic void hunt_pair(input int next, inout logic v, inout logic [1:0] r);
+    int  dither;
+    int  code_a;
+    int  code_b;
+    bit  found_a;
+    bit  found_b;
+    dither = int'($signed(dither_p0a));
+    code_a = code_for(hunt_target[0], hunt_gain[0], dither, found_a);
+    code_b = code_for(hunt_target[1], hunt_gain[1], -dither, found_b);
+    if (!found_a || !found_b) return;
+    adc_p0a = 14'(code_a);
+    adc_p0b = 14'(code_b);
+    v = 1;
+    r = 0;
+    hunt_edge = next;
+    hunt_armed = 0;
+  endfunction
+
+  task automatic set_codes(input int code);
+    adc_p0a = 14'(code);
+    adc_p0b = 14'(code);
+    adc_p1a = 14'(code);
+    adc_p1b = 14'(code);
+  endtask
+
+  function automatic void sat_result(input bit ok, input string what);
+    sat_cases++;
+    if (!ok) sat_misses++;
+    sat_log.push_back($sformatf("%s %s", ok ? "pass" : "FAIL", what));
+    if (!ok) fail($sformatf("SAT case failed: %s", what));
+  endfunction
+
+  task automatic read_state(output logic [7:0] value);
+    logic [23:0] word;
+    sample_read(ADDR_STATE, word);
+    value = word[7:0];
+  endtask
+
+  task automatic pulse_now(input logic [1:0] range, output int at);
+    at = model.edge_number + 4;
+    pulse_edges.push_back(at);
+    pulse_ranges.push_back(range);
+    while (model.edge_number < at + 14) @(negedge clk);
+  endtask
+
+  // one frame whose request the sample side takes at edge due, with single valid cycles at due plus each offset
+  task automatic planned_pulses(input logic [31:0] bytes, input int offsets [$], input logic [1:0] ranges [$],
+                                output int due);
+    int          returned;
+    logic [31:0] back;
+    ring_program.delete();
+    add_idle(4);
+    add_frame(bytes, 1);
+    pulse_offsets = offsets;
+    pulse_offset_ranges = ranges;
+    pulse_frame_entry = 4;
+    run_program();
+    due = pulse_due;
+    back = returned_frame(4, returned);
+    expect_status(back[7:0], OK, $sformatf("planned frame to %02h", bytes[23:16]));
+    wait_handshake_idle();
+    while (model.edge_number < due + 16) @(negedge clk);
+  endtask
+
+  // valid cycles that give an entry of set 0 exactly one update, at edge 0
+  // A tap whose neighbour lies in the cycle before or after needs that cycle valid too.
+  function automatic void update_offsets(input int entry, output int offsets [$], output logic [1:0] ranges [$]);
+    int phase;
+    int coefficient;
+    phase = (entry / 5) % 2;
+    coefficient = entry % 5;
+    offsets = '{-10};
+    if (phase == 0 && coefficient == 1) offsets = '{-11, -10};
+    if (phase == 1 && coefficient == 2) offsets = '{-10, -9};
+    ranges.delete();
+    foreach (offsets[i]) ranges.push_back(2'd0);
+  endfunction
+
+  // A gain or tap started near its rail and carried over it by one update, cleared while it stays there, and
+  // then met on its update edge by a ring write. Half a entries rise and half b entries fall.
+  task automatic entry_case(input int entry);
+    bit          upper;
+    int          offsets [$];
+    logic [1:0]  ranges [$];
+    int          at;
+    int          due;
+    int          set_edge;
+    int          set_entries;
+    logic [7:0]  value;
+    logic [7:0]  cleared;
+    logic [7:0]  after_write;
+    logic [23:0] word;
+    logic [23:0] rail;
+    upper = (entry / 5) < 2;
+    rail = upper ? 24'h7F_FFFF : 24'h80_0000;
+    update_offsets(entry, offsets, ranges);
+    sample_write(ADDR_STATE, 8'h20, OK);
+    coef_write(0, entry, upper ? 24'h7F_FF38 : 24'h80_00C8);
+    at = model.edge_number + 16;
+    foreach (offsets[i]) begin
+      pulse_edges.push_back(at + offsets[i]);
+      pulse_ranges.push_back(2'd0);
+    end
+    while (model.edge_number < at + 4) @(negedge clk);
+    read_state(value);
+    sample_read(coef_addr(0, entry), word);
+    set_edge = model.sat_set_edge;
+    set_entries = model.sat_entries;
+
+    sample_write(ADDR_STATE, 8'h20, OK);
+    read_state(cleared);
+    stage(rail);
+    planned_pulses({8'h01, coef_addr(0, entry), rail[23:16], 8'h00}, offsets, ranges, due);
+    read_state(after_write);
+    sat_result(value === 8'h30 && word === rail && set_edge == at && set_entries == (1 << entry) && cleared === 8'h10 &&
+               model.sat_dropped_edge == due && model.sat_dropped_entries == (1 << entry) && after_write === 8'h10,
+               $sformatf("entry %0d over the %s rail at edge %0d (STATE %02h, %06h), cleared on the rail (%02h), %s %0d (%02h)",
+                         entry, upper ? "upper" : "lower", set_edge, value, word, cleared,
+                         "ring write on its update edge", due, after_write));
+    coef_write(0, entry, 24'h0);
+  endtask
+
+  // The centre moves by 16 against 64 e, whose largest magnitude is 64 x 131071 = 2^23 - 64, so learning alone
+  // never carries it over a rail. It is started 8 from a rail and met with the largest error towards that rail.
+  task automatic centre_case(input bit upper);
+    int          start;
+    int          limit;
+    int          set_before;
+    logic [7:0]  value;
+    logic [23:0] word;
+    start = upper ? 8388600 : -8388600;
+    hunt_gain = upper ? '{108, 48} : '{48, 108};
+    hunt_target = upper ? '{65535, -65536} : '{-65536, 65535};
+    coef_write(0, 0, 24'(hunt_gain[0] << 12));
+    coef_write(0, 10, 24'(hunt_gain[1] << 12));
+    coef_write(0, 20, 24'(start));
+    set_before = model.sat_set_edge;
+    hunt_armed = 1;
+    limit = model.edge_number + 400;
+    while (hunt_armed && model.edge_number < limit) @(negedge clk);
+    if (hunt_armed) begin
+      hunt_armed = 0;
+      sat_result(0, "centre case: no cycle with a dither that allows the pair");
+      return;
+    end
+    while (model.edge_number < hunt_edge + 14) @(negedge clk);
+    read_state(value);
+    sample_read(coef_addr(0, 20), word);
+    sat_result(value[5] === 1'b0 && signed24(word) == start + (upper ? -16 : 16) && model.sat_set_edge == set_before &&
+               model.updated_at[(hunt_edge + 10) % model.UPDATE_LOG],
+               $sformatf("centre 8 from the %s rail against an error of %0d: centre from %0d to %0d, STATE %02h",
+                         upper ? "upper" : "lower", hunt_target[0] - hunt_target[1], start, signed24(word), value));
+  endtask
+
+  // A ring write of the centre lands at u plus the given offset, after the sign of pair u was taken at u + 6
+  // against the centre before it, so the update at u + 10 can carry it over a rail.
+  task automatic centre_write_case(input int phase, input logic [23:0] start, input logic [23:0] written,
+                                   input int offset, input bit sets, input logic [23:0] result, input string what);
+    int          due;
+    int          set_before;
+    logic [7:0]  value;
+    logic [23:0] word;
+    coef_write(0, 20 + phase, start);
+    sample_write(ADDR_STATE, 8'h20, OK);
+    set_before = model.sat_set_edge;
+    stage(written);
+    planned_pulses({8'h01, coef_addr(0, 20 + phase), written[23:16], 8'h00}, '{-offset}, '{2'd0}, due);
+    read_state(value);
+    sample_read(coef_addr(0, 20 + phase), word);
+    if (sets) sat_result(model.landing_edge[$] == due && model.sat_set_edge == due - offset + 10 &&
+                         model.sat_entries == (1 << (20 + phase)) && word === result && value[5] === 1'b1,
+                         $sformatf("%s %0d: write at %0d, clamp at %0d, centre %06h, STATE %02h", what, phase, due,
+                                   model.sat_set_edge, word, value));
+    else sat_result(model.landing_edge[$] == due && model.sat_set_edge == set_before &&
+                    model.updated_at[(due - offset + 10) % model.UPDATE_LOG] && word === result && value[5] === 1'b0,
+                    $sformatf("%s %0d: write at %0d, centre %06h, STATE %02h", what, phase, due, word, value));
+    coef_write(0, 20 + phase, 24'h40_0000);
+  endtask
+
+  task automatic run_sat();
+    logic [7:0]  value;
+    logic [7:0]  data;
+    logic [7:0]  status;
+    logic [7:0]  late_status;
+    logic [23:0] word;
+    logic [31:0] frames [$];
+    int          starts [$];
+    logic [31:0] back [$];
+    int          returned [$];
+    int          due;
+    int          at;
+    int          set_before;
+    int          clamps_before;
+    min_samples = 200;
+    power_on();
+    codes_frozen = 1;
+    set_codes(0);
+    configure(CORR | LEARN | DITHER, 0, 1, 1, 15);
+    cycles(20);
+    read_state(value);
+    sat_result(value === 8'h10, $sformatf("after power-on: STATE %02h", value));
+
+    // centres next to either rail, with MU 15 holding the gains and taps
+    centre_case(0);
+    centre_case(1);
+    coef_write(0, 0, 24'h0);
+    coef_write(0, 10, 24'h0);
+
+    // MU 0 and centres at +2^22, which hold the sign at -1, so half a entries rise and half b entries fall by
+    // the regressor
+    sample_write(ADDR_MU, 8'h00, OK);
+    set_codes(1000);
+    coef_write(0, 20, 24'h40_0000);
+    coef_write(0, 21, 24'h40_0000);
+
+    // centres over either rail after a ring write inside the window from sign to update, and at its start
+    for (int phase = 0 + loop_base; phase < 2; phase++) begin
+      centre_write_case(phase, 24'h40_0000, 24'h80_0008, 7, 1, 24'h80_0000,
+                        "centre over the lower rail, write at u + 7, phase");
+      centre_write_case(phase, 24'hC0_0000, 24'h7F_FFF8, 9, 1, 24'h7F_FFFF,
+                        "centre over the upper rail, write at u + 9, phase");
+    end
+    centre_write_case(0, 24'hC0_0000, 24'h7F_FFEF, 8, 0, 24'h7F_FFFF, "centre onto the upper rail, write at u + 8, phase");
+    centre_write_case(0, 24'hC0_0000, 24'h7F_FFF8, 6, 0, 24'h7F_FFE8,
+                      "centre next to the upper rail, write at u + 6, phase");
+
+    // the same write at u + 7, with a range switch to set 1 at u + 10 that drops the clamping update
+    set_before = model.sat_set_edge;
+    stage(24'h80_0008);
+    planned_pulses({8'h01, coef_addr(0, 20), 8'h80, 8'h00}, '{-7, 1}, '{2'd0, 2'd1}, due);
+    read_state(value);
+    sat_result(model.landing_edge[$] == due && model.switch_edge[$] == due + 3 && model.switch_drop_edge == due + 3 &&
+               model.sat_set_edge == set_before && value === 8'h11,
+               $sformatf("centre over the lower rail, write at u + 7, switch at u + 10 (%0d): STATE %02h",
+                         model.switch_edge[$], value));
+    pulse_now(0, at);
+    coef_write(0, 20, 24'h40_0000);
+
+    // every gain and tap over its rail, and a gain onto the upper rail exactly
+    for (int lane = 0 + loop_base; lane < 4; lane++)
+      for (int coefficient = 0 + loop_base; coefficient <= TAPS; coefficient++) entry_case(5 * lane + coefficient);
+    sample_write(ADDR_STATE, 8'h20, OK);
+    coef_write(0, 0, 24'h7F_FC17);
+    set_before = model.sat_set_edge;
+    pulse_now(0, at);
+    read_state(value);
+    sample_read(coef_addr(0, 0), word);
+    sat_result(value === 8'h10 && word === 24'h7F_FFFF && model.sat_set_edge == set_before &&
+               model.updated_at[(at + 10) % model.UPDATE_LOG],
+               $sformatf("gain from 7ffc17 onto the upper rail: %06h, STATE %02h", word, value));
+    pulse_now(0, at);
+
+    // writes without bit 5 leave SAT, and the other bits ignore them
+    sample_write(ADDR_STATE, 8'h00, OK);
+    read_state(value);
+    sat_result(value === 8'h30, $sformatf("write of 00 leaves SAT: STATE %02h", value));
+    sample_write(ADDR_STATE, 8'hDF, OK);
+    read_state(value);
+    sat_result(value === 8'h30, $sformatf("write of DF leaves SAT: STATE %02h", value));
+    sample_write(ADDR_MU, 8'h20, OK);
+    coef_write(0, 1, 24'h00_0020);
+    read_state(value);
+    sat_result(value === 8'h30, $sformatf("bit 5 written to MU and to a coefficient leaves SAT: STATE %02h", value));
+    sample_write(ADDR_STATE, 8'h20, OK);
+    read_state(value);
+    sat_result(value === 8'h10 && model.sat_clear_edge == model.state_land_edge,
+               $sformatf("write of 20 clears SAT: STATE %02h", value));
+    coef_write(0, 0, 24'h7F_FFFF);
+    pulse_now(0, at);
+    sample_write(ADDR_STATE, 8'hFF, OK);
+    read_state(value);
+    sat_result(value === 8'h10, $sformatf("write of FF clears SAT only: STATE %02h", value));
+
+    // clearing writes landing one edge before, at and one edge after a clamp of the gain at the rail
+    for (int offset = -1 + loop_base; offset <= 1; offset++) begin
+      if (!model.sat_flag) pulse_now(0, at);
+      planned_pulses({8'h01, ADDR_STATE, 8'h20, 8'h00}, '{offset - 10}, '{2'd0}, due);
+      read_state(value);
+      sat_result(model.state_land_edge == due && model.sat_clear_edge == due && model.sat_set_edge == due + offset &&
+                 model.sat_entries == 1 && value[5] === (offset >= 0),
+                 $sformatf("clamp %0d edges from a clearing write: write at %0d, clamp at %0d, STATE %02h", offset,
+                           model.sat_clear_edge, model.sat_set_edge, value));
+    end
+
+    // fetches of STATE acting on the clamp edge and one edge after it
+    for (int offset = -1 + loop_base; offset <= 0; offset++) begin
+      int fetched_at;
+      sample_write(ADDR_STATE, 8'h20, OK);
+      planned_pulses({8'h02, ADDR_STATE, 8'h00, 8'h00}, '{offset - 10}, '{2'd0}, due);
+      fetched_at = model.fetch_edge;
+      ring_read(ADDR_HOLD_LO, data, status);
+      read_state(value);
+      sat_result(fetched_at == due && model.sat_set_edge == due + offset && data[5] === (offset < 0) &&
+                 value[5] === 1'b1,
+                 $sformatf("fetch %0d edges after a clamp: fetch at %0d, clamp at %0d, fetched %02h, then %02h", -offset,
+                           fetched_at, model.sat_set_edge, data, value));
+    end
+
+    // a ring write to the clamping gain on its update edge, with the half b gain clamping at that edge
+    coef_write(0, 10, 24'h80_00C8);
+    sample_write(ADDR_STATE, 8'h20, OK);
+    stage(24'h7F_FFFF);
+    planned_pulses({8'h01, coef_addr(0, 0), 8'h7F, 8'h00}, '{-10}, '{2'd0}, due);
+    read_state(value);
+    sat_result(model.landing_edge[$] == due && model.sat_dropped_edge == due && model.sat_dropped_entries == 1 &&
+               model.sat_set_edge == due && model.sat_entries == (1 << 10) && value[5] === 1'b1,
+               $sformatf("ring write on the clamp edge %0d with the half b gain clamping: set at %0d, STATE %02h", due,
+                         model.sat_set_edge, value));
+    coef_write(0, 10, 24'h0);
+
+    // a range switch on the clamp edge drops the update; set 1 holds a word on the limit
+    sample_write(ADDR_STATE, 8'h20, OK);
+    coef_write(1, 0, 24'h80_0000);
+    coef_write(1, 20, 24'h40_0001);
+    coef_write(1, 21, 24'h40_0001);
+    sample_read(coef_addr(1, 20), word);
+    sample_read(coef_addr(1, 21), word);
+    set_before = model.sat_set_edge;
+    at = model.edge_number + 4;
+    pulse_edges.push_back(at);
+    pulse_ranges.push_back(2'd0);
+    pulse_edges.push_back(at + 8);
+    pulse_ranges.push_back(2'd1);
+    while (model.edge_number < at + 30) @(negedge clk);
+    read_state(value);
+    sat_result(model.switch_edge[$] == at + 10 && model.switch_drop_edge == at + 10 && model.sat_set_edge == set_before &&
+               value === 8'h11,
+               $sformatf("range switch on the clamp edge %0d: STATE %02h", model.switch_edge[$], value));
+
+    // a clearing write on a switch edge lands there, and the clamp due there is dropped
+    pulse_now(0, at);
+    read_state(value);
+    if (value[5] !== 1'b1) fail("SAT not set after the switch back to set 0");
+    planned_pulses({8'h01, ADDR_STATE, 8'h20, 8'h00}, '{-10, -2}, '{2'd0, 2'd1}, due);
+    read_state(value);
+    sat_result(model.switch_edge[$] == due && model.switch_drop_edge == due && model.state_land_edge == due &&
+               model.sat_set_edge < due - 10 && value === 8'h11,
+               $sformatf("clearing write on the switch edge %0d: landed at %0d, STATE %02h", due, model.state_land_edge,
+                         value));
+
+    // a STATE write while a fetch is in flight answers BUSY and is not made
+    pulse_now(0, at);
+    frames = '{{8'h02, ADDR_CTRL, 8'h00, 8'h00}, {8'h01, ADDR_STATE, 8'h20, 8'h00}};
+    add_stream(frames, 1, starts);
+    run_program();
+    returned_stream(starts, back, returned);
+    wait_handshake_idle();
+    read_state(value);
+    sat_result(back[1][7:0] === BUSY && value === 8'h30,
+               $sformatf("STATE write behind a fetch: answered %02h, STATE %02h", back[1][7:0], value));
+
+    // ring reset alone in mid-traffic, a frame on the first ring edge after it, then the first access taken
+    // The gain leaves the rail first, so that nothing sets SAT again while it is checked.
+    coef_write(0, 0, 24'h0);
+    sample_write(ADDR_MU, 8'h08, OK);
+    traffic_range = 0;
+    traffic_mode = 1;
+    cycles(40);
+    clamps_before = model.sat_clamps;
+    release_with_frame({8'h02, ADDR_STATE, 8'h00, 8'h00});
+    read_state(value);
+    sat_result(value === 8'h30 && model.sat_clamps == clamps_before,
+               $sformatf("ring reset keeps SAT: STATE %02h", value));
+
+    // sample reset alone in mid-traffic while clamps go on, with reads whose status bytes arrive on the
+    // first ring edges after the release
+    coef_write(0, 0, 24'h7F_FFFF);
+    sample_write(ADDR_MU, 8'h00, OK);
+    cycles(40);
+    if (!model.sat_flag) fail("SAT not set before the sample reset");
+    @(negedge ring_clk);
+    fork
+      sample_reset_pulse(80.0);
+      begin
+        ring_read(ADDR_STATE, data, status);
+        ring_read(ADDR_STATE, data, late_status);
+      end
+    join
+    ring_cycles(10);
+    ring_read(ADDR_HOLD_LO, data, value);
+    note($sformatf("reads after the sample reset answered %02h and %02h", status, late_status));
+    if (status == OK || late_status == OK)
+      sat_result(data[5] === 1'b0, $sformatf("first fetch after the sample reset: %02h", data));
+    read_state(value);
+    sat_result(value === 8'h00 && !model.sat_flag, $sformatf("sample reset clears SAT: STATE %02h", value));
+
+    // sample reset from the edge after a centre clamp, which must leave nothing of the clamp behind
+    traffic_mode = 0;
+    configure(CORR | LEARN | DITHER, 0, 1, 1, 0);
+    coef_write(0, 20, 24'h40_0000);
+    set_before = model.sat_set_edge;
+    stage(24'h80_0008);
+    fork
+      planned_pulses({8'h01, coef_addr(0, 20), 8'h80, 8'h00}, '{-7}, '{2'd0}, due);
+      begin
+        wait (model.sat_set_edge != set_before);
+        at = model.edge_number;
+        sample_reset_pulse(80.0);
+      end
+    join
+    ring_cycles(10);
+    read_state(value);
+    sat_result(model.sat_set_edge == due + 3 && at == due + 3 && model.sat_entries == (1 << 20) && value === 8'h00,
+               $sformatf("sample reset from the edge after a centre clamp at %0d: STATE %02h", at, value));
+
+    // a clearing write during a long sample reset answers IN_RESET
+    fork
+      sample_reset_pulse(800.0);
+      begin
+        ring_cycles(6);
+        ring_write(ADDR_STATE, 8'h20, status);
+      end
+    join
+    ring_cycles(6);
+    sat_result(status === IN_RESET, $sformatf("STATE write during a sample reset: answered %02h", status));
+    traffic_mode = 0;
+
+    foreach (sat_log[i]) note($sformatf("sat case %0d: %s", i + 1, sat_log[i]));
+    note($sformatf("run sat: %0d cases, %0d missed, %0d clamped updates landed, %0d switches", sat_cases, sat_misses,
+                   model.sat_clamps, model.switches_done));
+    finish_run();
+  endtask
+
   // VECTORS FROM THE MODEL
   function automatic bit read_vectors(input string name, output int start);
     int          fd;
