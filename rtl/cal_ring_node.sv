// Register ring node with the ring-domain registers and the ring side of the sample-domain handshake.
module cal_ring_node
  import cal_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_reset,
  input  logic              scan_en,
  input  logic              ring_in_valid,
  input  logic [7:0]        ring_in_data,
  output logic              ring_out_valid,
  output logic [7:0]        ring_out_data,
  input  logic              sample_reset,
  output logic              request,
  output logic [7:0]        request_addr,
  output logic [ACC_W-1:0]  request_data,
  output logic              request_write,
  input  logic              acknowledge,
  input  logic [ACC_W-1:0]  capture
);

  // MAPPED COEFFICIENT ENTRIES
  function automatic logic [31:0] coefficient_entries();
    logic [31:0] entries;
    entries = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int j = 0; j < COEFS; j++) begin
        entries[LANE_STRIDE * lane + j] = 1'b1;
      end
    end
    for (int phase = 0; phase < 2; phase++) begin
      entries[CENTRE_ENTRY + phase] = 1'b1;
    end
    return entries;
  endfunction

  localparam logic [31:0] ENTRY_MAPPED = coefficient_entries();

  // SYNCHRONIZERS
  logic sample_reset_seen;
  logic acknowledge_seen;

  cal_sync u_sample_in_reset_sync (
    .clk (ring_clk),
    .d   (sample_reset),
    .q   (sample_reset_seen)
  );

  cal_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // FRAMING
  // All four flags low means the node discards bytes until an idle cycle, which is also the reset state.
  logic at_header;
  logic at_address;
  logic at_data;
  logic at_status;
  logic forward;
  logic commit;

  assign forward = ring_in_valid & (at_header | at_address | at_data | at_status);
  assign commit = ring_in_valid & at_status;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      at_header <= 1'b0;
      at_address <= 1'b0;
      at_data <= 1'b0;
      at_status <= 1'b0;
    end else begin
      at_header <= !ring_in_valid;
      at_address <= ring_in_valid & at_header;
      at_data <= ring_in_valid & at_address;
      at_status <= ring_in_valid & at_data;
    end
  end

  // HEADER
  logic execute;
  logic command_read;
  logic command_write;

  always_ff @(posedge ring_clk) begin
    if (at_header) begin
      execute <= ring_in_data[7:4] == 4'd0;
      command_read <= ring_in_data[3:0] == CMD_READ;
      command_write <= ring_in_data[3:0] == CMD_WRITE;
    end
  end

  // ADDRESS DECODE
  logic       address_clk;
  logic [7:0] address;
  logic       access_ring;    // answered by this node
  logic       access_sample;  // answered through the handshake
  logic       ring_readable;
  logic       ring_writable;
  logic       config_address;
  logic       state_address;
  logic       coefficient_address;

  assign ring_readable = ring_in_data <= ADDR_HOLD_HI;
  assign ring_writable = ring_in_data == ADDR_STATUS || ring_in_data == ADDR_STAGE_LO || ring_in_data == ADDR_STAGE_MID;
  assign config_address = ring_in_data >= ADDR_CTRL && ring_in_data <= ADDR_MU;
  assign state_address = ring_in_data == ADDR_STATE;
  assign coefficient_address = ring_in_data[7] & ENTRY_MAPPED[ring_in_data[4:0]];

  cal_clock_gate u_gate_address (
    .clk         (ring_clk),
    .enable      (at_address | ring_reset),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= ring_in_data;
    access_ring <= command_read & ring_readable | command_write & ring_writable;
    access_sample <= (command_read | command_write) & (config_address | state_address | coefficient_address);
  end

  // HANDSHAKE
  logic release_wait;  // request lowered, acknowledge not yet seen low
  logic idle;
  logic accept;
  logic complete;
  logic drop;

  assign idle = !request & !release_wait;
  assign accept = commit & execute & access_sample & idle & !sample_reset_seen;
  assign complete = request & acknowledge_seen & !sample_reset_seen;
  assign drop = request & sample_reset_seen;

  // The reset leaves the node waiting for the acknowledge to be seen low. The sample side may still hold it high
  // from a request that the reset cut off, or for a request that it took before the reset and has not yet acted on.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
      release_wait <= 1'b1;
    end else if (request) begin
      request <= !(acknowledge_seen | sample_reset_seen);
      release_wait <= acknowledge_seen | sample_reset_seen;
    end else begin
      request <= accept;
      release_wait <= release_wait & acknowledge_seen;
    end
  end

  // REQUEST ADDRESS AND DATA
  // Loaded with the data byte, and only when the handshake is idle after that edge, so the sample side never
  // sees them change. A status byte that finds the handshake idle therefore always has them loaded.
  logic       request_clk;
  logic       request_load;
  logic [7:0] stage_lo;
  logic [7:0] stage_mid;

  assign request_load = at_data & execute & access_sample & !request & !(release_wait & acknowledge_seen);

  cal_clock_gate u_gate_request (
    .clk         (ring_clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_addr <= address;
    request_write <= command_write;
    request_data <= address[7] ? {ring_in_data, stage_mid, stage_lo} : {16'b0, ring_in_data};
  end

  // RING REGISTER WRITES
  logic write_status;
  logic write_stage_lo;
  logic write_stage_mid;
  logic write_access;

  assign write_access = at_data & execute & command_write & access_ring;

  always_ff @(posedge ring_clk) begin
    write_status <= write_access & address == ADDR_STATUS;
    write_stage_lo <= write_access & address == ADDR_STAGE_LO;
    write_stage_mid <= write_access & address == ADDR_STAGE_MID;
  end

  // STAGE
  // The data byte of a write is still in the output register when its status byte arrives.
  logic stage_lo_clk;
  logic stage_mid_clk;

  cal_clock_gate u_gate_stage_lo (
    .clk         (ring_clk),
    .enable      (write_stage_lo | ring_reset),
    .test_enable (scan_en),
    .gated_clk   (stage_lo_clk)
  );

  cal_clock_gate u_gate_stage_mid (
    .clk         (ring_clk),
    .enable      (write_stage_mid | ring_reset),
    .test_enable (scan_en),
    .gated_clk   (stage_mid_clk)
  );

  always_ff @(posedge stage_lo_clk) begin
    if (ring_reset) begin
      stage_lo <= '0;
    end else if (commit) begin
      stage_lo <= ring_out_data;
    end
  end

  always_ff @(posedge stage_mid_clk) begin
    if (ring_reset) begin
      stage_mid <= '0;
    end else if (commit) begin
      stage_mid <= ring_out_data;
    end
  end

  // STATUS
  logic done;
  logic dropped;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      done <= 1'b0;
      dropped <= 1'b0;
    end else begin
      if (accept) begin
        done <= 1'b0;
      end else if (complete) begin
        done <= 1'b1;
      end
      if (drop) begin
        dropped <= 1'b1;
      end else if (write_status & commit & ring_out_data[2]) begin
        dropped <= 1'b0;
      end
    end
  end

  // HOLD
  logic             hold_clk;
  logic [ACC_W-1:0] hold;

  cal_clock_gate u_gate_hold (
    .clk         (ring_clk),
    .enable      (complete & !request_write | ring_reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (ring_reset) begin
      hold <= '0;
    end else begin
      hold <= capture;
    end
  end

  // READ ANSWER
  logic [7:0] status_value;
  logic [7:0] read_answer;

  assign status_value = {4'b0, sample_reset_seen, dropped, done, !idle};

  always_comb begin
    read_answer = 8'h00;
    if (access_ring) begin
      case (address)
        ADDR_ID:        read_answer = ID_VALUE;
        ADDR_STATUS:    read_answer = status_value;
        ADDR_STAGE_LO:  read_answer = stage_lo;
        ADDR_STAGE_MID: read_answer = stage_mid;
        ADDR_HOLD_LO:   read_answer = hold[7:0];
        ADDR_HOLD_MID:  read_answer = hold[15:8];
        ADDR_HOLD_HI:   read_answer = hold[23:16];
        default:        read_answer = 8'h00;
      endcase
    end
  end

  // FRAME STATUS
  logic [7:0] frame_status;

  always_comb begin
    if (access_ring) begin
      frame_status = STATUS_OK;
    end else if (!access_sample) begin
      frame_status = STATUS_ERROR;
    end else if (sample_reset_seen) begin
      frame_status = STATUS_IN_RESET;
    end else if (!idle) begin
      frame_status = STATUS_BUSY;
    end else begin
      frame_status = STATUS_OK;
    end
  end

  // OUTPUT
  logic [7:0] out_byte;

  always_comb begin
    out_byte = ring_in_data;
    if (at_header) begin
      out_byte[7:4] = ring_in_data[7:4] - 4'd1;
    end
    if (at_data & execute & command_read) begin
      out_byte = read_answer;
    end
    if (at_status & execute) begin
      out_byte = frame_status;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= forward;
      ring_out_data <= forward ? out_byte : '0;
    end
  end

endmodule
