// Scan shift through every chain of the block's netlist, checked at each scan output and at every listed flop.
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths, polarities and flop probes, written from the flow's chain list
  `include "scan_chains.svh"

  localparam int SEGMENT = LONGEST_CHAIN + 16;
  localparam int SHIFTS = 3 * SEGMENT;
  localparam int REPORTED_MISSES = 5;

  // PORTS
  logic shift_clk;
  logic scan_en;
  logic [CHAIN_COUNT-1:0] scan_in;
  wire [CHAIN_COUNT-1:0] scan_out;
  wire [5:0] dither_p0a;
  wire [5:0] dither_p0b;
  wire [5:0] dither_p1a;
  wire [5:0] dither_p1b;
  wire out_valid;
  wire [15:0] out_p0;
  wire [15:0] out_p1;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  // Both clocks run at the shift rate, and the resets and functional inputs are held inactive.
  midleton_cal dut (
    .clk            (shift_clk),
    .rst_n          (1'b1),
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
    .ring_clk       (shift_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERNS
  // Each chain gets an alternating segment, a single one walking through zeros and a pseudo-random
  // segment, each longer than the longest chain. The random segment differs per chain, so a chain
  // that delivers another chain's data or a flop that sits elsewhere in its chain fails.
  bit pattern [CHAIN_COUNT][SHIFTS];

  function automatic void build_patterns();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [15:0] lfsr = 16'hACE1 ^ 16'(chain * 16'h1F3);
      for (int t = 0; t < SEGMENT; t++) begin
        pattern[chain][t] = (t + chain) % 2;
        pattern[chain][SEGMENT + t] = (t == 0);
        pattern[chain][2 * SEGMENT + t] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  // CHECKS
  // After shift t, the scan output of the flop at position p holds the bit applied before shift
  // t - p + 1, inverted by every inverting output up to and including its own.
  int chain_misses [CHAIN_COUNT];
  int flop_misses [CHAIN_COUNT];
  int reported;

  function automatic void check_shift(int shifts);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length = chain_length[chain];
      if (shifts >= length) begin
        logic expected = pattern[chain][shifts - length] ^ chain_polarity[chain];
        if (scan_out[chain] !== expected) begin
          chain_misses[chain]++;
          if (reported++ < REPORTED_MISSES * CHAIN_COUNT && chain_misses[chain] <= REPORTED_MISSES)
            $display("MISS chain %0d: scan_out is %b after shift %0d, %b expected", chain, scan_out[chain],
                     shifts, expected);
        end
      end
    end
    for (int flop = 0; flop < FLOP_COUNT; flop++) begin
      int position = flop_position[flop];
      int chain = flop_chain[flop];
      if (shifts >= position) begin
        logic expected = pattern[chain][shifts - position] ^ flop_polarity[flop];
        if (flop_output[flop] !== expected) begin
          flop_misses[chain]++;
          if (reported++ < REPORTED_MISSES * CHAIN_COUNT && flop_misses[chain] <= REPORTED_MISSES)
            $display("MISS chain %0d position %0d (%s): %b after shift %0d, %b expected", chain, position,
                     flop_name[flop], flop_output[flop], shifts, expected);
        end
      end
    end
  endfunction

  // SHIFT
  // Scan inputs change and outputs are sampled at the falling edge, half a period from either
  // rising edge.
  realtime period_ns;
  int failed_chains;

  initial begin
    if (!$value$plusargs("shift_period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $error("SCAN SHIFT FAIL: no +shift_period_ns given");
      $finish;
    end
    build_patterns();
    shift_clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    #(period_ns);

    for (int t = 0; t < SHIFTS; t++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        scan_in[chain] = pattern[chain][t];
      #(period_ns / 2) shift_clk = 1'b1;
      #(period_ns / 2) shift_clk = 1'b0;
      check_shift(t + 1);
    end

    // REPORT
    failed_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (chain_misses[chain] == 0 && flop_misses[chain] == 0) begin
        $display("chain %0d: %0d flops, %s, delivered after %0d shifts", chain, chain_length[chain],
                 chain_polarity[chain] ? "inverting" : "non-inverting", chain_length[chain]);
      end else begin
        failed_chains++;
        $display("chain %0d: %0d flops, FAILED with %0d scan_out and %0d flop misses", chain,
                 chain_length[chain], chain_misses[chain], flop_misses[chain]);
      end
    end
    if (failed_chains == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d shifts at %0.1f ns", CHAIN_COUNT, FLOP_COUNT, SHIFTS,
               period_ns);
    else
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAIN_COUNT);
    $finish;
  end

endmodule
