// Sample-domain configuration registers and the sample side of the ring handshake.
module cal_sample_regs
  import cal_pkg::*;
(
  input  logic                clk,
  input  logic                sample_reset,
  input  logic                scan_en,
  input  logic                ring_reset,
  input  logic                request,
  input  logic [7:0]          request_addr,
  input  logic [ACC_W-1:0]    request_data,
  input  logic                request_write,
  output logic                acknowledge,
  output logic [ACC_W-1:0]    capture,
  output logic                cfg_corr_en,
  output logic                cfg_learn_en,
  output logic                cfg_dither_en,
  output logic                cfg_sat_hold,
  output logic [DELAY_W-1:0]  cfg_delay,
  output logic [DLAT_W-1:0]   cfg_dlat_a,
  output logic [DLAT_W-1:0]   cfg_dlat_b,
  output logic [MU_W-1:0]     cfg_mu,
  input  logic [TAG_W-1:0]    active_set,
  input  logic                run,
  input  logic                sat,
  output logic                sat_clear,
  output logic                coef_request,
  output logic                coef_write,
  output logic [TAG_W-1:0]    coef_set,
  output logic [ENTRY_W-1:0]  coef_entry,
  output logic [ACC_W-1:0]    coef_wdata,
  input  logic                coef_done,
  input  logic [ACC_W-1:0]    coef_rdata
);

  // SYNCHRONIZERS
  logic request_seen;
  logic ring_reset_seen;

  cal_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  cal_sync u_ring_in_reset_sync (
    .clk (clk),
    .d   (ring_reset),
    .q   (ring_reset_seen)
  );

  // HANDSHAKE
  // A request taken before the ring reset is seen is kept in held until it acts, also while range switches hold
  // it past the ring reset. The acknowledge is raised for it during the ring reset, so the ring side leaves its
  // reset busy and keeps the request registers until the held request has acted and the acknowledge falls.
  logic pending;
  logic held;
  logic coefficient_access;
  logic act;

  assign pending = (held | request_seen & !acknowledge & !ring_reset_seen) & !sample_reset;
  assign coefficient_access = request_addr[7];
  assign act = pending & (!coefficient_access | coef_done);

  always_ff @(posedge clk) begin
    if (sample_reset) begin
      held <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      held <= pending & !act;
      if (act | held & ring_reset_seen) begin
        acknowledge <= 1'b1;
      end else if (ring_reset_seen | !request_seen & !held) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // COEFFICIENT ACCESS
  assign coef_request = pending & coefficient_access;
  assign coef_write = request_write;
  assign coef_set = request_addr[6:5];
  assign coef_entry = request_addr[4:0];
  assign coef_wdata = request_data;

  // CONFIGURATION
  logic                config_write;
  logic                ctrl_clk;
  logic                delay_clk;
  logic                dlat_clk;
  logic                mu_clk;
  logic [3:0]          ctrl;

  assign config_write = act & request_write;

  cal_clock_gate u_gate_ctrl (
    .clk         (clk),
    .enable      (config_write & request_addr == ADDR_CTRL | sample_reset),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  cal_clock_gate u_gate_delay (
    .clk         (clk),
    .enable      (config_write & request_addr == ADDR_DELAY | sample_reset),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  cal_clock_gate u_gate_dlat (
    .clk         (clk),
    .enable      (config_write & request_addr == ADDR_DLAT | sample_reset),
    .test_enable (scan_en),
    .gated_clk   (dlat_clk)
  );

  cal_clock_gate u_gate_mu (
    .clk         (clk),
    .enable      (config_write & request_addr == ADDR_MU | sample_reset),
    .test_enable (scan_en),
    .gated_clk   (mu_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (sample_reset) begin
      ctrl <= '0;
    end else begin
      ctrl <= request_data[3:0];
    end
  end

  always_ff @(posedge delay_clk) begin
    if (sample_reset) begin
      cfg_delay <= '0;
    end else begin
      cfg_delay <= request_data[DELAY_W-1:0];
    end
  end

  always_ff @(posedge dlat_clk) begin
    if (sample_reset) begin
      cfg_dlat_a <= '0;
      cfg_dlat_b <= '0;
    end else begin
      cfg_dlat_a <= request_data[DLAT_W-1:0];
      cfg_dlat_b <= request_data[DLAT_W+3:4];
    end
  end

  always_ff @(posedge mu_clk) begin
    if (sample_reset) begin
      cfg_mu <= MU_RESET[MU_W-1:0];
    end else begin
      cfg_mu <= request_data[MU_W-1:0];
    end
  end

  // SATURATION FLAG CLEAR
  assign sat_clear = config_write & (request_addr == ADDR_STATE) & request_data[SAT_BIT];

  assign cfg_corr_en = ctrl[0];
  assign cfg_learn_en = ctrl[1];
  assign cfg_dither_en = ctrl[2];
  assign cfg_sat_hold = ctrl[3];

  // FETCH
  logic             capture_clk;
  logic [ACC_W-1:0] fetch_value;

  always_comb begin
    case (request_addr)
      ADDR_CTRL:  fetch_value = {20'b0, ctrl};
      ADDR_DELAY: fetch_value = {21'b0, cfg_delay};
      ADDR_DLAT:  fetch_value = {17'b0, cfg_dlat_b, 1'b0, cfg_dlat_a};
      ADDR_MU:    fetch_value = {20'b0, cfg_mu};
      ADDR_STATE: fetch_value = {18'b0, sat, run, 2'b0, active_set};
      default:    fetch_value = coef_rdata;
    endcase
  end

  cal_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (act & !request_write),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= fetch_value;
  end

endmodule
