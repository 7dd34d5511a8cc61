diff --git a/rtl/cal_learner.sv b/rtl/cal_learner.sv
index f41dc75..7285d96 100644
--- a/rtl/cal_learner.sv
+++ b/rtl/cal_learner.sv
@@ -18,6 +18,8 @@ module cal_learner
   output logic [1:0][1:0][TAPS:0][COEF_W-1:0] tap,
   output logic [TAG_W-1:0] active_set,
   output logic run,
+  output logic sat,
+  input  logic sat_clear,
   input  logic coef_request,
   input  logic coef_write,
   input  logic [TAG_W-1:0] coef_set,
@@ -67,6 +69,11 @@ module cal_learner
   logic [1:0][TAG_W-1:0] centre_step_tag;
   logic [1:0] centre_update;
   logic [1:0][ACC_W-1:0] centre_saturated;
+  logic [1:0] centre_overflow;
+  logic [1:0] centre_clamped;
+  logic [1:0] centre_clamp_seen;
+  logic [1:0][1:0][COEFS-1:0] lane_clamped;
+  logic sat_held;
   logic sign_clk;
   logic centre_clk;
 
@@ -210,7 +217,9 @@ module cal_learner
     assign step = centre_step_negative[p] ? -SUM_W'(CENTRE_STEP) : SUM_W'(CENTRE_STEP);
     assign total = {centre[p][ACC_W-1], centre[p]} + step;
     assign centre_saturated[p] = (total[ACC_W] == total[ACC_W-1]) ? total[ACC_W-1:0] : {total[ACC_W], {(ACC_W-1){~total[ACC_W]}}};
+    assign centre_overflow[p] = total[ACC_W] != total[ACC_W-1];
     assign centre_update[p] = centre_step_valid[p] & update_window & (centre_step_tag[p] == active_set);
+    assign centre_clamped[p] = ~range_switch & centre_update[p] & ~centre_write_hit[p] & centre_overflow[p];
   end
 
   cal_clock_gate u_gate_centre (
@@ -237,6 +246,21 @@ module cal_learner
     end
   end
 
+  // SATURATION FLAG
+  // The clamps of the last edge are held in registers of their own, and the flag is their OR with the
+  // clamps of earlier edges. A clearing write clears only the earlier ones, so a clamp at its edge wins.
+  always_ff @(posedge clk) begin
+    if (sample_reset) begin
+      centre_clamp_seen <= '0;
+      sat_held <= 1'b0;
+    end else begin
+      centre_clamp_seen <= centre_clamped;
+      sat_held <= (sat_held | |lane_clamped | |centre_clamp_seen) & ~sat_clear;
+    end
+  end
+
+  assign sat = sat_held | |lane_clamped | |centre_clamp_seen;
+
   // HISTORIES
   for (genvar h = 0; h < 2; h++) begin : g_history
     cal_history u_history (
@@ -281,7 +305,8 @@ module cal_learner
         .write_hit(entry_coef_hit[2*h+p] & {COEFS{write_active}}),
         .write_data(coef_wdata),
         .word(working_coef[2*h+p]),
-        .tap(tap[h][p])
+        .tap(tap[h][p]),
+        .clamped(lane_clamped[h][p])
       );
     end
   end
diff --git a/rtl/cal_learner_lane.sv b/rtl/cal_learner_lane.sv
index f6e5dcf..04ec5b4 100644
--- a/rtl/cal_learner_lane.sv
+++ b/rtl/cal_learner_lane.sv
@@ -24,7 +24,8 @@ module cal_learner_lane
   input  logic [COEFS-1:0] write_hit,                       // ring write landing on this entry
   input  logic [ACC_W-1:0] write_data,
   output logic [COEFS-1:0][ACC_W-1:0] word,
-  output logic [COEFS-1:0][COEF_W-1:0] tap
+  output logic [COEFS-1:0][COEF_W-1:0] tap,
+  output logic [COEFS-1:0] clamped                           // an update that landed was clamped
 );
 
   localparam int MAGNITUDE_W = X_W - 1;
@@ -56,6 +57,7 @@ module cal_learner_lane
   logic update_allow;
   logic [COEFS-1:0] update_enable;
   logic [COEFS-1:0][ACC_W-1:0] saturated;
+  logic [COEFS-1:0] overflow;
   logic written;
   logic pipeline_clk;
   logic accumulator_clk;
