// Radix-4 Booth partial products of a coefficient product, reduced to a registered carry-save pair.
module cal_multiplier_tree
  import cal_pkg::*;
#(
  parameter int OPERAND_W = X_W,
  parameter int PRODUCT_W = COEF_W + CODE_W            // x stays within the code range plus the dither
) (
  input  logic clk,                                    // gated with the product's use
  input  logic [COEF_W-1:0] coef,
  input  logic [OPERAND_W-1:0] operand,
  output logic [PRODUCT_W-1:0] sum,
  output logic [PRODUCT_W-1:0] carry,
  output logic product_negative,                       // true for a negative product, either value for zero
  output logic top_digit_negative                      // its correction bit has no free place in the rows
);

  localparam int DIGITS = COEF_W / 2;
  localparam int ROW_W = OPERAND_W + 1;

  function automatic logic [PRODUCT_W-1:0] csa_sum(
    input logic [PRODUCT_W-1:0] a,
    input logic [PRODUCT_W-1:0] b,
    input logic [PRODUCT_W-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [PRODUCT_W-1:0] csa_carry(
    input logic [PRODUCT_W-1:0] a,
    input logic [PRODUCT_W-1:0] b,
    input logic [PRODUCT_W-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // BOOTH RECODING
  logic [COEF_W:0] recoded;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negative;
  logic [ROW_W:0] operand_shifted;                     // operand sign-extended, one zero below
  logic [DIGITS-1:0][ROW_W-1:0] partial;

  assign recoded = {coef, 1'b0};
  assign operand_shifted = {operand[OPERAND_W-1], operand, 1'b0};

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0] triple;

      triple = recoded[2*i +: 3];
      digit_one[i] = triple[1] ^ triple[0];
      digit_two[i] = (triple == 3'b011) | (triple == 3'b100);
      digit_negative[i] = triple[2] & ~(triple[1] & triple[0]);
      for (int j = 0; j < ROW_W; j++)
        partial[i][j] = ((digit_one[i] & operand_shifted[j+1]) | (digit_two[i] & operand_shifted[j])) ^ digit_negative[i];
    end
  end

  // PARTIAL PRODUCT ROWS
  // Each row keeps its inverted sign bit, and the constant that completes the sign extension is added in the
  // final adder. The +1 of a negated row goes into a free low column of the next row.
  logic [DIGITS-1:0][PRODUCT_W-1:0] row;

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      row[i] = '0;
      row[i][2*i +: OPERAND_W] = partial[i][OPERAND_W-1:0];
      row[i][2*i + OPERAND_W] = ~partial[i][OPERAND_W];
    end
    for (int i = 1; i < DIGITS; i++)
      row[i][2*i - 2] = digit_negative[i-1];
  end

  // CARRY-SAVE TREE
  logic [PRODUCT_W-1:0] level1_sum_low;
  logic [PRODUCT_W-1:0] level1_carry_low;
  logic [PRODUCT_W-1:0] level1_sum_high;
  logic [PRODUCT_W-1:0] level1_carry_high;
  logic [PRODUCT_W-1:0] level2_sum;
  logic [PRODUCT_W-1:0] level2_carry;
  logic [PRODUCT_W-1:0] sum_next;
  logic [PRODUCT_W-1:0] carry_next;

  assign level1_sum_low = csa_sum(row[0], row[1], row[2]);
  assign level1_carry_low = csa_carry(row[0], row[1], row[2]);
  assign level1_sum_high = csa_sum(row[3], row[4], row[5]);
  assign level1_carry_high = csa_carry(row[3], row[4], row[5]);
  assign level2_sum = csa_sum(level1_sum_low, level1_carry_low, level1_sum_high);
  assign level2_carry = csa_carry(level1_sum_low, level1_carry_low, level1_sum_high);
  assign sum_next = csa_sum(level2_sum, level2_carry, level1_carry_high);
  assign carry_next = csa_carry(level2_sum, level2_carry, level1_carry_high);

  // LIVE BITS
  // The same tree run on masks of the bits that can be one. A column with fewer than two such inputs never
  // carries, so the bits that stay zero get no flop.
  function automatic logic [2*PRODUCT_W-1:0] live_bits();
    logic [DIGITS-1:0][PRODUCT_W-1:0] live_row;
    logic [PRODUCT_W-1:0] low_sum;
    logic [PRODUCT_W-1:0] low_carry;
    logic [PRODUCT_W-1:0] high_sum;
    logic [PRODUCT_W-1:0] high_carry;
    logic [PRODUCT_W-1:0] middle_sum;
    logic [PRODUCT_W-1:0] middle_carry;

    for (int i = 0; i < DIGITS; i++) begin
      live_row[i] = '0;
      live_row[i][2*i +: ROW_W] = '1;
    end
    for (int i = 1; i < DIGITS; i++)
      live_row[i][2*i - 2] = 1'b1;
    low_sum = live_row[0] | live_row[1] | live_row[2];
    low_carry = csa_carry(live_row[0], live_row[1], live_row[2]);
    high_sum = live_row[3] | live_row[4] | live_row[5];
    high_carry = csa_carry(live_row[3], live_row[4], live_row[5]);
    middle_sum = low_sum | low_carry | high_sum;
    middle_carry = csa_carry(low_sum, low_carry, high_sum);
    return {csa_carry(middle_sum, middle_carry, high_carry), middle_sum | middle_carry | high_carry};
  endfunction

  localparam logic [2*PRODUCT_W-1:0] LIVE = live_bits();
  localparam logic [PRODUCT_W-1:0] SUM_LIVE = LIVE[PRODUCT_W-1:0];
  localparam logic [PRODUCT_W-1:0] CARRY_LIVE = LIVE[2*PRODUCT_W-1:PRODUCT_W];

  // REGISTERS
  for (genvar k = 0; k < PRODUCT_W; k++) begin : g_bit
    if (SUM_LIVE[k]) begin : g_sum
      logic value;

      always_ff @(posedge clk) begin
        value <= sum_next[k];
      end

      assign sum[k] = value;
    end else begin : g_sum_zero
      assign sum[k] = 1'b0;
    end

    if (CARRY_LIVE[k]) begin : g_carry
      logic value;

      always_ff @(posedge clk) begin
        value <= carry_next[k];
      end

      assign carry[k] = value;
    end else begin : g_carry_zero
      assign carry[k] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    product_negative <= coef[COEF_W-1] ^ operand[OPERAND_W-1];
    top_digit_negative <= digit_negative[DIGITS-1];
  end

endmodule
