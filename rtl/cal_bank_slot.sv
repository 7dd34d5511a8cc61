// One bank slot, holding a stored coefficient set in flops.
module cal_bank_slot
  import cal_pkg::*;
(
  input  logic clk,
  input  logic sample_reset,
  input  logic scan_en,
  input  logic load,                                         // range switch into this slot
  input  logic [LANES-1:0][COEFS-1:0][ACC_W-1:0] load_coef,  // working set
  input  logic [1:0][ACC_W-1:0] load_centre,
  input  logic write,                                        // ring write landing in this slot
  input  logic [LANES-1:0][COEFS-1:0] write_coef_hit,
  input  logic [1:0] write_centre_hit,
  input  logic [ACC_W-1:0] write_data,
  output logic [LANES-1:0][COEFS-1:0][ACC_W-1:0] coef,
  output logic [1:0][ACC_W-1:0] centre
);

  logic slot_clk;

  cal_clock_gate u_gate_slot (
    .clk(clk),
    .enable(load | write | sample_reset),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (sample_reset) begin
      coef <= '0;
      centre <= '0;
    end else if (load) begin
      coef <= load_coef;
      centre <= load_centre;
    end else if (write) begin
      for (int l = 0; l < LANES; l++) begin
        for (int j = 0; j < COEFS; j++) begin
          if (write_coef_hit[l][j]) begin
            coef[l][j] <= write_data;
          end
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (write_centre_hit[p]) begin
          centre[p] <= write_data;
        end
      end
    end
  end

endmodule
