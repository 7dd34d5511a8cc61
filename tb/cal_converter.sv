module cal_converter;
  timeunit 1ns;
  timeprecision 1fs;

  localparam int DEPTH = 64;

  // settings per half, written by the bench
  real   gain      [2];
  real   offset    [2];
  real   bandwidth [2];                              // weight of the previous input sample
  real   noise     [2];                              // peak of the uniform noise, codes
  int    latency   [2];                              // dither latency in cycles, 1 to 8
  int    skew;                                       // half b leads half a by this many stream samples
  real   amplitude;
  real   tone_amplitude;
  real   tone_step;                                  // radians per sample
  real   level;                                      // constant added to the input

  int          dither_history [2][2][DEPTH];         // [half][phase], port values after each edge
  logic [31:0] state;
  real         input_buf [DEPTH];
  int          input_next;
  real         tone_phase;

  initial begin
    for (int h = 0; h < 2; h++) begin
      gain[h] = 1.0;
      offset[h] = 0.0;
      bandwidth[h] = 0.0;
      noise[h] = 0.5;
      latency[h] = 1;
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < DEPTH; i++) dither_history[h][p][i] = 0;
    end
    skew = 0;
    amplitude = 1500.0;
    tone_amplitude = 2500.0;
    tone_step = 0.0731;
    level = 0.0;
    state = 32'h1234_5678;
    input_next = 0;
    tone_phase = 0.0;
    for (int i = 0; i < DEPTH; i++) input_buf[i] = 0.0;
  end

  function automatic void seed(input int value);
    state = 32'h9E37_79B9 ^ value;
    if (state == 0) state = 32'h1;
  endfunction

  function automatic int unsigned draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // uniform in -1 to 1
  function automatic real uniform();
    return (real'(draw() >> 8) / 8388608.0) - 1.0;
  endfunction

  // input samples are produced in order and kept for a few cycles
  function automatic real input_sample(input int i);
    while (input_next <= i) begin
      tone_phase += tone_step;
      if (tone_phase > 6.283185307179586) tone_phase -= 6.283185307179586;
      input_buf[input_next % DEPTH] = level + tone_amplitude * $sin(tone_phase) + amplitude * uniform();
      input_next++;
    end
    return input_buf[i % DEPTH];
  endfunction

  function automatic void record_dither(input int edge_index, input logic [5:0] d0a, input logic [5:0] d0b,
                                        input logic [5:0] d1a, input logic [5:0] d1b);
    dither_history[0][0][edge_index % DEPTH] = int'($signed(d0a));
    dither_history[1][0][edge_index % DEPTH] = int'($signed(d0b));
    dither_history[0][1][edge_index % DEPTH] = int'($signed(d1a));
    dither_history[1][1][edge_index % DEPTH] = int'($signed(d1b));
  endfunction

  // code of half h and phase p captured at edge t, stream sample 2t + p of that half
  function automatic logic [13:0] code(input int h, input int p, input int t);
    int  i;
    real x;
    real v;
    int  q;
    i = 2 * t + p + ((h == 1) ? skew : 0) + 8;
    x = input_sample(i) + bandwidth[h] * (input_sample(i - 1) - input_sample(i));
    v = gain[h] * (x + real'(dither_history[h][p][(t - latency[h]) % DEPTH])) + offset[h] + noise[h] * uniform();
    q = $rtoi(v >= 0.0 ? v + 0.5 : v - 0.5);
    if (q > 8191) q = 8191;
    if (q < -8192) q = -8192;
    return 14'(q);
  endfunction
endmodule
