// Types, constants and models of the IOCU testbench
`timescale 1ns/1ps

package iocu_tb_pkg;

  // figures of the interface; tracker_depth is the depth of the block under
  // test (+tracker_depth, 24 to 32), and the tables cover every 5-bit ID
  localparam int TRACKER_DEPTH = 24;
  localparam int MAX_DEPTH = 32;
  localparam int SNOOP_SLOTS = 16;
  localparam int RETURN_ROWS = 32;
  localparam int NEVER = 32'h3FFF_FFFF;
  localparam int SNOOP_WINDOW = 4;
  localparam int RESPONSE_DELAY = 3;
  localparam int PULL_LATENCY = 3;
  localparam int CORE_CREDITS = 2;
  localparam int READ_CAP = 4;
  localparam int WRITE_SLOTS = 5;
  localparam int RESET_CYCLES = 4;
  localparam int RESNOOP_SLACK = 8;
  localparam int CORES = 8;
  localparam int PORTS = 6;

  // request and snoop commands
  localparam int CMD_RD = 0;
  localparam int CMD_RDX = 1;
  localparam int CMD_UPG = 2;
  localparam int CMD_WB = 3;
  localparam int CMD_DMA_RD = 4;
  localparam int CMD_DMA_WR = 5;

  // snoop answers
  localparam int ANS_MISS = 0;
  localparam int ANS_CLEAN = 1;
  localparam int ANS_DIRTY = 2;
  localparam int ANS_RETRY = 3;

  // combined responses
  localparam int KIND_MEMORY = 0;
  localparam int KIND_INTERVENTION = 1;
  localparam int KIND_RETRY = 2;
  localparam int KIND_DONE = 3;
  localparam int KIND_FAILED = 4;

  // AXI response codes
  localparam bit [1:0] AXI_OKAY = 2'd0;
  localparam bit [1:0] AXI_SLVERR = 2'd2;
  localparam bit [1:0] AXI_DECERR = 2'd3;

  // cache states
  localparam int ST_I = 0;
  localparam int ST_S = 1;
  localparam int ST_E = 2;
  localparam int ST_M = 3;

  localparam bit [39:0] CONFIG_BASE = 40'hFF_FFFF_F000;

  // register offsets
  localparam int REG_ID = 'h000;
  localparam int REG_CORE_WEIGHT = 'h010;
  localparam int REG_DMA_WEIGHT = 'h020;
  localparam int REG_RETRY_CTRL = 'h030;
  localparam int REG_STATUS = 'h040;
  localparam int REG_RETRY_COUNT = 'h050;
  localparam int REG_FAIL_COUNT = 'h060;

  typedef bit [33:0] laddr_t;
  typedef bit [127:0] beat_t;
  typedef bit [511:0] line_t;
  typedef bit [63:0] mask_t;

  // error reporting
  int tracker_depth = TRACKER_DEPTH;
  int read_cap = READ_CAP;

  int unsigned error_count = 0;
  int unsigned error_print_limit = 60;
  longint cycle_now = 0;
  real time_now_ns = 0.0;
  bit verbose = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("ERROR at %0.3f ns, cycle %0d: %s", time_now_ns, cycle_now, message);
    if (error_count == error_print_limit)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void trace(string message);
    if (verbose)
      $display("TRACE cycle %0d: %s", cycle_now, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE at %0.3f ns, cycle %0d: %s", time_now_ns, cycle_now, message);
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] value);
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  // memory contents before any write
  function automatic line_t initial_line(laddr_t line);
    line_t value;
    for (int k = 0; k < 8; k++)
      value[64*k +: 64] = mix64({line, 30'(k)} ^ 64'h3C6E_F372_FE94_F82B);
    return value;
  endfunction

  function automatic beat_t line_beat(line_t value, int k);
    return value[128*k +: 128];
  endfunction

  function automatic line_t merge_line(line_t base, line_t data, mask_t mask);
    for (int b = 0; b < 64; b++)
      if (mask[b])
        base[8*b +: 8] = data[8*b +: 8];
    return base;
  endfunction

  function automatic bit masked_equal(line_t a, line_t b, mask_t mask);
    for (int i = 0; i < 64; i++)
      if (mask[i] && a[8*i +: 8] != b[8*i +: 8])
        return 0;
    return 1;
  endfunction

  function automatic string cmd_name(int cmd);
    case (cmd)
      CMD_RD: return "RD";
      CMD_RDX: return "RDX";
      CMD_UPG: return "UPG";
      CMD_WB: return "WB";
      CMD_DMA_RD: return "DMA_RD";
      CMD_DMA_WR: return "DMA_WR";
      default: return $sformatf("cmd%0d", cmd);
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_MEMORY: return "MEMORY";
      KIND_INTERVENTION: return "INTERVENTION";
      KIND_RETRY: return "RETRY";
      KIND_DONE: return "DONE";
      KIND_FAILED: return "FAILED";
      default: return $sformatf("kind%0d", kind);
    endcase
  endfunction

  function automatic string answer_name(int answer);
    case (answer)
      ANS_MISS: return "MISS";
      ANS_CLEAN: return "CLEAN";
      ANS_DIRTY: return "DIRTY";
      default: return "RETRY";
    endcase
  endfunction

  function automatic string source_name(int source);
    if (source < CORES)
      return $sformatf("core %0d", source);
    return $sformatf("DMA port %0d", source - CORES);
  endfunction

  typedef class iocu_txn;
  typedef class iocu_core_request;
  typedef class iocu_ref_model;
  typedef class iocu_core_model;
  typedef class iocu_dma_master;
  typedef class iocu_mem_model;

  `include "iocu_random.sv"
  `include "iocu_records.sv"
  `include "iocu_grant_checker.sv"
  `include "iocu_ref_model.sv"
  `include "iocu_core_model.sv"
  `include "iocu_dma_master.sv"
  `include "iocu_mem_model.sv"
  `include "iocu_channel_checker.sv"

endpackage
