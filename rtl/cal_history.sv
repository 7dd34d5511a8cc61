// Aligned sample history of one half, read by the learner for its regressors.
module cal_history
  import cal_pkg::*;
(
  input  logic clk,
  input  logic sample_reset,
  input  logic scan_en,
  input  logic run,                                          // RUN register
  input  logic [1:0][CODE_W-1:0] align_code,                // aligned cycle u at u + 1, [phase]
  input  logic [1:0][DITHER_W-1:0] align_dither,
  input  logic [1:0] align_valid,
  input  logic [1:0][TAG_W-1:0] align_tag,
  output logic [2:0][1:0][CODE_W-1:0] window_code,          // cycles u - 1, u and u + 1 at u + 8, [cycle][phase]
  output logic [2:0][1:0][DITHER_W-1:0] window_dither,
  output logic [2:0][1:0] window_valid,
  output logic [2:0][1:0][TAG_W-1:0] window_tag
);

  localparam int STAGES = HISTORY / 2;

  logic [STAGES-1:0][1:0][CODE_W-1:0] code;
  logic [STAGES-1:0][1:0][DITHER_W-1:0] dither;
  logic [STAGES-1:0][1:0] valid;
  logic [STAGES-1:0][1:0][TAG_W-1:0] tag;
  logic live;                                                // a valid sample sits in stages 0 to STAGES - 3
  logic shift;
  logic history_clk;

  // SHIFT ENABLE
  // The history stands still while it and its input hold no valid sample. A valid pair keeps
  // its own samples in the lower stages from entry to read, so every read that can update
  // sees the same words as a history that shifts at every RUN edge.
  assign shift = run & (|align_valid | live);

  cal_clock_gate u_gate_history (
    .clk(clk),
    .enable(shift | sample_reset),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  // SAMPLES
  always_ff @(posedge history_clk) begin
    code[0] <= align_code;
    dither[0] <= align_dither;
    tag[0] <= align_tag;
    for (int s = 1; s < STAGES; s++) begin
      code[s] <= code[s-1];
      dither[s] <= dither[s-1];
      tag[s] <= tag[s-1];
    end
  end

  // VALID BITS
  always_ff @(posedge history_clk) begin
    if (sample_reset) begin
      valid <= '0;
      live <= 1'b0;
    end else begin
      valid[0] <= align_valid;
      for (int s = 1; s < STAGES; s++) begin
        valid[s] <= valid[s-1];
      end
      live <= |align_valid | |valid[STAGES-4:0];
    end
  end

  // REGRESSOR WINDOW
  for (genvar w = 0; w < 3; w++) begin : g_window
    assign window_code[w] = code[STAGES-1-w];
    assign window_dither[w] = dither[STAGES-1-w];
    assign window_valid[w] = valid[STAGES-1-w];
    assign window_tag[w] = tag[STAGES-1-w];
  end

endmodule
