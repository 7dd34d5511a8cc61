// Increments, working accumulators and tap registers of one kernel lane.
module cal_learner_lane
  import cal_pkg::*;
#(
  parameter int HALF = 0,
  parameter int PHASE = 0
) (
  input  logic clk,
  input  logic sample_reset,
  input  logic scan_en,
  input  logic run,
  input  logic [2:0][1:0][CODE_W-1:0] window_code,          // history of this half, [cycle][phase]
  input  logic [2:0][1:0][DITHER_W-1:0] window_dither,
  input  logic [2:0][1:0] window_valid,
  input  logic [2:0][1:0][TAG_W-1:0] window_tag,
  input  logic sign_valid,                                   // error sign of this phase
  input  logic sign_negative,
  input  logic [TAG_W-1:0] sign_tag,
  input  logic [MU_W-1:0] mu,
  input  logic [TAG_W-1:0] active_set,
  input  logic update_window,                                // RUN at every edge from u - 1 to u + 9
  input  logic range_switch,
  input  logic [COEFS-1:0][ACC_W-1:0] switch_word,          // new set from its bank slot
  input  logic [COEFS-1:0] write_hit,                       // ring write landing on this entry
  input  logic [ACC_W-1:0] write_data,
  output logic [COEFS-1:0][ACC_W-1:0] word,
  output logic [COEFS-1:0][COEF_W-1:0] tap,
  output logic [COEFS-1:0] clamped                           // an update that landed was clamped
);

  localparam int MAGNITUDE_W = X_W - 1;
  localparam int ROUND_W = X_W + 1;
  localparam int SUM_W = ACC_W + 1;

  // Stream offset of each tap's neighbour
  function automatic int tap_offset(input int i);
    case (i)
      0: return -1;
      1: return 1;
      2: return -2;
      default: return 2;
    endcase
  endfunction

  logic broadcast_valid;
  logic broadcast_negative;
  logic [TAG_W-1:0] broadcast_tag;
  logic [COEFS-1:0] increment_valid;
  logic [COEFS-1:0] increment_negative;
  logic [COEFS-1:0][MAGNITUDE_W-1:0] increment_magnitude;
  logic [TAG_W-1:0] increment_tag;
  logic [COEFS-1:0][X_W-1:0] regressor;
  logic [COEFS-1:0] regressor_ok;
  logic [COEFS-1:0][MAGNITUDE_W-1:0] magnitude;
  logic [COEFS-1:0] step_negative;
  logic [ROUND_W-1:0] half_lsb;
  logic update_allow;
  logic [COEFS-1:0] update_enable;
  logic [COEFS-1:0][ACC_W-1:0] saturated;
  logic [COEFS-1:0] overflow;
  logic written;
  logic pipeline_clk;
  logic accumulator_clk;
  logic tap_clk;

  // PIPELINE GATE
  cal_clock_gate u_gate_pipeline (
    .clk(clk),
    .enable(sign_valid | broadcast_valid | sample_reset),
    .test_enable(scan_en),
    .gated_clk(pipeline_clk)
  );

  // BROADCAST
  always_ff @(posedge clk) begin
    if (sample_reset) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= run & sign_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    broadcast_negative <= sign_negative;
    broadcast_tag <= sign_tag;
  end

  // REGRESSORS
  for (genvar j = 0; j < COEFS; j++) begin : g_regressor
    if (j == 0) begin : g_gain
      assign regressor[j] = {window_code[1][PHASE][CODE_W-1], window_code[1][PHASE]};
      assign regressor_ok[j] = window_valid[1][PHASE] & (window_tag[1][PHASE] == broadcast_tag);
    end else begin : g_tap
      localparam int SAMPLE = PHASE + tap_offset(j - 1) + 2;
      localparam int CYCLE = SAMPLE / 2;
      localparam int SAMPLE_PHASE = SAMPLE % 2;
      logic [X_W-1:0] code_wide;
      logic [X_W-1:0] dither_wide;
      assign code_wide = {window_code[CYCLE][SAMPLE_PHASE][CODE_W-1], window_code[CYCLE][SAMPLE_PHASE]};
      assign dither_wide = {{(X_W-DITHER_W){window_dither[CYCLE][SAMPLE_PHASE][DITHER_W-1]}}, window_dither[CYCLE][SAMPLE_PHASE]};
      assign regressor[j] = code_wide - dither_wide;
      assign regressor_ok[j] = window_valid[CYCLE][SAMPLE_PHASE] & (window_tag[CYCLE][SAMPLE_PHASE] == broadcast_tag);
    end
  end

  // ROUNDED INCREMENT
  // The magnitude is rounded half up and the sign applied afterwards, which rounds ties
  // away from zero. Half a subtracts its increment, so its sign is inverted once more.
  assign half_lsb = (mu == '0) ? '0 : ROUND_W'(1) << (mu - 1'b1);

  for (genvar j = 0; j < COEFS; j++) begin : g_increment
    logic regressor_negative;
    logic [ROUND_W-1:0] rounded;
    assign regressor_negative = regressor[j][X_W-1];
    assign rounded = {1'b0, regressor[j] ^ {X_W{regressor_negative}}} + ROUND_W'(regressor_negative) + half_lsb;
    assign magnitude[j] = MAGNITUDE_W'(rounded >> mu);
    assign step_negative[j] = broadcast_negative ^ regressor_negative ^ (HALF == 0);
  end

  always_ff @(posedge clk) begin
    if (sample_reset) begin
      increment_valid <= '0;
    end else begin
      increment_valid <= {COEFS{run & broadcast_valid}} & regressor_ok;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    increment_negative <= step_negative;
    increment_magnitude <= magnitude;
    increment_tag <= broadcast_tag;
  end

  // UPDATE
  assign update_allow = update_window & (increment_tag == active_set);
  assign update_enable = increment_valid & {COEFS{update_allow}};

  for (genvar j = 0; j < COEFS; j++) begin : g_update
    logic [SUM_W-1:0] addend;
    logic [SUM_W-1:0] total;
    assign addend = {{(SUM_W-MAGNITUDE_W){1'b0}}, increment_magnitude[j]} ^ {SUM_W{increment_negative[j]}};
    assign total = {word[j][ACC_W-1], word[j]} + addend + SUM_W'(increment_negative[j]);
    assign saturated[j] = (total[ACC_W] == total[ACC_W-1]) ? total[ACC_W-1:0] : {total[ACC_W], {(ACC_W-1){~total[ACC_W]}}};
    assign overflow[j] = total[ACC_W] != total[ACC_W-1];
  end

  // CLAMPS
  // Each entry's clamp is registered beside its accumulator, because the overflow comes at the end of the
  // add and has no time left for more than a gate.
  always_ff @(posedge clk) begin
    if (sample_reset) begin
      clamped <= '0;
    end else begin
      clamped <= update_enable & ~write_hit & overflow & {COEFS{~range_switch}};
    end
  end

  // WORKING ACCUMULATORS
  cal_clock_gate u_gate_accumulator (
    .clk(clk),
    .enable(|increment_valid | |write_hit | range_switch | sample_reset),
    .test_enable(scan_en),
    .gated_clk(accumulator_clk)
  );

  // A range switch drops the update, and a ring write wins over it
  always_ff @(posedge accumulator_clk) begin
    if (sample_reset) begin
      word <= '0;
    end else if (range_switch) begin
      word <= switch_word;
    end else begin
      for (int j = 0; j < COEFS; j++) begin
        if (write_hit[j]) begin
          word[j] <= write_data;
        end else if (update_enable[j]) begin
          word[j] <= saturated[j];
        end
      end
    end
  end

  // TAP REGISTERS
  // A tap copies its accumulator only in the cycle after a write, and loads the new set
  // straight from the bank slot at a range switch.
  always_ff @(posedge clk) begin
    if (sample_reset) begin
      written <= 1'b0;
    end else begin
      written <= range_switch | |write_hit | |update_enable;
    end
  end

  cal_clock_gate u_gate_tap (
    .clk(clk),
    .enable(written | range_switch | sample_reset),
    .test_enable(scan_en),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (sample_reset) begin
      tap <= '0;
    end else begin
      for (int j = 0; j < COEFS; j++) begin
        tap[j] <= range_switch ? switch_word[j][ACC_W-1 -: COEF_W] : word[j][ACC_W-1 -: COEF_W];
      end
    end
  end

endmodule