@@ -139,6 +141,18 @@ module cal_learner_lane
     assign addend = {{(SUM_W-MAGNITUDE_W){1'b0}}, increment_magnitude[j]} ^ {SUM_W{increment_negative[j]}};
     assign total = {word[j][ACC_W-1], word[j]} + addend + SUM_W'(increment_negative[j]);
     assign saturated[j] = (total[ACC_W] == total[ACC_W-1]) ? total[ACC_W-1:0] : {total[ACC_W], {(ACC_W-1){~total[ACC_W]}}};
+    assign overflow[j] = total[ACC_W] != total[ACC_W-1];
+  end
+
+  // CLAMPS
+  // Each entry's clamp is registered beside its accumulator, because the overflow comes at the end of the
+  // add and has no time left for more than a gate.
+  always_ff @(posedge clk) begin
+    if (sample_reset) begin
+      clamped <= '0;
+    end else begin
+      clamped <= update_enable & ~write_hit & overflow & {COEFS{~range_switch}};
+    end
   end
 
   // WORKING ACCUMULATORS
diff --git a/rtl/cal_pkg.sv b/rtl/cal_pkg.sv
index c387c9d..e404001 100644
--- a/rtl/cal_pkg.sv
+++ b/rtl/cal_pkg.sv
@@ -45,6 +45,7 @@ package cal_pkg;
   localparam logic [7:0] ADDR_DLAT = 8'h12;
   localparam logic [7:0] ADDR_MU = 8'h13;
   localparam logic [7:0] ADDR_STATE = 8'h14;
+  localparam int SAT_BIT = 5;                    // saturation flag in STATE
   localparam logic [7:0] ID_VALUE = 8'h4D;
   localparam logic [7:0] MU_RESET = 8'h08;
 
diff --git a/rtl/cal_ring_node.sv b/rtl/cal_ring_node.sv
index 93908c9..d6e01ea 100644
--- a/rtl/cal_ring_node.sv
+++ b/rtl/cal_ring_node.sv
@@ -117,7 +117,7 @@ module cal_ring_node
   always_ff @(posedge address_clk) begin
     address <= ring_in_data;
     access_ring <= command_read & ring_readable | command_write & ring_writable;
-    access_sample <= (command_read | command_write) & (config_address | coefficient_address) | command_read & state_address;
+    access_sample <= (command_read | command_write) & (config_address | state_address | coefficient_address);
   end
 
   // HANDSHAKE
diff --git a/rtl/cal_sample_regs.sv b/rtl/cal_sample_regs.sv
index 0b4b3a8..6cf5058 100644
--- a/rtl/cal_sample_regs.sv
+++ b/rtl/cal_sample_regs.sv
@@ -21,6 +21,8 @@ module cal_sample_regs
   output logic [MU_W-1:0]     cfg_mu,
   input  logic [TAG_W-1:0]    active_set,
   input  logic                run,
+  input  logic                sat,
+  output logic                sat_clear,
   output logic                coef_request,
   output logic                coef_write,
   output logic [TAG_W-1:0]    coef_set,
@@ -146,6 +148,9 @@ module cal_sample_regs
     end
   end
 
+  // SATURATION FLAG CLEAR
+  assign sat_clear = config_write & (request_addr == ADDR_STATE) & request_data[SAT_BIT];
+
   assign cfg_corr_en = ctrl[0];
   assign cfg_learn_en = ctrl[1];
   assign cfg_dither_en = ctrl[2];
@@ -160,7 +165,7 @@ module cal_sample_regs
       ADDR_DELAY: fetch_value = {21'b0, cfg_delay};
       ADDR_DLAT:  fetch_value = {17'b0, cfg_dlat_b, 1'b0, cfg_dlat_a};
       ADDR_MU:    fetch_value = {20'b0, cfg_mu};
-      ADDR_STATE: fetch_value = {19'b0, run, 2'b0, active_set};
+      ADDR_STATE: fetch_value = {18'b0, sat, run, 2'b0, active_set};
       default:    fetch_value = coef_rdata;
     endcase
   end
diff --git a/rtl/midleton_cal.sv b/rtl/midleton_cal.sv
index ce92857..4f4251b 100644
--- a/rtl/midleton_cal.sv
+++ b/rtl/midleton_cal.sv
@@ -163,6 +163,8 @@ module midleton_cal
   // LEARNER
   logic [TAG_W-1:0] active_set;
   logic run;
+  logic sat;
+  logic sat_clear;
   logic coef_request;
   logic coef_write;
   logic [TAG_W-1:0] coef_set;
@@ -188,6 +190,8 @@ module midleton_cal
     .tap             (tap),
     .active_set      (active_set),
     .run             (run),
+    .sat             (sat),
+    .sat_clear       (sat_clear),
     .coef_request    (coef_request),
     .coef_write      (coef_write),
     .coef_set        (coef_set),
@@ -242,6 +246,8 @@ module midleton_cal
     .cfg_mu        (cfg_mu),
     .active_set    (active_set),
     .run           (run),
+    .sat           (sat),
+    .sat_clear     (sat_clear),
     .coef_request  (coef_request),
     .coef_write    (coef_write),
     .coef_set      (coef_set),
