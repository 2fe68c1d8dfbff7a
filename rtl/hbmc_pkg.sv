// Chalet-HBMC shared sizes and DRAM timing, in ck_core cycles
package hbmc_pkg;

  // structure
  localparam int NUM_CHANNELS = 8;
  localparam int NUM_PCS = 2;
  localparam int NUM_CLASSES = 4;
  localparam int NUM_DWORDS = 2;
  localparam int NUM_PC_IDS = NUM_CHANNELS * NUM_PCS;
  // smallest allowed depth, since the placed count is above 217,000 even here
  localparam int QUEUE_DEPTH = 12;
  // cycles as the oldest in its queue before a request closes its bank to the other direction
  localparam int AGE_LIMIT = 512;
  localparam int SLOTS = 128;
  localparam int SLOT_W = 7;
  localparam int TAG_W = 7;
  localparam int ADDR_W = 27;

  // HBM2 timing
  localparam int T_RCD = 12;
  localparam int T_RP = 12;
  localparam int T_RAS = 27;
  localparam int T_RC = 39;
  localparam int T_RRD = 4;
  localparam int T_FAW = 16;
  localparam int RL = 16;
  localparam int WL = 6;
  localparam int BURST = 2;
  localparam int T_WR = 12;
  localparam int T_RTP = 4;
  localparam int T_WTR = 4;
  localparam int T_RFCSB = 128;
  localparam int T_RREFD = 8;

  // bundle spacing
  localparam int BUSY_READ = T_RAS + T_RP;
  localparam int BUSY_WRITE = T_RCD + WL + BURST + T_WR + T_RP;
  localparam int GAP_READ_TO_WRITE = RL + BURST + 1 - WL;
  localparam int GAP_WRITE_TO_READ = WL + BURST + T_WTR;
  localparam int REFRESH_LOOKAHEAD = BUSY_WRITE;

  // fixed latencies
  localparam int RELEASE = RL + 6;
  localparam int FETCH_TO_WDATA = 6;
  localparam int RESET_RECOVERY = T_RFCSB;
  localparam int RESET_MIN_CYCLES = 48;

  // slot table entry kinds
  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_REFRESH = 2'd3;

  // row bus commands
  localparam logic [1:0] ROW_ACT = 2'd0;
  localparam logic [1:0] ROW_REFSB = 2'd1;
  localparam logic [1:0] ROW_PREA = 2'd2;

  // configuration opcodes
  localparam logic [3:0] CFG_WRITE_ROWS = 4'd1;
  localparam logic [3:0] CFG_WRITE_MAP = 4'd2;
  localparam logic [3:0] CFG_ACTIVATE = 4'd3;
  localparam logic [15:0] CRC_RESIDUE = 16'h1D0F;

endpackage
