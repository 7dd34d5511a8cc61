module cal_ring_peer (
  input  logic       ring_clk,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic [7:0] out_data
);
  timeunit 1ns;
  timeprecision 1fs;

  localparam logic [7:0] PEER_ID = 8'h50;

  logic [7:0] regs [4];                              // 0 is the identifier
  int         count;
  bit         seen_idle;
  logic [3:0] cmd;
  bit         exec;
  logic [7:0] addr;
  logic [7:0] data;
  int         executed;
  int         frames_seen;
  int         short_frames;
  int         long_frames;
  int         burst;

  initial begin
    regs[0] = PEER_ID;
    regs[1] = 8'h00;
    regs[2] = 8'h00;
    regs[3] = 8'h00;
    count = 0;
    seen_idle = 0;
    cmd = 0;
    exec = 0;
    addr = 0;
    data = 0;
    executed = 0;
    frames_seen = 0;
    short_frames = 0;
    long_frames = 0;
    burst = 0;
    out_valid = 0;
    out_data = 0;
  end

  // burst lengths on the input, which is the design's ring output
  always @(posedge ring_clk) begin
    if (in_valid === 1'b1) begin
      burst++;
    end else if (burst != 0) begin
      frames_seen++;
      if (burst < 4) short_frames++;
      if (burst > 4) long_frames++;
      burst = 0;
    end
  end

  always @(posedge ring_clk) begin
    logic       nv;
    logic [7:0] nd;
    nv = 0;
    nd = 8'h00;
    if (in_valid !== 1'b1) begin
      count = 0;
      seen_idle = 1;
    end else if (seen_idle) begin
      case (count)
        0: begin
          cmd = in_data[3:0];
          exec = (in_data[7:4] == 4'd0);
          nv = 1;
          nd = {in_data[7:4] - 4'd1, in_data[3:0]};
        end
        1: begin
          addr = in_data;
          nv = 1;
          nd = in_data;
        end
        2: begin
          data = in_data;
          nv = 1;
          nd = in_data;
          if (exec && cmd == 4'd2 && addr < 8'd4) nd = regs[addr[1:0]];
        end
        3: begin
          nv = 1;
          nd = in_data;
          if (exec) begin
            executed++;
            if (addr >= 8'd4 || (cmd != 4'd1 && cmd != 4'd2) || (cmd == 4'd1 && addr == 8'd0)) begin
              nd = 8'h04;
            end else begin
              if (cmd == 4'd1) regs[addr[1:0]] = data;
              nd = 8'h01;
            end
          end
        end
        default: nv = 0;
      endcase
      if (count < 4) count++;
    end
    out_valid <= nv;
    out_data <= nd;
  end
endmodule
