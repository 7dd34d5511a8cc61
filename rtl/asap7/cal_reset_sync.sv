// Reset synchronizer that asserts at once and releases after two clock edges.
module cal_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic reset
);

  logic stage1;
  logic stage2;

  // Both stages clear to zero so that the kit's plain reset flops fit, and the output is inverted
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign reset = ~stage2;

endmodule
