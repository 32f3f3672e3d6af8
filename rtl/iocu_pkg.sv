// Parameters and codes shared by the IOCU modules

package iocu_pkg;

  // sizes
  // TRACKER_DEPTH may be set from 24 to 32. Tags and IDs stay five bits wide.
  parameter int TRACKER_DEPTH = 24;
  parameter int TAG_WIDTH = 5;
  parameter int CORES = 8;
  parameter int DMA_PORTS = 6;
  parameter int LINE_ADDRESS_WIDTH = 34;
  parameter int DATA_WIDTH = 128;
  parameter int SOURCE_WIDTH = 4;
  parameter int SNOOP_SLOTS = 16;
  parameter int SLOT_INDEX_WIDTH = 4;
  parameter int RETURN_ROWS = 32;
  parameter int ROW_WIDTH = 5;
  parameter int ID_WIDTH = 5;
  parameter int INTERVENTION_SLOTS = 16;
  parameter int SLOT_WIDTH = 4;
  parameter int WRITE_ROW_WIDTH = 5;

  // protocol timing and limits
  parameter int SNOOP_WINDOW = 4;
  parameter int RESPONSE_DELAY = 3;
  parameter int PULL_LATENCY = 3;
  parameter int CORE_CREDITS = 2;
  parameter int READ_CAP = (TRACKER_DEPTH < 32) ? 3 : 4;
  parameter int WRITE_SLOTS = 5;
  parameter int GRANT_SLOTS = 4;
  parameter int RESET_CYCLES = 4;

  // snoop commands
  parameter logic [2:0] COMMAND_RD = 3'd0;
  parameter logic [2:0] COMMAND_RDX = 3'd1;
  parameter logic [2:0] COMMAND_UPG = 3'd2;
  parameter logic [2:0] COMMAND_WB = 3'd3;
  parameter logic [2:0] COMMAND_DMA_RD = 3'd4;
  parameter logic [2:0] COMMAND_DMA_WR = 3'd5;

  // snoop responses of one core
  parameter logic [1:0] SNOOP_MISS = 2'd0;
  parameter logic [1:0] SNOOP_CLEAN = 2'd1;
  parameter logic [1:0] SNOOP_DIRTY = 2'd2;
  parameter logic [1:0] SNOOP_RETRY = 2'd3;

  // combined responses
  parameter logic [2:0] RESULT_MEMORY = 3'd0;
  parameter logic [2:0] RESULT_INTERVENTION = 3'd1;
  parameter logic [2:0] RESULT_RETRY = 3'd2;
  parameter logic [2:0] RESULT_DONE = 3'd3;
  parameter logic [2:0] RESULT_FAILED = 3'd4;

  // AXI response codes
  parameter logic [1:0] AXI_RESPONSE_OKAY = 2'd0;
  parameter logic [1:0] AXI_RESPONSE_SLVERR = 2'd2;
  parameter logic [1:0] AXI_RESPONSE_DECERR = 2'd3;

endpackage
