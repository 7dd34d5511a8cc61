// Power-on reset from an unknown state, after which no control output of the block may be unknown.
`timescale 1ns/1fs

module reset_x_tb;

  localparam realtime RING_PERIOD_NS = 20.0;
  localparam realtime RESET_NS = 80.0;

  realtime period_ns;
  int sample_cycles;
  int ring_cycles;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // PORTS
  // Inputs are idle and defined from time zero.
  logic rst_n;
  logic ring_rst_n;
  wire [19:0] scan_out;
  wire [5:0] dither_p0a;
  wire [5:0] dither_p0b;
  wire [5:0] dither_p1a;
  wire [5:0] dither_p1b;
  wire out_valid;
  wire [15:0] out_p0;
  wire [15:0] out_p1;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  midleton_cal dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_valid      (1'b0),
    .adc_range      (2'd0),
    .adc_p0a        (14'd0),
    .adc_p0b        (14'd0),
    .adc_p1a        (14'd0),
    .adc_p1b        (14'd0),
    .dither_p0a     (dither_p0a),
    .dither_p0b     (dither_p0b),
    .dither_p1a     (dither_p1a),
    .dither_p1b     (dither_p1b),
    .out_valid      (out_valid),
    .out_p0         (out_p0),
    .out_p1         (out_p1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  wire [56:0] sample_outputs = {out_valid, out_p0, out_p1, dither_p0a, dither_p0b, dither_p1a, dither_p1b};
  wire [8:0] ring_outputs = {ring_out_valid, ring_out_data};

  // CHECKS
  // Each output group is sampled at its own clock's falling edge. During the reset the last unknown
  // sample is only recorded; after the release every sample must be known.
  bit released;
  int sample_checked;
  int ring_checked;
  int unknown_samples;
  realtime last_unknown_sample_ns = -1.0;
  realtime last_unknown_ring_ns = -1.0;

  function automatic string last_unknown(realtime time_ns);
    return time_ns < 0.0 ? "none" : $sformatf("%0.3f ns", time_ns);
  endfunction

  always @(negedge clk) begin
    if ($isunknown(sample_outputs)) begin
      if (released) begin
        unknown_samples++;
        if (unknown_samples <= 10)
          $display("UNKNOWN at %0.3f ns: out_valid %b out_p0 %h out_p1 %h dither %h %h %h %h", $realtime,
                   out_valid, out_p0, out_p1, dither_p0a, dither_p0b, dither_p1a, dither_p1b);
      end else begin
        last_unknown_sample_ns = $realtime;
      end
    end
    if (released)
      sample_checked++;
  end

  always @(negedge ring_clk) begin
    if ($isunknown(ring_outputs)) begin
      if (released) begin
        unknown_samples++;
        if (unknown_samples <= 10)
          $display("UNKNOWN at %0.3f ns: ring_out_valid %b ring_out_data %h", $realtime, ring_out_valid,
                   ring_out_data);
      end else begin
        last_unknown_ring_ns = $realtime;
      end
    end
    if (released)
      ring_checked++;
  end

  // RUN
  // Both resets fall from unknown at time zero, so that their asynchronous assertion acts at once,
  // and are held for the minimum length.
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $error("RESET X FAIL: no +period_ns given");
      $finish;
    end
    if (!$value$plusargs("sample_cycles=%d", sample_cycles))
      sample_cycles = 400;
    if (!$value$plusargs("ring_cycles=%d", ring_cycles))
      ring_cycles = 200;

    // The ring clock is offset from the sample clock so that the reset ends between edges of both,
    // after four rising edges of ring_clk.
    fork
      forever #(period_ns / 2) clk = ~clk;
      begin
        #(RING_PERIOD_NS / 4 + 0.3);
        forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
      end
    join_none

    // Before the first clock edge the output registers must still be unknown, or the run did not
    // start from an unknown state.
    #(period_ns / 4);
    if (!$isunknown(sample_outputs) || !$isunknown(ring_outputs)) begin
      $error("RESET X FAIL: outputs known before the first clock edge (%b %b), the start state is not unknown",
             sample_outputs, ring_outputs);
      $finish;
    end
    #(RESET_NS - period_ns / 4);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    wait (sample_checked >= sample_cycles && ring_checked >= ring_cycles);

    $display("last unknown output during the reset: sample domain %s, ring domain %s",
             last_unknown(last_unknown_sample_ns), last_unknown(last_unknown_ring_ns));
    if (unknown_samples == 0)
      $display("RESET X PASS: %0d clk and %0d ring_clk cycles after an %0.0f ns reset, no unknown output",
               sample_checked, ring_checked, RESET_NS);
    else
      $error("RESET X FAIL: %0d unknown output samples in %0d clk and %0d ring_clk cycles after the reset",
             unknown_samples, sample_checked, ring_checked);
    $finish;
  end

endmodule
