package mic_pkg;

  // sizing
  localparam int LANES = 4;
  localparam int LATENCY = 48;
  localparam int FRAME_CYCLES = 36;
  localparam int SLOTS = 20;
  localparam int BANKS = 12;
  localparam int SECTORS = 4;

  // register stages between partition ports, see the latency schedule
  localparam int EXTRAP_STAGES = 6;
  localparam int SECTOR_STAGES_BASE = 36;

  // scan chains at each level
  localparam int SECTOR_CHAINS = 38;
  localparam int EXTRAP_CHAINS = 8;
  localparam int TOP_CHAINS = 23;
  localparam int SCAN_CHAINS = TOP_CHAINS + EXTRAP_CHAINS + SECTORS * SECTOR_CHAINS;

  // ring node numbers
  localparam logic [2:0] NODE_TOP = 3'd0;
  localparam logic [2:0] NODE_EXTRAP = 3'd1;
  localparam logic [2:0] NODE_SECTOR0 = 3'd2;
  localparam logic [2:0] NODE_ALL = 3'd7;

  // sector result fields
  localparam int SUM_W = 24;
  localparam int SECTOR_RES_W = 57;

  // broadcast control from the BIST controller to every SRAM wrapper
  localparam int BIST_OP_W = 7;
  localparam int BIST_OP_MODE = 0;
  localparam int BIST_OP_CLEAR = 1;
  localparam int BIST_OP_ACCESS = 2;
  localparam int BIST_OP_WRITE = 3;
  localparam int BIST_OP_DATA = 4;
  localparam int BIST_OP_STEP = 5;
  localparam int BIST_OP_DOWN = 6;

  // cycles the controller stays busy after its last operation, covering the
  // wrapper pipeline (op register, macro inputs, macro, capture, compare)
  // plus spare for a pipeline register per macro row
  localparam int BIST_DRAIN = 10;

  // extrapolation configuration transfer: table entry, index, one-shots
  localparam int EXTRAP_CFG_INDEX = 128;
  localparam int EXTRAP_CFG_WRITE = 137;
  localparam int EXTRAP_CFG_BIST = 138;
  localparam int EXTRAP_CFG_LOADED = 139;
  localparam int EXTRAP_CFG_W = 140;

  // extrapolation status: bist done, bist busy, cfg ready, fail per charge
  localparam int EXTRAP_STAT_W = 5;

endpackage
