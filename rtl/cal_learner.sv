// Sign-LMS learner with the working set, the bank slots and the range switch.
module cal_learner
  import cal_pkg::*;
(
  input  logic clk,
  input  logic sample_reset,
  input  logic scan_en,
  input  logic [1:0][1:0][CODE_W-1:0] align_code,           // aligned cycle u at u + 1, [half][phase]
  input  logic [1:0][1:0][DITHER_W-1:0] align_dither,
  input  logic [1:0][1:0] align_valid,
  input  logic [1:0][1:0][TAG_W-1:0] align_tag,
  input  logic [1:0][1:0][KERNEL_W-1:0] sum_y,              // kernel sums at u + 6, [half][phase]
  input  logic [1:0] sum_pair_valid,
  input  logic [1:0][TAG_W-1:0] sum_pair_tag,
  input  logic [1:0] sum_clip,
  input  logic cfg_run_request,
  input  logic [MU_W-1:0] cfg_mu,
  output logic [1:0][1:0][TAPS:0][COEF_W-1:0] tap,
  output logic [TAG_W-1:0] active_set,
  output logic run,
  output logic sat,
  input  logic sat_clear,
  input  logic coef_request,
  input  logic coef_write,
  input  logic [TAG_W-1:0] coef_set,
  input  logic [ENTRY_W-1:0] coef_entry,
  input  logic [ACC_W-1:0] coef_wdata,
  output logic coef_done,
  output logic [ACC_W-1:0] coef_rdata
);

  localparam int RUN_EDGES = 11;                             // edges u - 1 to u + 9
  localparam int RUN_COUNT_W = 4;
  localparam int DIFFERENCE_W = ACC_W + 1;
  localparam int SUM_W = ACC_W + 1;

  logic [RUN_COUNT_W-1:0] run_edges;
  logic update_window;

  logic [1:0] pair_valid;
  logic [TAG_W-1:0] switch_tag;
  logic [SLOTS-1:0] slot_hit;
  logic range_switch;
  logic [SLOTS-1:0][TAG_W-1:0] set_of_slot;

  logic [LANES-1:0][COEFS-1:0][ACC_W-1:0] working_coef;
  logic [1:0][ACC_W-1:0] centre;
  logic [SLOTS-1:0][LANES-1:0][COEFS-1:0][ACC_W-1:0] slot_coef;
  logic [SLOTS-1:0][1:0][ACC_W-1:0] slot_centre;
  logic [LANES-1:0][COEFS-1:0][ACC_W-1:0] switch_coef;
  logic [1:0][ACC_W-1:0] switch_centre;

  logic write_landing;
  logic write_active;
  logic [SLOTS-1:0] write_slot;
  logic [LANES-1:0][COEFS-1:0] entry_coef_hit;
  logic [1:0] entry_centre_hit;
  logic [1:0] centre_write_hit;

  logic [1:0][DIFFERENCE_W-1:0] difference;
  logic [1:0] sign_valid;
  logic [1:0] sign_negative;
  logic [1:0][TAG_W-1:0] sign_tag;
  logic [1:0] centre_broadcast_valid;
  logic [1:0] centre_broadcast_negative;
  logic [1:0][TAG_W-1:0] centre_broadcast_tag;
  logic [1:0] centre_step_valid;
  logic [1:0] centre_step_negative;
  logic [1:0][TAG_W-1:0] centre_step_tag;
  logic [1:0] centre_update;
  logic [1:0][ACC_W-1:0] centre_saturated;
  logic [1:0] centre_overflow;
  logic [1:0] centre_clamped;
  logic [1:0] centre_clamp_seen;
  logic [1:0][1:0][COEFS-1:0] lane_clamped;
  logic sat_held;
  logic sign_clk;
  logic centre_clk;

  logic [1:0][2:0][1:0][CODE_W-1:0] window_code;
  logic [1:0][2:0][1:0][DITHER_W-1:0] window_dither;
  logic [1:0][2:0][1:0] window_valid;
  logic [1:0][2:0][1:0][TAG_W-1:0] window_tag;

  logic read_active;
  logic [SLOTS-1:0] read_slot;
  (* keep *) logic [LANES-1:0][ACC_W-1:0] lane_rdata_n;  // one lane's words of every set, complemented
  (* keep *) logic [ACC_W-1:0] centre_rdata_n;

  // RUN
  // The counter of consecutive RUN edges gives the window that an update needs, so a
  // sample from before a stop never pairs with a sign from after it.
  always_ff @(posedge clk) begin
    if (sample_reset) begin
      run <= 1'b0;
      run_edges <= '0;
    end else begin
      run <= cfg_run_request;
      if (!cfg_run_request) begin
        run_edges <= '0;
      end else if (run_edges != RUN_COUNT_W'(RUN_EDGES)) begin
        run_edges <= run_edges + 1'b1;
      end
    end
  end

  assign update_window = run_edges == RUN_COUNT_W'(RUN_EDGES);

  // RANGE SWITCH
  // Both valid pairs of a cycle carry its range, so phase 0's tag stands for the cycle.
  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign pair_valid[p] = align_valid[0][p] & align_valid[1][p] & (align_tag[0][p] == align_tag[1][p]);
  end

  assign switch_tag = pair_valid[0] ? align_tag[0][0] : align_tag[0][1];

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot_hit
    assign slot_hit[k] = (|pair_valid) & (set_of_slot[k] == switch_tag);
  end

  assign range_switch = |slot_hit;

  always_ff @(posedge clk) begin
    if (sample_reset) begin
      active_set <= '0;
      for (int k = 0; k < SLOTS; k++) begin
        set_of_slot[k] <= TAG_W'(k + 1);
      end
    end else if (range_switch) begin
      active_set <= switch_tag;
      for (int k = 0; k < SLOTS; k++) begin
        if (slot_hit[k]) begin
          set_of_slot[k] <= active_set;
        end
      end
    end
  end

  always_comb begin
    switch_coef = '0;
    switch_centre = '0;
    for (int k = 0; k < SLOTS; k++) begin
      switch_coef = switch_coef | (slot_coef[k] & {(LANES*COEFS*ACC_W){slot_hit[k]}});
      switch_centre = switch_centre | (slot_centre[k] & {(2*ACC_W){slot_hit[k]}});
    end
  end

  // RING ACCESS
  // A write that meets a range switch is refused and repeated at the next edge, where it
  // finds its set in its new place.
  assign write_landing = coef_request & coef_write & ~range_switch;
  assign coef_done = ~(coef_write & range_switch);
  assign write_active = write_landing & (coef_set == active_set);

  for (genvar k = 0; k < SLOTS; k++) begin : g_write_slot
    assign write_slot[k] = write_landing & (coef_set == set_of_slot[k]);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_entry_lane
    for (genvar j = 0; j < COEFS; j++) begin : g_entry_coef
      assign entry_coef_hit[l][j] = coef_entry == ENTRY_W'(LANE_STRIDE * l + j);
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_entry_centre
    assign entry_centre_hit[p] = coef_entry == ENTRY_W'(CENTRE_ENTRY + p);
  end

  assign centre_write_hit = entry_centre_hit & {2{write_active}};

  // ERROR SIGN
  for (genvar p = 0; p < 2; p++) begin : g_sign
    logic [DIFFERENCE_W-1:0] scaled_a;
    logic [DIFFERENCE_W-1:0] scaled_b;
    assign scaled_a = {{(DIFFERENCE_W-KERNEL_W-6){sum_y[0][p][KERNEL_W-1]}}, sum_y[0][p], 6'b0};
    assign scaled_b = {{(DIFFERENCE_W-KERNEL_W-6){sum_y[1][p][KERNEL_W-1]}}, sum_y[1][p], 6'b0};
    assign difference[p] = scaled_a - scaled_b - {centre[p][ACC_W-1], centre[p]};
  end

  cal_clock_gate u_gate_sign (
    .clk(clk),
    .enable((run & |sum_pair_valid) | |sign_valid | |centre_broadcast_valid | sample_reset),
    .test_enable(scan_en),
    .gated_clk(sign_clk)
  );

  always_ff @(posedge clk) begin
    if (sample_reset) begin
      sign_valid <= '0;
      centre_broadcast_valid <= '0;
      centre_step_valid <= '0;
    end else begin
      // A pair of another set than the active one would take its sign against the wrong centre.
      for (int p = 0; p < 2; p++) begin
        sign_valid[p] <= run & sum_pair_valid[p] & ~sum_clip[p] & (difference[p] != '0) & (sum_pair_tag[p] == active_set);
      end
      centre_broadcast_valid <= sign_valid & {2{run}};
      centre_step_valid <= centre_broadcast_valid & {2{run}};
    end
  end

  always_ff @(posedge sign_clk) begin
    for (int p = 0; p < 2; p++) begin
      sign_negative[p] <= difference[p][DIFFERENCE_W-1];
    end
    sign_tag <= sum_pair_tag;
    centre_broadcast_negative <= sign_negative;
    centre_broadcast_tag <= sign_tag;
    centre_step_negative <= centre_broadcast_negative;
    centre_step_tag <= centre_broadcast_tag;
  end

  // CENTRES
  for (genvar p = 0; p < 2; p++) begin : g_centre
    logic [SUM_W-1:0] step;
    logic [SUM_W-1:0] total;
    assign step = centre_step_negative[p] ? -SUM_W'(CENTRE_STEP) : SUM_W'(CENTRE_STEP);
    assign total = {centre[p][ACC_W-1], centre[p]} + step;
    assign centre_saturated[p] = (total[ACC_W] == total[ACC_W-1]) ? total[ACC_W-1:0] : {total[ACC_W], {(ACC_W-1){~total[ACC_W]}}};
    assign centre_overflow[p] = total[ACC_W] != total[ACC_W-1];
    assign centre_update[p] = centre_step_valid[p] & update_window & (centre_step_tag[p] == active_set);
    assign centre_clamped[p] = ~range_switch & centre_update[p] & ~centre_write_hit[p] & centre_overflow[p];
  end

  cal_clock_gate u_gate_centre (
    .clk(clk),
    .enable(|centre_step_valid | |centre_write_hit | range_switch | sample_reset),
    .test_enable(scan_en),
    .gated_clk(centre_clk)
  );

  // A range switch drops the update, and a ring write wins over it
  always_ff @(posedge centre_clk) begin
    if (sample_reset) begin
      centre <= '0;
    end else if (range_switch) begin
      centre <= switch_centre;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (centre_write_hit[p]) begin
          centre[p] <= coef_wdata;
        end else if (centre_update[p]) begin
          centre[p] <= centre_saturated[p];
        end
      end
    end
  end

  // SATURATION FLAG
  // The clamps of the last edge are held in registers of their own, and the flag is their OR with the
  // clamps of earlier edges. A clearing write clears only the earlier ones, so a clamp at its edge wins.
  always_ff @(posedge clk) begin
    if (sample_reset) begin
      centre_clamp_seen <= '0;
      sat_held <= 1'b0;
    end else begin
      centre_clamp_seen <= centre_clamped;
      sat_held <= (sat_held | |lane_clamped | |centre_clamp_seen) & ~sat_clear;
    end
  end

  assign sat = sat_held | |lane_clamped | |centre_clamp_seen;

  // HISTORIES
  for (genvar h = 0; h < 2; h++) begin : g_history
    cal_history u_history (
      .clk(clk),
      .sample_reset(sample_reset),
      .scan_en(scan_en),
      .run(run),
      .align_code(align_code[h]),
      .align_dither(align_dither[h]),
      .align_valid(align_valid[h]),
      .align_tag(align_tag[h]),
      .window_code(window_code[h]),
      .window_dither(window_dither[h]),
      .window_valid(window_valid[h]),
      .window_tag(window_tag[h])
    );
  end

  // LANES
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar p = 0; p < 2; p++) begin : g_phase
      cal_learner_lane #(
        .HALF(h),
        .PHASE(p)
      ) u_lane (
        .clk(clk),
        .sample_reset(sample_reset),
        .scan_en(scan_en),
        .run(run),
        .window_code(window_code[h]),
        .window_dither(window_dither[h]),
        .window_valid(window_valid[h]),
        .window_tag(window_tag[h]),
        .sign_valid(sign_valid[p]),
        .sign_negative(sign_negative[p]),
        .sign_tag(sign_tag[p]),
        .mu(cfg_mu),
        .active_set(active_set),
        .update_window(update_window),
        .range_switch(range_switch),
        .switch_word(switch_coef[2*h+p]),
        .write_hit(entry_coef_hit[2*h+p] & {COEFS{write_active}}),
        .write_data(coef_wdata),
        .word(working_coef[2*h+p]),
        .tap(tap[h][p]),
        .clamped(lane_clamped[h][p])
      );
    end
  end

  // BANK SLOTS
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    cal_bank_slot u_slot (
      .clk(clk),
      .sample_reset(sample_reset),
      .scan_en(scan_en),
      .load(slot_hit[k]),
      .load_coef(working_coef),
      .load_centre(centre),
      .write(write_slot[k]),
      .write_coef_hit(entry_coef_hit),
      .write_centre_hit(entry_centre_hit),
      .write_data(coef_wdata),
      .coef(slot_coef[k]),
      .centre(slot_centre[k])
    );
  end

  // READ
  // The words of one lane (its working accumulators and its words in every slot) are selected
  // first, and only those results are combined across lanes. The kept wires hold that order through
  // synthesis, so that no gate of the first levels takes words of lanes that are placed far apart.
  // They carry the complements, which ASAP7's scan flops give without an inverter per word.
  localparam int LANE_WORDS = (SLOTS + 1) * COEFS;
  localparam int CENTRE_WORDS = (SLOTS + 1) * 2;

  function automatic logic [ACC_W-1:0] select_word(input logic [LANE_WORDS-1:0][ACC_W-1:0] words,
                                                   input logic [LANE_WORDS-1:0] select);
    select_word = '0;
    for (int w = 0; w < LANE_WORDS; w++) begin
      select_word = select_word | (words[w] & {ACC_W{select[w]}});
    end
  endfunction

  assign read_active = coef_set == active_set;

  for (genvar k = 0; k < SLOTS; k++) begin : g_read_slot
    assign read_slot[k] = coef_set == set_of_slot[k];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_read_lane
    logic [LANE_WORDS-1:0][ACC_W-1:0] words;
    logic [LANE_WORDS-1:0] select;
    assign words[COEFS-1:0] = working_coef[l];
    assign select[COEFS-1:0] = entry_coef_hit[l] & {COEFS{read_active}};
    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      assign words[(k+1)*COEFS +: COEFS] = slot_coef[k][l];
      assign select[(k+1)*COEFS +: COEFS] = entry_coef_hit[l] & {COEFS{read_slot[k]}};
    end
    assign lane_rdata_n[l] = ~select_word(words, select);
  end

  logic [LANE_WORDS-1:0][ACC_W-1:0] centre_words;
  logic [LANE_WORDS-1:0] centre_select;
  assign centre_words[1:0] = centre;
  assign centre_select[1:0] = entry_centre_hit & {2{read_active}};
  for (genvar k = 0; k < SLOTS; k++) begin : g_read_centre
    assign centre_words[(k+1)*2 +: 2] = slot_centre[k];
    assign centre_select[(k+1)*2 +: 2] = entry_centre_hit & {2{read_slot[k]}};
  end
  assign centre_words[LANE_WORDS-1:CENTRE_WORDS] = '0;
  assign centre_select[LANE_WORDS-1:CENTRE_WORDS] = '0;
  assign centre_rdata_n = ~select_word(centre_words, centre_select);

  always_comb begin
    coef_rdata = ~centre_rdata_n;
    for (int l = 0; l < LANES; l++) begin
      coef_rdata = coef_rdata | ~lane_rdata_n[l];
    end
  end

endmodule
