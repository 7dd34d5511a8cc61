// Background mismatch calibrator of a split, two-phase interleaved 14-bit ADC.
module midleton_cal
  import cal_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic adc_valid,
  input  logic [TAG_W-1:0] adc_range,
  input  logic [CODE_W-1:0] adc_p0a,
  input  logic [CODE_W-1:0] adc_p0b,
  input  logic [CODE_W-1:0] adc_p1a,
  input  logic [CODE_W-1:0] adc_p1b,
  output logic [DITHER_W-1:0] dither_p0a,
  output logic [DITHER_W-1:0] dither_p0b,
  output logic [DITHER_W-1:0] dither_p1a,
  output logic [DITHER_W-1:0] dither_p1b,
  output logic out_valid,
  output logic [OUT_W-1:0] out_p0,
  output logic [OUT_W-1:0] out_p1,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic sample_reset;
  logic ring_reset;

  cal_reset_sync u_sample_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .reset       (sample_reset)
  );

  cal_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .reset       (ring_reset)
  );

  // FRONT
  logic [1:0][1:0][DITHER_W-1:0] dither;
  logic datapath_clk;
  logic [1:0][1:0][CODE_W-1:0] align_code;
  logic [1:0][1:0][DITHER_W-1:0] align_dither;
  logic [1:0][1:0] align_valid;
  logic [1:0][1:0][TAG_W-1:0] align_tag;
  logic [1:0][1:0][X_W-1:0] align_x;
  logic [1:0][1:0][X_W-1:0] previous_x;
  logic [1:0][1:0][X_W-1:0] next_x;
  logic [1:0][1:0] next_valid;
  logic [1:0][1:0] align_rail;
  logic [1:0][1:0] previous_rail;
  logic [1:0][1:0] next_rail;
  logic [1:0] pair_valid;
  logic [1:0] pair_corr;
  logic [1:0] pair_corr_next;
  logic cfg_corr_en;
  logic cfg_learn_en;
  logic cfg_dither_en;
  logic cfg_sat_hold;
  logic [DELAY_W-1:0] cfg_delay;
  logic [DLAT_W-1:0] cfg_dlat_a;
  logic [DLAT_W-1:0] cfg_dlat_b;
  logic [MU_W-1:0] cfg_mu;

  cal_front u_front (
    .clk            (clk),
    .reset          (sample_reset),
    .scan_en        (scan_en),
    .adc_valid      (adc_valid),
    .adc_range      (adc_range),
    .adc_code       ({adc_p1b, adc_p0b, adc_p1a, adc_p0a}),
    .dither         (dither),
    .cfg_corr_en    (cfg_corr_en),
    .cfg_dither_en  (cfg_dither_en),
    .cfg_delay      (cfg_delay),
    .cfg_dlat_a     (cfg_dlat_a),
    .cfg_dlat_b     (cfg_dlat_b),
    .datapath_clk   (datapath_clk),
    .align_code     (align_code),
    .align_dither   (align_dither),
    .align_valid    (align_valid),
    .align_tag      (align_tag),
    .align_x        (align_x),
    .previous_x     (previous_x),
    .next_x         (next_x),
    .next_valid     (next_valid),
    .align_rail     (align_rail),
    .previous_rail  (previous_rail),
    .next_rail      (next_rail),
    .pair_valid     (pair_valid),
    .pair_corr      (pair_corr),
    .pair_corr_next (pair_corr_next)
  );

  assign dither_p0a = dither[0][0];
  assign dither_p1a = dither[0][1];
  assign dither_p0b = dither[1][0];
  assign dither_p1b = dither[1][1];

  // KERNELS
  logic [1:0][1:0][COEFS-1:0][COEF_W-1:0] tap;
  logic [1:0][1:0][KERNEL_W-1:0] kernel_y;
  logic [1:0][1:0] kernel_clip;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar p = 0; p < 2; p++) begin : g_phase
      cal_kernel_lane #(
        .PHASE (p)
      ) u_kernel (
        .clk            (datapath_clk),
        .reset          (sample_reset),
        .scan_en        (scan_en),
        .align_code     (align_code[h][p]),
        .align_x        (align_x[h]),
        .previous_x     (previous_x[h]),
        .next_x         (next_x[h]),
        .align_valid    (align_valid[h]),
        .next_valid     (next_valid[h]),
        .align_rail     (align_rail[h]),
        .previous_rail  (previous_rail[h]),
        .next_rail      (next_rail[h]),
        .pair_valid     (pair_valid[p]),
        .pair_corr      (pair_corr[p]),
        .pair_corr_next (pair_corr_next[p]),
        .coef           (tap[h][p]),
        .y              (kernel_y[h][p]),
        .clip           (kernel_clip[h][p])
      );
    end
  end

  // OUTPUT
  logic [1:0] sum_pair_valid;
  logic [1:0][TAG_W-1:0] sum_pair_tag;
  logic [1:0] sum_clip;
  logic [1:0][OUT_W-1:0] out_sample;

  cal_output u_output (
    .clk            (datapath_clk),
    .reset          (sample_reset),
    .scan_en        (scan_en),
    .pair_valid     (pair_valid),
    .pair_tag       (align_tag[0]),
    .kernel_y       (kernel_y),
    .kernel_clip    (kernel_clip),
    .sum_pair_valid (sum_pair_valid),
    .sum_pair_tag   (sum_pair_tag),
    .sum_clip       (sum_clip),
    .out_valid      (out_valid),
    .out_sample     (out_sample)
  );

  assign out_p0 = out_sample[0];
  assign out_p1 = out_sample[1];

  // LEARNER
  logic [TAG_W-1:0] active_set;
  logic run;
  logic sat;
  logic sat_clear;
  logic coef_request;
  logic coef_write;
  logic [TAG_W-1:0] coef_set;
  logic [ENTRY_W-1:0] coef_entry;
  logic [ACC_W-1:0] coef_wdata;
  logic coef_done;
  logic [ACC_W-1:0] coef_rdata;

  cal_learner u_learner (
    .clk             (clk),
    .sample_reset    (sample_reset),
    .scan_en         (scan_en),
    .align_code      (align_code),
    .align_dither    (align_dither),
    .align_valid     (align_valid),
    .align_tag       (align_tag),
    .sum_y           (kernel_y),
    .sum_pair_valid  (sum_pair_valid),
    .sum_pair_tag    (sum_pair_tag),
    .sum_clip        (sum_clip),
    .cfg_run_request (cfg_corr_en & cfg_learn_en & cfg_dither_en & ~(cfg_sat_hold & sat)),
    .cfg_mu          (cfg_mu),
    .tap             (tap),
    .active_set      (active_set),
    .run             (run),
    .sat             (sat),
    .sat_clear       (sat_clear),
    .coef_request    (coef_request),
    .coef_write      (coef_write),
    .coef_set        (coef_set),
    .coef_entry      (coef_entry),
    .coef_wdata      (coef_wdata),
    .coef_done       (coef_done),
    .coef_rdata      (coef_rdata)
  );

  // REGISTER RING
  logic request;
  logic [7:0] request_addr;
  logic [ACC_W-1:0] request_data;
  logic request_write;
  logic acknowledge;
  logic [ACC_W-1:0] capture;

  cal_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .sample_reset   (sample_reset),
    .request        (request),
    .request_addr   (request_addr),
    .request_data   (request_data),
    .request_write  (request_write),
    .acknowledge    (acknowledge),
    .capture        (capture)
  );

  cal_sample_regs u_sample_regs (
    .clk           (clk),
    .sample_reset  (sample_reset),
    .scan_en       (scan_en),
    .ring_reset    (ring_reset),
    .request       (request),
    .request_addr  (request_addr),
    .request_data  (request_data),
    .request_write (request_write),
    .acknowledge   (acknowledge),
    .capture       (capture),
    .cfg_corr_en   (cfg_corr_en),
    .cfg_learn_en  (cfg_learn_en),
    .cfg_dither_en (cfg_dither_en),
    .cfg_sat_hold  (cfg_sat_hold),
    .cfg_delay     (cfg_delay),
    .cfg_dlat_a    (cfg_dlat_a),
    .cfg_dlat_b    (cfg_dlat_b),
    .cfg_mu        (cfg_mu),
    .active_set    (active_set),
    .run           (run),
    .sat           (sat),
    .sat_clear     (sat_clear),
    .coef_request  (coef_request),
    .coef_write    (coef_write),
    .coef_set      (coef_set),
    .coef_entry    (coef_entry),
    .coef_wdata    (coef_wdata),
    .coef_done     (coef_done),
    .coef_rdata    (coef_rdata)
  );

  // SCAN
  // The chains are stitched after placement, so their outputs are tied low until then
  assign scan_out = '0;

endmodule
