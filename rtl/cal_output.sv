// Pair averages, output registers and the pair flags handed to the learner.
module cal_output
  import cal_pkg::*;
(
  input  logic clk,                                    // data path clock after the unit gate
  input  logic reset,
  input  logic scan_en,

  input  logic [1:0] pair_valid,                       // alignment stage, [phase]
  input  logic [1:0][TAG_W-1:0] pair_tag,
  input  logic [1:0][1:0][KERNEL_W-1:0] kernel_y,      // kernel sum stage, [half][phase]
  input  logic [1:0][1:0] kernel_clip,

  output logic [1:0] sum_pair_valid,                   // kernel sum stage, [phase]
  output logic [1:0][TAG_W-1:0] sum_pair_tag,
  output logic [1:0] sum_clip,

  output logic out_valid,
  output logic [1:0][OUT_W-1:0] out_sample             // [phase]
);

  localparam int KERNEL_STAGES = 5;                    // alignment to kernel sum
  localparam int PAIR_W = KERNEL_W + 1;
  localparam logic [OUT_W-1:0] OUT_MIN = {1'b1, {(OUT_W - 1){1'b0}}};
  localparam logic [OUT_W-1:0] OUT_MAX = {1'b0, {(OUT_W - 1){1'b1}}};

  // PAIR FLAGS
  logic [KERNEL_STAGES-1:0][1:0] valid_delay;
  logic [KERNEL_STAGES-1:0][1:0][TAG_W-1:0] tag_delay;
  logic both_kernel;                                   // both pairs valid at the kernel sum stage
  logic both_pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= '0;
      both_kernel <= 1'b0;
      both_pair <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[KERNEL_STAGES-2:0], pair_valid};
      both_kernel <= &valid_delay[KERNEL_STAGES-2];
      both_pair <= both_kernel;
      out_valid <= both_pair;
    end
  end

  // The tags need no gate of their own, because they are read only with their valid bit
  always_ff @(posedge clk) begin
    tag_delay <= {tag_delay[KERNEL_STAGES-2:0], pair_tag};
  end

  assign sum_pair_valid = valid_delay[KERNEL_STAGES-1];
  assign sum_pair_tag = tag_delay[KERNEL_STAGES-1];

  always_comb begin
    for (int p = 0; p < 2; p++)
      sum_clip[p] = kernel_clip[0][p] | kernel_clip[1][p];
  end

  // PAIR SUMS
  logic [1:0][PAIR_W-1:0] pair_sum;
  logic pair_clk;

  cal_clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (both_kernel | reset),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int p = 0; p < 2; p++)
      pair_sum[p] <= PAIR_W'(signed'(kernel_y[0][p])) + PAIR_W'(signed'(kernel_y[1][p]));
  end

  // OUTPUT REGISTERS
  // Round the quarter-LSB average ties away from zero, then saturate
  logic [1:0][OUT_W:0] rounded;
  logic [1:0][OUT_W-1:0] out_next;
  logic output_clk;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic round_up;

      round_up = pair_sum[p][1] & (pair_sum[p][0] | ~pair_sum[p][PAIR_W-1]);
      rounded[p] = (OUT_W + 1)'(signed'(pair_sum[p][PAIR_W-1:2])) + (OUT_W + 1)'(round_up);
      if (rounded[p][OUT_W] == rounded[p][OUT_W-1])
        out_next[p] = rounded[p][OUT_W-1:0];
      else if (rounded[p][OUT_W])
        out_next[p] = OUT_MIN;
      else
        out_next[p] = OUT_MAX;
    end
  end

  cal_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (both_pair | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset)
      out_sample <= '0;
    else
      out_sample <= out_next;
  end

endmodule
