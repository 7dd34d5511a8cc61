// Shared sizes and register addresses of the calibrator.
package cal_pkg;

  // DATA PATH
  localparam int TAPS = 2;                       // bandwidth taps per kernel lane
  localparam int COEFS = TAPS + 1;                // gain and taps of one lane
  localparam int CODE_W = 14;
  localparam int DITHER_W = 6;
  localparam int X_W = 15;                        // code minus dither
  localparam int COEF_W = 12;
  localparam int KERNEL_W = 17;                   // kernel output, 1/8 LSB
  localparam int OUT_W = 16;                      // output sample, 1/4 LSB
  localparam int ERROR_W = 18;
  localparam int ACC_W = 24;
  localparam int TAG_W = 2;
  localparam int DELAY_W = 3;
  localparam int DLAT_W = 3;
  localparam int MU_W = 4;

  // LEARNER AND BANKS
  localparam int LANES = 4;                       // lane l = 2 * half + phase
  localparam int ENTRY_W = 5;
  localparam int LANE_STRIDE = 5;                 // entry of coefficient j of lane l is 5 * l + j
  localparam int CENTRE_ENTRY = 20;               // centres of phase 0 and 1 at 20 and 21
  localparam int SETS = 4;
  localparam int SLOTS = 3;
  localparam int HISTORY = 16;                    // samples per half
  localparam int CENTRE_STEP = 16;

  // DITHER GENERATOR
  localparam int LFSR_W = 23;
  localparam logic [LFSR_W-1:0] LFSR_SEED_P0 = 23'h000001;
  localparam logic [LFSR_W-1:0] LFSR_SEED_P1 = 23'h2AAAAA;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_STAGE_LO = 8'h02;
  localparam logic [7:0] ADDR_STAGE_MID = 8'h03;
  localparam logic [7:0] ADDR_HOLD_LO = 8'h04;
  localparam logic [7:0] ADDR_HOLD_MID = 8'h05;
  localparam logic [7:0] ADDR_HOLD_HI = 8'h06;
  localparam logic [7:0] ADDR_CTRL = 8'h10;
  localparam logic [7:0] ADDR_DELAY = 8'h11;
  localparam logic [7:0] ADDR_DLAT = 8'h12;
  localparam logic [7:0] ADDR_MU = 8'h13;
  localparam logic [7:0] ADDR_STATE = 8'h14;
  localparam int SAT_BIT = 5;                    // saturation flag in STATE
  localparam logic [7:0] ID_VALUE = 8'h4D;
  localparam logic [7:0] MU_RESET = 8'h08;

  // RING FRAMES
  localparam logic [3:0] CMD_WRITE = 4'h1;
  localparam logic [3:0] CMD_READ = 4'h2;
  localparam logic [7:0] STATUS_OK = 8'h01;
  localparam logic [7:0] STATUS_BUSY = 8'h02;
  localparam logic [7:0] STATUS_IN_RESET = 8'h03;
  localparam logic [7:0] STATUS_ERROR = 8'h04;

  // SCAN
  localparam int SCAN_CHAINS = 20;

endpackage
