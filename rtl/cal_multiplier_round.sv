// Final add of a carry-save coefficient product with its rounding constant.
module cal_multiplier_round
  import cal_pkg::*;
#(
  parameter int OPERAND_W = X_W,
  parameter int PRODUCT_W = COEF_W + CODE_W,
  parameter int ROUND_SHIFT = 12                       // product LSB 2^-15 to kernel LSB 1/8
) (
  input  logic [PRODUCT_W-1:0] sum,
  input  logic [PRODUCT_W-1:0] carry,
  input  logic product_negative,
  input  logic top_digit_negative,
  output logic [PRODUCT_W-ROUND_SHIFT-1:0] rounded
);

  localparam int DIGITS = COEF_W / 2;
  localparam logic [PRODUCT_W-1:0] HALF = PRODUCT_W'(1) << (ROUND_SHIFT - 1);

  // Completes the sign extension of every Booth row
  function automatic logic [PRODUCT_W-1:0] sign_constant();
    logic [PRODUCT_W-1:0] total;

    total = '0;
    for (int i = 0; i < DIGITS; i++)
      total = total - (PRODUCT_W'(1) << (2 * i + OPERAND_W));
    return total;
  endfunction

  localparam logic [PRODUCT_W-1:0] SIGN_CONSTANT = sign_constant();

  // CORRECTION ROW
  // Half an LSB, less one for a negative product, then truncation rounds ties away from zero. The sign
  // enters as the carry-in, in the free low bit of the merged carry row, to keep it off the correction row.
  logic [PRODUCT_W-1:0] correction;

  assign correction = SIGN_CONSTANT + HALF - PRODUCT_W'(1) + (PRODUCT_W'(top_digit_negative) << (2 * (DIGITS - 1)));

  // FINAL ADD
  logic [PRODUCT_W-1:0] merged_sum;
  logic [PRODUCT_W-1:0] merged_majority;
  logic [PRODUCT_W-1:0] total;

  assign merged_sum = sum ^ carry ^ correction;
  assign merged_majority = (sum & carry) | (sum & correction) | (carry & correction);
  assign total = merged_sum + {merged_majority[PRODUCT_W-2:0], ~product_negative};
  assign rounded = total[PRODUCT_W-1:ROUND_SHIFT];

endmodule
