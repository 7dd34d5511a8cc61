// Input capture, dither generation and alignment of the two half streams.
module cal_front
  import cal_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic adc_valid,
  input  logic [TAG_W-1:0] adc_range,
  input  logic [1:0][1:0][CODE_W-1:0] adc_code,        // [half][phase]
  output logic [1:0][1:0][DITHER_W-1:0] dither,        // [half][phase], port registers

  input  logic cfg_corr_en,
  input  logic cfg_dither_en,
  input  logic [DELAY_W-1:0] cfg_delay,
  input  logic [DLAT_W-1:0] cfg_dlat_a,
  input  logic [DLAT_W-1:0] cfg_dlat_b,

  output logic datapath_clk,                           // after the unit gate

  // ALIGNMENT STAGE, [half][lane]
  output logic [1:0][1:0][CODE_W-1:0] align_code,
  output logic [1:0][1:0][DITHER_W-1:0] align_dither,
  output logic [1:0][1:0] align_valid,
  output logic [1:0][1:0][TAG_W-1:0] align_tag,
  output logic [1:0][1:0][X_W-1:0] align_x,
  output logic [1:0][1:0][X_W-1:0] previous_x,         // aligned cycle before
  output logic [1:0][1:0][X_W-1:0] next_x,             // aligned cycle after, ahead of its register
  output logic [1:0][1:0] next_valid,
  output logic [1:0][1:0] align_rail,                  // valid code at -8192 or 8191
  output logic [1:0][1:0] previous_rail,
  output logic [1:0][1:0] next_rail,
  output logic [1:0] pair_valid,                       // [lane]
  output logic [1:0] pair_corr,
  output logic [1:0] pair_corr_next
);

  localparam int LFSR_STEPS = 6;
  localparam int LFSR_TAP = 17;
  localparam int STORE_DEPTH = 2 ** DLAT_W;
  localparam int DRAIN_CYCLES = 8;                     // edges after the stage-0 valid that still hold its sample
  localparam logic [DITHER_W-1:0] DITHER_MOST_NEGATIVE = {1'b1, {(DITHER_W - 1){1'b0}}};
  localparam logic [CODE_W-1:0] CODE_MIN = {1'b1, {(CODE_W - 1){1'b0}}};
  localparam logic [CODE_W-1:0] CODE_MAX = {1'b0, {(CODE_W - 1){1'b1}}};

  // INPUT REGISTERS
  logic input_valid;                                   // stage-0 valid, wakes the unit gate
  logic [TAG_W-1:0] input_tag;
  logic [1:0][1:0][CODE_W-1:0] input_code;

  always_ff @(posedge clk) begin
    input_code <= adc_code;
    input_tag <= adc_range;
  end

  always_ff @(posedge clk) begin
    if (reset)
      input_valid <= 1'b0;
    else
      input_valid <= adc_valid;
  end

  // DITHER GENERATOR
  logic [1:0][LFSR_W-1:0] lfsr;
  logic [1:0][LFSR_W-1:0] lfsr_next;
  logic [1:0][DITHER_W-1:0] dither_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      lfsr_next[p] = lfsr[p];
      for (int step = 0; step < LFSR_STEPS; step++)
        lfsr_next[p] = {lfsr_next[p][LFSR_W-2:0], lfsr_next[p][LFSR_W-1] ^ lfsr_next[p][LFSR_TAP]};
      dither_next[p] = lfsr_next[p][DITHER_W-1:0];
      if (!cfg_dither_en || dither_next[p] == DITHER_MOST_NEGATIVE)
        dither_next[p] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lfsr[0] <= LFSR_SEED_P0;
      lfsr[1] <= LFSR_SEED_P1;
      dither <= '0;
    end else begin
      lfsr <= lfsr_next;
      for (int p = 0; p < 2; p++) begin
        dither[0][p] <= dither_next[p];
        dither[1][p] <= -dither_next[p];
      end
    end
  end

  // DITHER STORE
  logic [1:0][STORE_DEPTH-1:0][DITHER_W-1:0] dither_store;   // [phase][latency - 1], half a's code

  always_ff @(posedge clk) begin
    if (reset)
      dither_store <= '0;
    else
      for (int p = 0; p < 2; p++)
        dither_store[p] <= {dither_store[p][STORE_DEPTH-2:0], dither[0][p]};
  end

  // Half b's sign is applied after alignment, so the store and the previous-cycle registers hold half a's code
  logic [1:0][1:0][DITHER_W-1:0] input_dither;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      input_dither[0][p] = dither_store[p][cfg_dlat_a];
      input_dither[1][p] = dither_store[p][cfg_dlat_b];
    end
  end

  // UNIT GATE
  logic [3:0] drain_count;
  logic busy;

  cal_clock_gate u_gate_datapath (
    .clk         (clk),
    .enable      (input_valid | busy | reset),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    if (reset) begin
      drain_count <= '0;
      busy <= 1'b0;
    end else begin
      busy <= input_valid | (drain_count > 4'd1);
      if (input_valid)
        drain_count <= 4'(DRAIN_CYCLES);
      else if (drain_count != '0)
        drain_count <= drain_count - 4'd1;
    end
  end

  // PREVIOUS-CYCLE REGISTERS
  logic previous_valid;
  logic [TAG_W-1:0] previous_tag;
  logic [1:0][1:0][CODE_W-1:0] previous_code;
  logic [1:0][1:0][DITHER_W-1:0] previous_dither;
  logic capture_clk;

  cal_clock_gate u_gate_capture (
    .clk         (datapath_clk),
    .enable      (input_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    previous_tag <= input_tag;
    previous_code <= input_code;
    previous_dither <= input_dither;
  end

  always_ff @(posedge datapath_clk) begin
    if (reset)
      previous_valid <= 1'b0;
    else
      previous_valid <= input_valid;
  end

  // ALIGNMENT
  // A half delayed by s samples takes lane l from stream position l - s, which lies in the previous cycle when negative
  logic signed [DELAY_W-1:0] delay;
  logic [1:0][1:0] shift;                              // [half], samples of delay, 0 to 2
  logic [1:0][1:0][CODE_W-1:0] next_code;
  logic [1:0][1:0][DITHER_W-1:0] next_unsigned_dither;
  logic [1:0][1:0][DITHER_W-1:0] next_dither;
  logic [1:0][1:0][TAG_W-1:0] next_tag;
  logic [1:0] pair_valid_next;

  assign delay = cfg_delay;

  always_comb begin
    if (delay <= -2)
      shift = {2'd0, 2'd2};
    else if (delay == -1)
      shift = {2'd0, 2'd1};
    else if (delay == 0)
      shift = {2'd0, 2'd0};
    else if (delay == 1)
      shift = {2'd1, 2'd0};
    else
      shift = {2'd2, 2'd0};
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int l = 0; l < 2; l++) begin
        logic from_previous;
        logic source_phase;

        from_previous = int'(shift[h]) > l;
        source_phase = shift[h][0] ? !l[0] : l[0];
        if (from_previous) begin
          next_code[h][l] = previous_code[h][source_phase];
          next_unsigned_dither[h][l] = previous_dither[h][source_phase];
          next_valid[h][l] = previous_valid;
          next_tag[h][l] = previous_tag;
        end else begin
          next_code[h][l] = input_code[h][source_phase];
          next_unsigned_dither[h][l] = input_dither[h][source_phase];
          next_valid[h][l] = input_valid;
          next_tag[h][l] = input_tag;
        end
      end
    end
  end

  // Half b removes its negated dither by an add, which keeps the negation off the look-ahead path
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      next_dither[0][l] = next_unsigned_dither[0][l];
      next_dither[1][l] = -next_unsigned_dither[1][l];
      next_x[0][l] = X_W'(signed'(next_code[0][l])) - X_W'(signed'(next_unsigned_dither[0][l]));
      next_x[1][l] = X_W'(signed'(next_code[1][l])) + X_W'(signed'(next_unsigned_dither[1][l]));
      pair_valid_next[l] = next_valid[0][l] & next_valid[1][l] & (next_tag[0][l] == next_tag[1][l]);
      pair_corr_next[l] = pair_valid_next[l] & cfg_corr_en;
    end
  end

  // RAIL FLAGS
  // The flag carries its code's valid bit, so a neighbour's flag is read without one
  always_comb begin
    for (int h = 0; h < 2; h++)
      for (int l = 0; l < 2; l++)
        next_rail[h][l] = next_valid[h][l] & (next_code[h][l] == CODE_MIN || next_code[h][l] == CODE_MAX);
  end

  // ALIGNMENT REGISTERS
  logic align_loaded;                                  // some code of the aligned cycle was valid
  logic align_clk;
  logic previous_x_clk;

  cal_clock_gate u_gate_align (
    .clk         (datapath_clk),
    .enable      (input_valid | previous_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_code <= next_code;
    align_dither <= next_dither;
    align_tag <= next_tag;
    align_x <= next_x;
  end

  always_ff @(posedge datapath_clk) begin
    if (reset) begin
      align_valid <= '0;
      align_rail <= '0;
      previous_rail <= '0;
      align_loaded <= 1'b0;
      pair_valid <= '0;
      pair_corr <= '0;
    end else begin
      align_valid <= next_valid;
      align_rail <= next_rail;
      previous_rail <= align_rail;
      align_loaded <= input_valid | previous_valid;
      pair_valid <= pair_valid_next;
      pair_corr <= pair_corr_next;
    end
  end

  cal_clock_gate u_gate_previous_x (
    .clk         (datapath_clk),
    .enable      (align_loaded | reset),
    .test_enable (scan_en),
    .gated_clk   (previous_x_clk)
  );

  always_ff @(posedge previous_x_clk) begin
    previous_x <= align_x;
  end

endmodule
