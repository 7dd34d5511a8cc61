// Correction kernel of one phase of one half, from the operand registers to the saturated kernel sum.
module cal_kernel_lane
  import cal_pkg::*;
#(
  parameter int PHASE = 0
) (
  input  logic clk,                                    // data path clock after the unit gate
  input  logic reset,
  input  logic scan_en,

  // ALIGNMENT STAGE OF THE HALF, [lane]
  input  logic [CODE_W-1:0] align_code,                // this lane's code
  input  logic [1:0][X_W-1:0] align_x,
  input  logic [1:0][X_W-1:0] previous_x,
  input  logic [1:0][X_W-1:0] next_x,
  input  logic [1:0] align_valid,
  input  logic [1:0] next_valid,
  input  logic [1:0] align_rail,                       // valid code at -8192 or 8191
  input  logic [1:0] previous_rail,
  input  logic [1:0] next_rail,
  input  logic pair_valid,                             // this lane's pair
  input  logic pair_corr,
  input  logic pair_corr_next,

  input  logic [COEFS-1:0][COEF_W-1:0] coef,           // gain, then the taps
  output logic [KERNEL_W-1:0] y,
  output logic clip
);

  localparam int PRODUCT_W = COEF_W + CODE_W;
  localparam int ROUND_SHIFT = 12;
  localparam int ROUNDED_W = PRODUCT_W - ROUND_SHIFT;
  localparam int SUM_W = KERNEL_W + 1;
  localparam int TERMS = COEFS + 1;                    // 8x and the products
  localparam logic [KERNEL_W-1:0] KERNEL_MIN = {1'b1, {(KERNEL_W - 1){1'b0}}};
  localparam logic [KERNEL_W-1:0] KERNEL_MAX = {1'b0, {(KERNEL_W - 1){1'b1}}};

  function automatic int tap_offset(input int i);
    case (i)
      0: return -1;
      1: return 1;
      2: return -2;
      default: return 2;
    endcase
  endfunction

  // NEIGHBOUR SELECTION
  // Product 0 is the gain term and product i + 1 is tap i
  logic [COEFS-1:0] operand_enable;
  logic [COEFS-1:0] lookahead_valid;
  logic [TAPS-1:0][X_W-1:0] neighbour;
  logic [TAPS-1:0] neighbour_rail;

  assign operand_enable[0] = pair_corr;
  assign lookahead_valid[0] = 1'b1;

  for (genvar i = 0; i < TAPS; i++) begin : g_neighbour
    localparam int POSITION = PHASE + tap_offset(i) + 2;   // stream position from the start of the cycle before
    localparam int CYCLE = POSITION / 2;                     // 0 before, 1 this, 2 after the sample's cycle
    localparam int LANE = POSITION % 2;

    if (CYCLE == 2) begin : g_lookahead
      // The valid bit of a look-ahead neighbour is at the ports when its gate enable would be registered, so the
      // operand loads with every corrected sample and the product is masked in the kernel sum
      assign operand_enable[i+1] = pair_corr;
      assign lookahead_valid[i+1] = next_valid[LANE];
      assign neighbour[i] = next_x[LANE];
      assign neighbour_rail[i] = next_rail[LANE];
    end else begin : g_registered
      logic enable;

      always_ff @(posedge clk) begin
        if (reset)
          enable <= 1'b0;
        else if (CYCLE == 0)
          enable <= pair_corr_next & align_valid[LANE];
        else
          enable <= pair_corr_next & next_valid[LANE];
      end

      assign operand_enable[i+1] = enable;
      assign lookahead_valid[i+1] = 1'b1;
      if (CYCLE == 0) begin : g_before
        assign neighbour[i] = previous_x[LANE];
        assign neighbour_rail[i] = previous_rail[LANE];
      end else begin : g_this
        assign neighbour[i] = align_x[LANE];
        assign neighbour_rail[i] = align_rail[LANE];
      end
    end
  end

  // CONTROL PIPELINE
  logic operand_valid;
  logic tree_valid;
  logic product_valid;
  logic partial_valid;
  logic [COEFS-1:0] operand_on;                        // the product is used
  logic [COEFS-1:0] tree_on;
  logic [COEFS-1:0] product_on;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      tree_valid <= 1'b0;
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      operand_on <= '0;
      tree_on <= '0;
      product_on <= '0;
    end else begin
      operand_valid <= pair_valid;
      tree_valid <= operand_valid;
      product_valid <= tree_valid;
      partial_valid <= product_valid;
      operand_on <= operand_enable & lookahead_valid;
      tree_on <= operand_on;
      product_on <= tree_on;
    end
  end

  // SAMPLE PIPELINE
  logic [X_W-1:0] operand_x;
  logic [X_W-1:0] tree_x;
  logic [X_W-1:0] product_x;
  logic operand_clip;
  logic tree_clip;
  logic product_clip;
  logic operand_sample_clk;
  logic tree_sample_clk;
  logic product_sample_clk;

  cal_clock_gate u_gate_operand_sample (
    .clk         (clk),
    .enable      (pair_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (operand_sample_clk)
  );

  always_ff @(posedge operand_sample_clk) begin
    operand_x <= align_x[PHASE];
    operand_clip <= align_rail[PHASE] | (|neighbour_rail);
  end

  cal_clock_gate u_gate_tree_sample (
    .clk         (clk),
    .enable      (operand_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (tree_sample_clk)
  );

  always_ff @(posedge tree_sample_clk) begin
    tree_x <= operand_x;
    tree_clip <= operand_clip;
  end

  cal_clock_gate u_gate_product_sample (
    .clk         (clk),
    .enable      (tree_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (product_sample_clk)
  );

  always_ff @(posedge product_sample_clk) begin
    product_x <= tree_x;
    product_clip <= tree_clip;
  end

  // COEFFICIENT PRODUCTS
  // Operands are held by their gates while a product is unused, so its multiplier does not switch
  logic [COEFS-1:0][ROUNDED_W-1:0] product;

  for (genvar j = 0; j < COEFS; j++) begin : g_product
    localparam int OPERAND_W = j == 0 ? CODE_W : X_W;

    logic operand_clk;
    logic tree_clk;
    logic product_clk;
    logic [OPERAND_W-1:0] operand;
    logic [PRODUCT_W-1:0] tree_sum;
    logic [PRODUCT_W-1:0] tree_carry;
    logic tree_negative;
    logic tree_top_negative;
    logic [ROUNDED_W-1:0] rounded;
    logic [ROUNDED_W-1:0] product_value;

    cal_clock_gate u_gate_operand (
      .clk         (clk),
      .enable      (operand_enable[j] | reset),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    if (j == 0) begin : g_gain
      always_ff @(posedge operand_clk) begin
        operand <= align_code;
      end
    end else begin : g_tap
      always_ff @(posedge operand_clk) begin
        operand <= neighbour[j-1];
      end
    end

    cal_clock_gate u_gate_tree (
      .clk         (clk),
      .enable      (operand_on[j] | reset),
      .test_enable (scan_en),
      .gated_clk   (tree_clk)
    );

    cal_multiplier_tree #(
      .OPERAND_W (OPERAND_W),
      .PRODUCT_W (PRODUCT_W)
    ) u_tree (
      .clk                (tree_clk),
      .coef               (coef[j]),
      .operand            (operand),
      .sum                (tree_sum),
      .carry              (tree_carry),
      .product_negative   (tree_negative),
      .top_digit_negative (tree_top_negative)
    );

    cal_multiplier_round #(
      .OPERAND_W   (OPERAND_W),
      .PRODUCT_W   (PRODUCT_W),
      .ROUND_SHIFT (ROUND_SHIFT)
    ) u_round (
      .sum                (tree_sum),
      .carry              (tree_carry),
      .product_negative   (tree_negative),
      .top_digit_negative (tree_top_negative),
      .rounded            (rounded)
    );

    cal_clock_gate u_gate_product (
      .clk         (clk),
      .enable      (tree_on[j] | reset),
      .test_enable (scan_en),
      .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
      product_value <= rounded;
    end

    assign product[j] = product_value;
  end

  // PARTIAL SUM
  // 8c - 8d is 8x, and unused products are masked to zero here
  logic [TERMS-1:0][SUM_W-1:0] term;
  logic [SUM_W-1:0] partial_sum_next;
  logic [SUM_W-1:0] partial_carry_next;
  logic [SUM_W-1:0] partial_sum;
  logic [SUM_W-1:1] partial_carry;
  logic partial_clip;
  logic partial_clk;

  always_comb begin
    term[0] = SUM_W'(signed'({product_x, 3'b000}));
    for (int j = 0; j < COEFS; j++)
      term[j+1] = product_on[j] ? SUM_W'(signed'(product[j])) : '0;

    partial_sum_next = term[0];
    partial_carry_next = term[1];
    for (int k = 2; k < TERMS; k++) begin
      logic [SUM_W-1:0] row_sum;
      logic [SUM_W-1:0] row_carry;

      row_sum = partial_sum_next ^ partial_carry_next ^ term[k];
      row_carry = (partial_sum_next & partial_carry_next) | (partial_sum_next & term[k]) | (partial_carry_next & term[k]);
      partial_sum_next = row_sum;
      partial_carry_next = row_carry << 1;
    end
  end

  cal_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (product_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_sum <= partial_sum_next;
    partial_carry <= partial_carry_next[SUM_W-1:1];
    partial_clip <= product_clip;
  end

  // KERNEL SUM
  logic [SUM_W-1:0] kernel_total;
  logic saturated;
  logic kernel_clk;

  assign kernel_total = partial_sum + {partial_carry, 1'b0};
  assign saturated = kernel_total[SUM_W-1] != kernel_total[SUM_W-2];

  cal_clock_gate u_gate_kernel (
    .clk         (clk),
    .enable      (partial_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (kernel_clk)
  );

  always_ff @(posedge kernel_clk) begin
    if (!saturated)
      y <= kernel_total[KERNEL_W-1:0];
    else if (kernel_total[SUM_W-1])
      y <= KERNEL_MIN;
    else
      y <= KERNEL_MAX;
    clip <= partial_clip | saturated;
  end

endmodule
