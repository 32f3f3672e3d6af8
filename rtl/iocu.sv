// Painswick-IOCU, the I/O coherency unit and coherent bus arbiter of the
// eight-core processor. Every flop and SRAM runs on group clock 0 of the clock
// root, and the synchronized reset reaches each unit through two registered
// stages, so the block takes work RESET_CYCLES edges after core_rst_n rises.

module iocu
  import iocu_pkg::*;
(
  // clock, reset and scan
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           scan_clk,
  input  logic           scan_en,
  input  logic [23:0]    scan_in,
  output logic [23:0]    scan_out,

  // DMA port 0
  input  logic [3:0]     dma0_awid,
  input  logic [39:0]    dma0_awaddr,
  input  logic [7:0]     dma0_awlen,
  input  logic [2:0]     dma0_awsize,
  input  logic [1:0]     dma0_awburst,
  input  logic           dma0_awvalid,
  output logic           dma0_awready,
  input  logic [127:0]   dma0_wdata,
  input  logic [15:0]    dma0_wstrb,
  input  logic           dma0_wlast,
  input  logic           dma0_wvalid,
  output logic           dma0_wready,
  output logic [3:0]     dma0_bid,
  output logic [1:0]     dma0_bresp,
  output logic           dma0_bvalid,
  input  logic           dma0_bready,
  input  logic [3:0]     dma0_arid,
  input  logic [39:0]    dma0_araddr,
  input  logic [7:0]     dma0_arlen,
  input  logic [2:0]     dma0_arsize,
  input  logic [1:0]     dma0_arburst,
  input  logic           dma0_arvalid,
  output logic           dma0_arready,
  output logic [3:0]     dma0_rid,
  output logic [127:0]   dma0_rdata,
  output logic [1:0]     dma0_rresp,
  output logic           dma0_rlast,
  output logic           dma0_rvalid,
  input  logic           dma0_rready,

  // DMA port 1
  input  logic [3:0]     dma1_awid,
  input  logic [39:0]    dma1_awaddr,
  input  logic [7:0]     dma1_awlen,
  input  logic [2:0]     dma1_awsize,
  input  logic [1:0]     dma1_awburst,
  input  logic           dma1_awvalid,
  output logic           dma1_awready,
  input  logic [127:0]   dma1_wdata,
  input  logic [15:0]    dma1_wstrb,
  input  logic           dma1_wlast,
  input  logic           dma1_wvalid,
  output logic           dma1_wready,
  output logic [3:0]     dma1_bid,
  output logic [1:0]     dma1_bresp,
  output logic           dma1_bvalid,
  input  logic           dma1_bready,
  input  logic [3:0]     dma1_arid,
  input  logic [39:0]    dma1_araddr,
  input  logic [7:0]     dma1_arlen,
  input  logic [2:0]     dma1_arsize,
  input  logic [1:0]     dma1_arburst,
  input  logic           dma1_arvalid,
  output logic           dma1_arready,
  output logic [3:0]     dma1_rid,
  output logic [127:0]   dma1_rdata,
  output logic [1:0]     dma1_rresp,
  output logic           dma1_rlast,
  output logic           dma1_rvalid,
  input  logic           dma1_rready,

  // DMA port 2
  input  logic [3:0]     dma2_awid,
  input  logic [39:0]    dma2_awaddr,
  input  logic [7:0]     dma2_awlen,
  input  logic [2:0]     dma2_awsize,
  input  logic [1:0]     dma2_awburst,
  input  logic           dma2_awvalid,
  output logic           dma2_awready,
  input  logic [127:0]   dma2_wdata,
  input  logic [15:0]    dma2_wstrb,
  input  logic           dma2_wlast,
  input  logic           dma2_wvalid,
  output logic           dma2_wready,
  output logic [3:0]     dma2_bid,
  output logic [1:0]     dma2_bresp,
  output logic           dma2_bvalid,
  input  logic           dma2_bready,
  input  logic [3:0]     dma2_arid,
  input  logic [39:0]    dma2_araddr,
  input  logic [7:0]     dma2_arlen,
  input  logic [2:0]     dma2_arsize,
  input  logic [1:0]     dma2_arburst,
  input  logic           dma2_arvalid,
  output logic           dma2_arready,
  output logic [3:0]     dma2_rid,
  output logic [127:0]   dma2_rdata,
  output logic [1:0]     dma2_rresp,
  output logic           dma2_rlast,
  output logic           dma2_rvalid,
  input  logic           dma2_rready,

  // DMA port 3
  input  logic [3:0]     dma3_awid,
  input  logic [39:0]    dma3_awaddr,
  input  logic [7:0]     dma3_awlen,
  input  logic [2:0]     dma3_awsize,
  input  logic [1:0]     dma3_awburst,
  input  logic           dma3_awvalid,
  output logic           dma3_awready,
  input  logic [127:0]   dma3_wdata,
  input  logic [15:0]    dma3_wstrb,
  input  logic           dma3_wlast,
  input  logic           dma3_wvalid,
  output logic           dma3_wready,
  output logic [3:0]     dma3_bid,
  output logic [1:0]     dma3_bresp,
  output logic           dma3_bvalid,
  input  logic           dma3_bready,
  input  logic [3:0]     dma3_arid,
  input  logic [39:0]    dma3_araddr,
  input  logic [7:0]     dma3_arlen,
  input  logic [2:0]     dma3_arsize,
  input  logic [1:0]     dma3_arburst,
  input  logic           dma3_arvalid,
  output logic           dma3_arready,
  output logic [3:0]     dma3_rid,
  output logic [127:0]   dma3_rdata,
  output logic [1:0]     dma3_rresp,
  output logic           dma3_rlast,
  output logic           dma3_rvalid,
  input  logic           dma3_rready,

  // DMA port 4
  input  logic [3:0]     dma4_awid,
  input  logic [39:0]    dma4_awaddr,
  input  logic [7:0]     dma4_awlen,
  input  logic [2:0]     dma4_awsize,
  input  logic [1:0]     dma4_awburst,
  input  logic           dma4_awvalid,
  output logic           dma4_awready,
  input  logic [127:0]   dma4_wdata,
  input  logic [15:0]    dma4_wstrb,
  input  logic           dma4_wlast,
  input  logic           dma4_wvalid,
  output logic           dma4_wready,
  output logic [3:0]     dma4_bid,
  output logic [1:0]     dma4_bresp,
  output logic           dma4_bvalid,
  input  logic           dma4_bready,
  input  logic [3:0]     dma4_arid,
  input  logic [39:0]    dma4_araddr,
  input  logic [7:0]     dma4_arlen,
  input  logic [2:0]     dma4_arsize,
  input  logic [1:0]     dma4_arburst,
  input  logic           dma4_arvalid,
  output logic           dma4_arready,
  output logic [3:0]     dma4_rid,
  output logic [127:0]   dma4_rdata,
  output logic [1:0]     dma4_rresp,
  output logic           dma4_rlast,
  output logic           dma4_rvalid,
  input  logic           dma4_rready,

  // DMA port 5
  input  logic [3:0]     dma5_awid,
  input  logic [39:0]    dma5_awaddr,
  input  logic [7:0]     dma5_awlen,
  input  logic [2:0]     dma5_awsize,
  input  logic [1:0]     dma5_awburst,
  input  logic           dma5_awvalid,
  output logic           dma5_awready,
  input  logic [127:0]   dma5_wdata,
  input  logic [15:0]    dma5_wstrb,
  input  logic           dma5_wlast,
  input  logic           dma5_wvalid,
  output logic           dma5_wready,
  output logic [3:0]     dma5_bid,
  output logic [1:0]     dma5_bresp,
  output logic           dma5_bvalid,
  input  logic           dma5_bready,
  input  logic [3:0]     dma5_arid,
  input  logic [39:0]    dma5_araddr,
  input  logic [7:0]     dma5_arlen,
  input  logic [2:0]     dma5_arsize,
  input  logic [1:0]     dma5_arburst,
  input  logic           dma5_arvalid,
  output logic           dma5_arready,
  output logic [3:0]     dma5_rid,
  output logic [127:0]   dma5_rdata,
  output logic [1:0]     dma5_rresp,
  output logic           dma5_rlast,
  output logic           dma5_rvalid,
  input  logic           dma5_rready,

  // memory port
  output logic [4:0]     mem_awid,
  output logic [39:0]    mem_awaddr,
  output logic [7:0]     mem_awlen,
  output logic [2:0]     mem_awsize,
  output logic [1:0]     mem_awburst,
  output logic           mem_awvalid,
  input  logic           mem_awready,
  output logic [127:0]   mem_wdata,
  output logic [15:0]    mem_wstrb,
  output logic           mem_wlast,
  output logic           mem_wvalid,
  input  logic           mem_wready,
  input  logic [4:0]     mem_bid,
  input  logic [1:0]     mem_bresp,
  input  logic           mem_bvalid,
  output logic           mem_bready,
  output logic [4:0]     mem_arid,
  output logic [39:0]    mem_araddr,
  output logic [7:0]     mem_arlen,
  output logic [2:0]     mem_arsize,
  output logic [1:0]     mem_arburst,
  output logic           mem_arvalid,
  input  logic           mem_arready,
  input  logic [4:0]     mem_rid,
  input  logic [127:0]   mem_rdata,
  input  logic [1:0]     mem_rresp,
  input  logic           mem_rlast,
  input  logic           mem_rvalid,
  output logic           mem_rready,

  // core 0
  input  logic           cbus0_req_valid,
  input  logic [33:0]    cbus0_req_addr,
  input  logic [1:0]     cbus0_req_cmd,
  output logic           cbus0_req_credit,
  input  logic [1:0]     cbus0_snoop_resp,
  input  logic           cbus0_data_valid,
  input  logic [127:0]   cbus0_data,

  // core 1
  input  logic           cbus1_req_valid,
  input  logic [33:0]    cbus1_req_addr,
  input  logic [1:0]     cbus1_req_cmd,
  output logic           cbus1_req_credit,
  input  logic [1:0]     cbus1_snoop_resp,
  input  logic           cbus1_data_valid,
  input  logic [127:0]   cbus1_data,

  // core 2
  input  logic           cbus2_req_valid,
  input  logic [33:0]    cbus2_req_addr,
  input  logic [1:0]     cbus2_req_cmd,
  output logic           cbus2_req_credit,
  input  logic [1:0]     cbus2_snoop_resp,
  input  logic           cbus2_data_valid,
  input  logic [127:0]   cbus2_data,

  // core 3
  input  logic           cbus3_req_valid,
  input  logic [33:0]    cbus3_req_addr,
  input  logic [1:0]     cbus3_req_cmd,
  output logic           cbus3_req_credit,
  input  logic [1:0]     cbus3_snoop_resp,
  input  logic           cbus3_data_valid,
  input  logic [127:0]   cbus3_data,

  // core 4
  input  logic           cbus4_req_valid,
  input  logic [33:0]    cbus4_req_addr,
  input  logic [1:0]     cbus4_req_cmd,
  output logic           cbus4_req_credit,
  input  logic [1:0]     cbus4_snoop_resp,
  input  logic           cbus4_data_valid,
  input  logic [127:0]   cbus4_data,

  // core 5
  input  logic           cbus5_req_valid,
  input  logic [33:0]    cbus5_req_addr,
  input  logic [1:0]     cbus5_req_cmd,
  output logic           cbus5_req_credit,
  input  logic [1:0]     cbus5_snoop_resp,
  input  logic           cbus5_data_valid,
  input  logic [127:0]   cbus5_data,

  // core 6
  input  logic           cbus6_req_valid,
  input  logic [33:0]    cbus6_req_addr,
  input  logic [1:0]     cbus6_req_cmd,
  output logic           cbus6_req_credit,
  input  logic [1:0]     cbus6_snoop_resp,
  input  logic           cbus6_data_valid,
  input  logic [127:0]   cbus6_data,

  // core 7
  input  logic           cbus7_req_valid,
  input  logic [33:0]    cbus7_req_addr,
  input  logic [1:0]     cbus7_req_cmd,
  output logic           cbus7_req_credit,
  input  logic [1:0]     cbus7_snoop_resp,
  input  logic           cbus7_data_valid,
  input  logic [127:0]   cbus7_data,

  // shared coherent bus outputs
  output logic           cbus_snoop_valid,
  output logic [33:0]    cbus_snoop_addr,
  output logic [2:0]     cbus_snoop_cmd,
  output logic [4:0]     cbus_snoop_tag,
  output logic [3:0]     cbus_snoop_source,
  output logic           cbus_resp_valid,
  output logic [4:0]     cbus_resp_tag,
  output logic [2:0]     cbus_resp_kind,
  output logic           cbus_resp_shared,
  output logic           cbus_pull_valid,
  output logic [2:0]     cbus_pull_core,
  output logic [4:0]     cbus_pull_tag,
  output logic           cbus_fill_valid,
  output logic [2:0]     cbus_fill_core,
  output logic [4:0]     cbus_fill_tag,
  output logic [127:0]   cbus_fill_data,
  output logic           cbus_fill_last
);

  // clock
  logic [3:0] group_clock;
  logic       clk;

  iocu_clock_root u_clock_root (
    .core_clk    (core_clk),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .group_clock (group_clock)
  );

  assign clk = group_clock[0];

  // reset distribution
  // The last stage is cleared by the synchronizer output directly, so every
  // unit is in reset from the second edge after core_rst_n falls, and released
  // at the third edge after the synchronizer.
  localparam int UNITS = 16;
  localparam int UNIT_CONFIG = 6;
  localparam int UNIT_ARBITER = 7;
  localparam int UNIT_QUEUE = 8;
  localparam int UNIT_SCHEDULER = 9;
  localparam int UNIT_TRACKER = 10;
  localparam int UNIT_COMBINER = 11;
  localparam int UNIT_DATA_PATH = 12;
  localparam int UNIT_MEMORY = 13;
  localparam int UNIT_SLOTS = 14;
  localparam int UNIT_ROWS = 15;

  logic             reset_synchronized;
  logic             reset_stage;
  logic [UNITS-1:0] unit_reset_n;

  iocu_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (core_rst_n),
    .reset_n_out (reset_synchronized)
  );

  always_ff @(posedge clk) begin
    reset_stage <= reset_synchronized;
    unit_reset_n <= reset_synchronized ? {UNITS{reset_stage}} : '0;
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // core buses as arrays
  logic [CORES-1:0]                         core_request_valid;
  logic [CORES-1:0][LINE_ADDRESS_WIDTH-1:0] core_request_address;
  logic [CORES-1:0][1:0]                    core_request_command;
  logic [CORES-1:0]                         core_credit;
  logic [CORES-1:0][1:0]                    core_snoop_response;
  logic [CORES-1:0]                         core_data_valid;
  logic [CORES-1:0][DATA_WIDTH-1:0]         core_data;

  assign core_request_valid = {cbus7_req_valid, cbus6_req_valid, cbus5_req_valid, cbus4_req_valid,
                               cbus3_req_valid, cbus2_req_valid, cbus1_req_valid, cbus0_req_valid};
  assign core_request_address = {cbus7_req_addr, cbus6_req_addr, cbus5_req_addr, cbus4_req_addr,
                                 cbus3_req_addr, cbus2_req_addr, cbus1_req_addr, cbus0_req_addr};
  assign core_request_command = {cbus7_req_cmd, cbus6_req_cmd, cbus5_req_cmd, cbus4_req_cmd,
                                 cbus3_req_cmd, cbus2_req_cmd, cbus1_req_cmd, cbus0_req_cmd};
  assign core_snoop_response = {cbus7_snoop_resp, cbus6_snoop_resp, cbus5_snoop_resp, cbus4_snoop_resp,
                                cbus3_snoop_resp, cbus2_snoop_resp, cbus1_snoop_resp, cbus0_snoop_resp};
  assign core_data_valid = {cbus7_data_valid, cbus6_data_valid, cbus5_data_valid, cbus4_data_valid,
                            cbus3_data_valid, cbus2_data_valid, cbus1_data_valid, cbus0_data_valid};
  assign core_data = {cbus7_data, cbus6_data, cbus5_data, cbus4_data,
                      cbus3_data, cbus2_data, cbus1_data, cbus0_data};

  assign cbus0_req_credit = core_credit[0];
  assign cbus1_req_credit = core_credit[1];
  assign cbus2_req_credit = core_credit[2];
  assign cbus3_req_credit = core_credit[3];
  assign cbus4_req_credit = core_credit[4];
  assign cbus5_req_credit = core_credit[5];
  assign cbus6_req_credit = core_credit[6];
  assign cbus7_req_credit = core_credit[7];

  // DMA port side
  logic [DMA_PORTS-1:0]                         line_valid;
  logic [DMA_PORTS-1:0]                         line_ready;
  logic [DMA_PORTS-1:0]                         line_write;
  logic [DMA_PORTS-1:0][LINE_ADDRESS_WIDTH-1:0] line_address;
  logic [DMA_PORTS-1:0][2:0]                    line_slot;
  logic                                         line_event_valid;
  logic [2:0]                                   line_event_port;
  logic [1:0]                                   line_event_place;
  logic [ROW_WIDTH-1:0]                         line_event_row;
  logic [1:0]                                   line_event_resp;
  logic                                         write_event_valid;
  logic [2:0]                                   write_event_port;
  logic [2:0]                                   write_event_index;
  logic [1:0]                                   write_event_resp;
  logic                                         fail_valid;
  logic [2:0]                                   fail_port;
  logic                                         fail_write;
  logic [2:0]                                   fail_index;
  logic [DMA_PORTS-1:0]                         release_valid;
  logic [DMA_PORTS-1:0][ROW_WIDTH-1:0]          release_row;
  logic [DMA_PORTS-1:0]                         rr_request;
  logic [DMA_PORTS-1:0][6:0]                    rr_address;
  logic [DMA_PORTS-1:0]                         rr_grant;
  logic [DATA_WIDTH-1:0]                        rr_data;
  logic [DMA_PORTS-1:0]                         wd_request;
  logic [DMA_PORTS-1:0][6:0]                    wd_address;
  logic [DMA_PORTS-1:0][DATA_WIDTH-1:0]         wd_data;
  logic [DMA_PORTS-1:0][15:0]                   wd_strobe;
  logic [DMA_PORTS-1:0]                         wd_grant;

  // configuration
  logic        cfg_write_valid;
  logic [7:0]  cfg_write_index;
  logic [31:0] cfg_write_data;
  logic [3:0]  cfg_write_strobe;
  logic        cfg_read_valid;
  logic [7:0]  cfg_read_index;
  logic [31:0] cfg_read_data;
  logic [31:0] core_weight;
  logic [3:0]  dma_weight;
  logic [3:0]  retry_limit;
  logic [7:0]  backoff_cap;
  logic [5:0]  entries_in_use;
  logic        retry_event;
  logic        fail_event;

  // DMA ports
  iocu_dma_port #(
    .PORT_INDEX (0),
    .HAS_CONFIG (1)
  ) u_dma_port0 (
    .clk               (clk),
    .rst_n             (unit_reset_n[0]),
    .awid              (dma0_awid),
    .awaddr            (dma0_awaddr),
    .awlen             (dma0_awlen),
    .awsize            (dma0_awsize),
    .awburst           (dma0_awburst),
    .awvalid           (dma0_awvalid),
    .awready           (dma0_awready),
    .wdata             (dma0_wdata),
    .wstrb             (dma0_wstrb),
    .wlast             (dma0_wlast),
    .wvalid            (dma0_wvalid),
    .wready            (dma0_wready),
    .bid               (dma0_bid),
    .bresp             (dma0_bresp),
    .bvalid            (dma0_bvalid),
    .bready            (dma0_bready),
    .arid              (dma0_arid),
    .araddr            (dma0_araddr),
    .arlen             (dma0_arlen),
    .arsize            (dma0_arsize),
    .arburst           (dma0_arburst),
    .arvalid           (dma0_arvalid),
    .arready           (dma0_arready),
    .rid               (dma0_rid),
    .rdata             (dma0_rdata),
    .rresp             (dma0_rresp),
    .rlast             (dma0_rlast),
    .rvalid            (dma0_rvalid),
    .rready            (dma0_rready),
    .line_valid        (line_valid[0]),
    .line_ready        (line_ready[0]),
    .line_write        (line_write[0]),
    .line_address      (line_address[0]),
    .line_slot         (line_slot[0]),
    .line_event_valid  (line_event_valid),
    .line_event_port   (line_event_port),
    .line_event_place  (line_event_place),
    .line_event_row    (line_event_row),
    .line_event_resp   (line_event_resp),
    .write_event_valid (write_event_valid),
    .write_event_port  (write_event_port),
    .write_event_index (write_event_index),
    .write_event_resp  (write_event_resp),
    .fail_valid        (fail_valid),
    .fail_port         (fail_port),
    .fail_write        (fail_write),
    .fail_index        (fail_index),
    .release_valid     (release_valid[0]),
    .release_row       (release_row[0]),
    .rr_request        (rr_request[0]),
    .rr_address        (rr_address[0]),
    .rr_grant          (rr_grant[0]),
    .rr_data           (rr_data),
    .wd_request        (wd_request[0]),
    .wd_address        (wd_address[0]),
    .wd_data           (wd_data[0]),
    .wd_strobe         (wd_strobe[0]),
    .wd_grant          (wd_grant[0]),
    .cfg_write_valid   (cfg_write_valid),
    .cfg_write_index   (cfg_write_index),
    .cfg_write_data    (cfg_write_data),
    .cfg_write_strobe  (cfg_write_strobe),
    .cfg_read_valid    (cfg_read_valid),
    .cfg_read_index    (cfg_read_index),
    .cfg_read_data     (cfg_read_data)
  );

  iocu_dma_port #(
    .PORT_INDEX (1),
    .HAS_CONFIG (0)
  ) u_dma_port1 (
    .clk               (clk),
    .rst_n             (unit_reset_n[1]),
    .awid              (dma1_awid),
    .awaddr            (dma1_awaddr),
    .awlen             (dma1_awlen),
    .awsize            (dma1_awsize),
    .awburst           (dma1_awburst),
    .awvalid           (dma1_awvalid),
    .awready           (dma1_awready),
    .wdata             (dma1_wdata),
    .wstrb             (dma1_wstrb),
    .wlast             (dma1_wlast),
    .wvalid            (dma1_wvalid),
    .wready            (dma1_wready),
    .bid               (dma1_bid),
    .bresp             (dma1_bresp),
    .bvalid            (dma1_bvalid),
    .bready            (dma1_bready),
    .arid              (dma1_arid),
    .araddr            (dma1_araddr),
    .arlen             (dma1_arlen),
    .arsize            (dma1_arsize),
    .arburst           (dma1_arburst),
    .arvalid           (dma1_arvalid),
    .arready           (dma1_arready),
    .rid               (dma1_rid),
    .rdata             (dma1_rdata),
    .rresp             (dma1_rresp),
    .rlast             (dma1_rlast),
    .rvalid            (dma1_rvalid),
    .rready            (dma1_rready),
    .line_valid        (line_valid[1]),
    .line_ready        (line_ready[1]),
    .line_write        (line_write[1]),
    .line_address      (line_address[1]),
    .line_slot         (line_slot[1]),
    .line_event_valid  (line_event_valid),
    .line_event_port   (line_event_port),
    .line_event_place  (line_event_place),
    .line_event_row    (line_event_row),
    .line_event_resp   (line_event_resp),
    .write_event_valid (write_event_valid),
    .write_event_port  (write_event_port),
    .write_event_index (write_event_index),
    .write_event_resp  (write_event_resp),
    .fail_valid        (fail_valid),
    .fail_port         (fail_port),
    .fail_write        (fail_write),
    .fail_index        (fail_index),
    .release_valid     (release_valid[1]),
    .release_row       (release_row[1]),
    .rr_request        (rr_request[1]),
    .rr_address        (rr_address[1]),
    .rr_grant          (rr_grant[1]),
    .rr_data           (rr_data),
    .wd_request        (wd_request[1]),
    .wd_address        (wd_address[1]),
    .wd_data           (wd_data[1]),
    .wd_strobe         (wd_strobe[1]),
    .wd_grant          (wd_grant[1]),
    .cfg_write_valid   (),
    .cfg_write_index   (),
    .cfg_write_data    (),
    .cfg_write_strobe  (),
    .cfg_read_valid    (),
    .cfg_read_index    (),
    .cfg_read_data     (32'd0)
  );

  iocu_dma_port #(
    .PORT_INDEX (2),
    .HAS_CONFIG (0)
  ) u_dma_port2 (
    .clk               (clk),
    .rst_n             (unit_reset_n[2]),
    .awid              (dma2_awid),
    .awaddr            (dma2_awaddr),
    .awlen             (dma2_awlen),
    .awsize            (dma2_awsize),
    .awburst           (dma2_awburst),
    .awvalid           (dma2_awvalid),
    .awready           (dma2_awready),
    .wdata             (dma2_wdata),
    .wstrb             (dma2_wstrb),
    .wlast             (dma2_wlast),
    .wvalid            (dma2_wvalid),
    .wready            (dma2_wready),
    .bid               (dma2_bid),
    .bresp             (dma2_bresp),
    .bvalid            (dma2_bvalid),
    .bready            (dma2_bready),
    .arid              (dma2_arid),
    .araddr            (dma2_araddr),
    .arlen             (dma2_arlen),
    .arsize            (dma2_arsize),
    .arburst           (dma2_arburst),
    .arvalid           (dma2_arvalid),
    .arready           (dma2_arready),
    .rid               (dma2_rid),
    .rdata             (dma2_rdata),
    .rresp             (dma2_rresp),
    .rlast             (dma2_rlast),
    .rvalid            (dma2_rvalid),
    .rready            (dma2_rready),
    .line_valid        (line_valid[2]),
    .line_ready        (line_ready[2]),
    .line_write        (line_write[2]),
    .line_address      (line_address[2]),
    .line_slot         (line_slot[2]),
    .line_event_valid  (line_event_valid),
    .line_event_port   (line_event_port),
    .line_event_place  (line_event_place),
    .line_event_row    (line_event_row),
    .line_event_resp   (line_event_resp),
    .write_event_valid (write_event_valid),
    .write_event_port  (write_event_port),
    .write_event_index (write_event_index),
    .write_event_resp  (write_event_resp),
    .fail_valid        (fail_valid),
    .fail_port         (fail_port),
    .fail_write        (fail_write),
    .fail_index        (fail_index),
    .release_valid     (release_valid[2]),
    .release_row       (release_row[2]),
    .rr_request        (rr_request[2]),
    .rr_address        (rr_address[2]),
    .rr_grant          (rr_grant[2]),
    .rr_data           (rr_data),
    .wd_request        (wd_request[2]),
    .wd_address        (wd_address[2]),
    .wd_data           (wd_data[2]),
    .wd_strobe         (wd_strobe[2]),
    .wd_grant          (wd_grant[2]),
    .cfg_write_valid   (),
    .cfg_write_index   (),
    .cfg_write_data    (),
    .cfg_write_strobe  (),
    .cfg_read_valid    (),
    .cfg_read_index    (),
    .cfg_read_data     (32'd0)
  );

  iocu_dma_port #(
    .PORT_INDEX (3),
    .HAS_CONFIG (0)
  ) u_dma_port3 (
    .clk               (clk),
    .rst_n             (unit_reset_n[3]),
    .awid              (dma3_awid),
    .awaddr            (dma3_awaddr),
    .awlen             (dma3_awlen),
    .awsize            (dma3_awsize),
    .awburst           (dma3_awburst),
    .awvalid           (dma3_awvalid),
    .awready           (dma3_awready),
    .wdata             (dma3_wdata),
    .wstrb             (dma3_wstrb),
    .wlast             (dma3_wlast),
    .wvalid            (dma3_wvalid),
    .wready            (dma3_wready),
    .bid               (dma3_bid),
    .bresp             (dma3_bresp),
    .bvalid            (dma3_bvalid),
    .bready            (dma3_bready),
    .arid              (dma3_arid),
    .araddr            (dma3_araddr),
    .arlen             (dma3_arlen),
    .arsize            (dma3_arsize),
    .arburst           (dma3_arburst),
    .arvalid           (dma3_arvalid),
    .arready           (dma3_arready),
    .rid               (dma3_rid),
    .rdata             (dma3_rdata),
    .rresp             (dma3_rresp),
    .rlast             (dma3_rlast),
    .rvalid            (dma3_rvalid),
    .rready            (dma3_rready),
    .line_valid        (line_valid[3]),
    .line_ready        (line_ready[3]),
    .line_write        (line_write[3]),
    .line_address      (line_address[3]),
    .line_slot         (line_slot[3]),
    .line_event_valid  (line_event_valid),
    .line_event_port   (line_event_port),
    .line_event_place  (line_event_place),
    .line_event_row    (line_event_row),
    .line_event_resp   (line_event_resp),
    .write_event_valid (write_event_valid),
    .write_event_port  (write_event_port),
    .write_event_index (write_event_index),
    .write_event_resp  (write_event_resp),
    .fail_valid        (fail_valid),
    .fail_port         (fail_port),
    .fail_write        (fail_write),
    .fail_index        (fail_index),
    .release_valid     (release_valid[3]),
    .release_row       (release_row[3]),
    .rr_request        (rr_request[3]),
    .rr_address        (rr_address[3]),
    .rr_grant          (rr_grant[3]),
    .rr_data           (rr_data),
    .wd_request        (wd_request[3]),
    .wd_address        (wd_address[3]),
    .wd_data           (wd_data[3]),
    .wd_strobe         (wd_strobe[3]),
    .wd_grant          (wd_grant[3]),
    .cfg_write_valid   (),
    .cfg_write_index   (),
    .cfg_write_data    (),
    .cfg_write_strobe  (),
    .cfg_read_valid    (),
    .cfg_read_index    (),
    .cfg_read_data     (32'd0)
  );

  iocu_dma_port #(
    .PORT_INDEX (4),
    .HAS_CONFIG (0)
  ) u_dma_port4 (
    .clk               (clk),
    .rst_n             (unit_reset_n[4]),
    .awid              (dma4_awid),
    .awaddr            (dma4_awaddr),
    .awlen             (dma4_awlen),
    .awsize            (dma4_awsize),
    .awburst           (dma4_awburst),
    .awvalid           (dma4_awvalid),
    .awready           (dma4_awready),
    .wdata             (dma4_wdata),
    .wstrb             (dma4_wstrb),
    .wlast             (dma4_wlast),
    .wvalid            (dma4_wvalid),
    .wready            (dma4_wready),
    .bid               (dma4_bid),
    .bresp             (dma4_bresp),
    .bvalid            (dma4_bvalid),
    .bready            (dma4_bready),
    .arid              (dma4_arid),
    .araddr            (dma4_araddr),
    .arlen             (dma4_arlen),
    .arsize            (dma4_arsize),
    .arburst           (dma4_arburst),
    .arvalid           (dma4_arvalid),
    .arready           (dma4_arready),
    .rid               (dma4_rid),
    .rdata             (dma4_rdata),
    .rresp             (dma4_rresp),
    .rlast             (dma4_rlast),
    .rvalid            (dma4_rvalid),
    .rready            (dma4_rready),
    .line_valid        (line_valid[4]),
    .line_ready        (line_ready[4]),
    .line_write        (line_write[4]),
    .line_address      (line_address[4]),
    .line_slot         (line_slot[4]),
    .line_event_valid  (line_event_valid),
    .line_event_port   (line_event_port),
    .line_event_place  (line_event_place),
    .line_event_row    (line_event_row),
    .line_event_resp   (line_event_resp),
    .write_event_valid (write_event_valid),
    .write_event_port  (write_event_port),
    .write_event_index (write_event_index),
    .write_event_resp  (write_event_resp),
    .fail_valid        (fail_valid),
    .fail_port         (fail_port),
    .fail_write        (fail_write),
    .fail_index        (fail_index),
    .release_valid     (release_valid[4]),
    .release_row       (release_row[4]),
    .rr_request        (rr_request[4]),
    .rr_address        (rr_address[4]),
    .rr_grant          (rr_grant[4]),
    .rr_data           (rr_data),
    .wd_request        (wd_request[4]),
    .wd_address        (wd_address[4]),
    .wd_data           (wd_data[4]),
    .wd_strobe         (wd_strobe[4]),
    .wd_grant          (wd_grant[4]),
    .cfg_write_valid   (),
    .cfg_write_index   (),
    .cfg_write_data    (),
    .cfg_write_strobe  (),
    .cfg_read_valid    (),
    .cfg_read_index    (),
    .cfg_read_data     (32'd0)
  );

  iocu_dma_port #(
    .PORT_INDEX (5),
    .HAS_CONFIG (0)
  ) u_dma_port5 (
    .clk               (clk),
    .rst_n             (unit_reset_n[5]),
    .awid              (dma5_awid),
    .awaddr            (dma5_awaddr),
    .awlen             (dma5_awlen),
    .awsize            (dma5_awsize),
    .awburst           (dma5_awburst),
    .awvalid           (dma5_awvalid),
    .awready           (dma5_awready),
    .wdata             (dma5_wdata),
    .wstrb             (dma5_wstrb),
    .wlast             (dma5_wlast),
    .wvalid            (dma5_wvalid),
    .wready            (dma5_wready),
    .bid               (dma5_bid),
    .bresp             (dma5_bresp),
    .bvalid            (dma5_bvalid),
    .bready            (dma5_bready),
    .arid              (dma5_arid),
    .araddr            (dma5_araddr),
    .arlen             (dma5_arlen),
    .arsize            (dma5_arsize),
    .arburst           (dma5_arburst),
    .arvalid           (dma5_arvalid),
    .arready           (dma5_arready),
    .rid               (dma5_rid),
    .rdata             (dma5_rdata),
    .rresp             (dma5_rresp),
    .rlast             (dma5_rlast),
    .rvalid            (dma5_rvalid),
    .rready            (dma5_rready),
    .line_valid        (line_valid[5]),
    .line_ready        (line_ready[5]),
    .line_write        (line_write[5]),
    .line_address      (line_address[5]),
    .line_slot         (line_slot[5]),
    .line_event_valid  (line_event_valid),
    .line_event_port   (line_event_port),
    .line_event_place  (line_event_place),
    .line_event_row    (line_event_row),
    .line_event_resp   (line_event_resp),
    .write_event_valid (write_event_valid),
    .write_event_port  (write_event_port),
    .write_event_index (write_event_index),
    .write_event_resp  (write_event_resp),
    .fail_valid        (fail_valid),
    .fail_port         (fail_port),
    .fail_write        (fail_write),
    .fail_index        (fail_index),
    .release_valid     (release_valid[5]),
    .release_row       (release_row[5]),
    .rr_request        (rr_request[5]),
    .rr_address        (rr_address[5]),
    .rr_grant          (rr_grant[5]),
    .rr_data           (rr_data),
    .wd_request        (wd_request[5]),
    .wd_address        (wd_address[5]),
    .wd_data           (wd_data[5]),
    .wd_strobe         (wd_strobe[5]),
    .wd_grant          (wd_grant[5]),
    .cfg_write_valid   (),
    .cfg_write_index   (),
    .cfg_write_data    (),
    .cfg_write_strobe  (),
    .cfg_read_valid    (),
    .cfg_read_index    (),
    .cfg_read_data     (32'd0)
  );

  iocu_config u_config (
    .clk              (clk),
    .rst_n            (unit_reset_n[UNIT_CONFIG]),
    .cfg_write_valid  (cfg_write_valid),
    .cfg_write_index  (cfg_write_index),
    .cfg_write_data   (cfg_write_data),
    .cfg_write_strobe (cfg_write_strobe),
    .cfg_read_valid   (cfg_read_valid),
    .cfg_read_index   (cfg_read_index),
    .cfg_read_data    (cfg_read_data),
    .core_weight      (core_weight),
    .dma_weight       (dma_weight),
    .retry_limit      (retry_limit),
    .backoff_cap      (backoff_cap),
    .entries_in_use   (entries_in_use),
    .retry_event      (retry_event),
    .fail_event       (fail_event)
  );

  // request pipeline
  logic                          dma_request_valid;
  logic                          dma_grant;
  logic [LINE_ADDRESS_WIDTH-1:0] dma_granted_address;
  logic                          dma_granted_write;
  logic [2:0]                    dma_granted_port;
  logic [2:0]                    dma_granted_slot;
  logic                          reentry_valid;
  logic [TAG_WIDTH-1:0]          reentry_tag;
  logic [CORES:0]                requester_allowed;
  logic                          granted_valid;
  logic                          granted_reentry;
  logic [TAG_WIDTH-1:0]          granted_tag;
  logic [LINE_ADDRESS_WIDTH-1:0] granted_address;
  logic [2:0]                    granted_command;
  logic [SOURCE_WIDTH-1:0]       granted_source;
  logic [2:0]                    granted_write_slot;
  logic                          allocate_valid;
  logic                          allocate_waiting;
  logic [TAG_WIDTH-1:0]          allocate_tag;
  logic [SNOOP_SLOTS-1:0]        held;

  iocu_dma_queue u_dma_queue (
    .clk             (clk),
    .rst_n           (unit_reset_n[UNIT_QUEUE]),
    .line_valid      (line_valid),
    .line_ready      (line_ready),
    .line_write      (line_write),
    .line_address    (line_address),
    .line_slot       (line_slot),
    .request_valid   (dma_request_valid),
    .grant           (dma_grant),
    .granted_address (dma_granted_address),
    .granted_write   (dma_granted_write),
    .granted_port    (dma_granted_port),
    .granted_slot    (dma_granted_slot)
  );

  iocu_arbiter u_arbiter (
    .clk                  (clk),
    .rst_n                (unit_reset_n[UNIT_ARBITER]),
    .core_request_valid   (core_request_valid),
    .core_request_address (core_request_address),
    .core_request_command (core_request_command),
    .core_credit          (core_credit),
    .dma_request_valid    (dma_request_valid),
    .dma_grant            (dma_grant),
    .dma_granted_address  (dma_granted_address),
    .dma_granted_write    (dma_granted_write),
    .dma_granted_port     (dma_granted_port),
    .dma_granted_slot     (dma_granted_slot),
    .reentry_valid        (reentry_valid),
    .reentry_tag          (reentry_tag),
    .core_weight          (core_weight),
    .dma_weight           (dma_weight),
    .requester_allowed    (requester_allowed),
    .granted_valid        (granted_valid),
    .granted_reentry      (granted_reentry),
    .granted_tag          (granted_tag),
    .granted_address      (granted_address),
    .granted_command      (granted_command),
    .granted_source       (granted_source),
    .granted_write_slot   (granted_write_slot)
  );

  // combined response
  logic                     response_valid;
  logic [TAG_WIDTH-1:0]     response_tag;
  logic [2:0]               response_kind;
  logic                     response_shared;
  logic [2:0]               response_core;
  logic [SLOT_WIDTH-1:0]    response_slot;
  logic                     response_convert;
  logic                     response_counted;
  logic [SNOOP_SLOTS-1:0]   retry_exhausted;
  logic                     slot_available;
  logic [SLOT_WIDTH-1:0]    free_slot;
  logic                     slot_allocate;

  iocu_retry_scheduler u_retry_scheduler (
    .clk              (clk),
    .rst_n            (unit_reset_n[UNIT_SCHEDULER]),
    .retry_limit      (retry_limit),
    .backoff_cap      (backoff_cap),
    .waiting          (held),
    .allocate_valid   (allocate_valid),
    .allocate_tag     (allocate_tag),
    .allocate_waiting (allocate_waiting),
    .response_valid   (response_valid),
    .response_tag     (response_tag),
    .response_kind    (response_kind),
    .response_counted (response_counted),
    .reentry_valid    (reentry_valid),
    .reentry_tag      (reentry_tag),
    .retry_exhausted  (retry_exhausted)
  );

  // tables and data movement
  logic [TRACKER_DEPTH-1:0]                         entry_match;
  logic [TRACKER_DEPTH-1:0][LINE_ADDRESS_WIDTH-1:0] entry_address;
  logic [TRACKER_DEPTH-1:0]                         entry_completing;
  logic                                             entry_move_valid;
  logic [ID_WIDTH-1:0]                              entry_move_id;
  logic [ROW_WIDTH-1:0]                             entry_move_row;
  logic                                             entry_move_tail;
  logic                                             entry_move_linked;
  logic [SLOT_INDEX_WIDTH-1:0]                      entry_move_successor;
  logic [TRACKER_DEPTH-1:0][ROW_WIDTH-1:0]          entry_row;
  logic [SNOOP_SLOTS-1:0]                           entry_wake;
  logic [RETURN_ROWS-1:0]                           row_match;
  logic [RETURN_ROWS-1:0][LINE_ADDRESS_WIDTH-1:0]   row_address;
  logic [RETURN_ROWS-1:0]                           row_completing;
  logic [SNOOP_SLOTS-1:0]                           row_wake;
  logic [TRACKER_DEPTH-1:0]                         link_entry;
  logic [RETURN_ROWS-1:0]                           link_row;
  logic [SLOT_INDEX_WIDTH-1:0]                      link_successor;
  logic [SNOOP_SLOTS-1:0][LINE_ADDRESS_WIDTH-1:0]   slot_address;
  logic [SNOOP_SLOTS-1:0][2:0]                      slot_command;
  logic [SNOOP_SLOTS-1:0][SOURCE_WIDTH-1:0]         slot_source;
  logic [SNOOP_SLOTS-1:0][2:0]                      slot_index;
  logic [SNOOP_SLOTS-1:0]                           slot_tail;
  logic [SNOOP_SLOTS-1:0]                           slot_linked;
  logic [SNOOP_SLOTS-1:0][SLOT_INDEX_WIDTH-1:0]     slot_successor;
  logic                                             read_request_valid;
  logic [SLOT_INDEX_WIDTH-1:0]                      read_request_slot;
  logic [LINE_ADDRESS_WIDTH-1:0]                    read_request_address;
  logic                                             read_row_available;
  logic [ROW_WIDTH-1:0]                             read_row;
  logic                                             read_moving;
  logic [SLOT_INDEX_WIDTH-1:0]                      read_moving_slot;
  logic [ID_WIDTH-1:0]                              read_moving_id;
  logic [ROW_WIDTH-1:0]                             read_moving_row;
  logic [LINE_ADDRESS_WIDTH-1:0]                    read_moving_address;
  logic                                             write_moving;
  logic [SLOT_INDEX_WIDTH-1:0]                      write_moving_slot;
  logic [ID_WIDTH-1:0]                              write_moving_id;
  logic [LINE_ADDRESS_WIDTH-1:0]                    write_moving_address;
  logic                                             write_request_valid;
  logic [SLOT_INDEX_WIDTH-1:0]                      write_request_slot;
  logic [LINE_ADDRESS_WIDTH-1:0]                    write_request_address;
  logic                                             write_command_use_slot;
  logic [SLOT_WIDTH-1:0]                            write_command_slot;
  logic                                             write_command_use_buffer;
  logic [WRITE_ROW_WIDTH-1:0]                       write_command_row;
  logic                                             write_command_room;
  logic                                             pull_issue_valid;
  logic [SLOT_INDEX_WIDTH-1:0]                      pull_issue_tag;
  logic                                             pull_issue_to_slot;
  logic [SLOT_WIDTH-1:0]                            pull_issue_slot;
  logic [ROW_WIDTH-1:0]                             pull_issue_row;
  logic                                             return_pull_allowed;
  logic                                             row_pull_waiting;
  logic                                             pull_row_available;
  logic [ROW_WIDTH-1:0]                             pull_row;
  logic                                             pull_done_valid;
  logic [TAG_WIDTH-1:0]                             pull_done_tag;
  logic                                             pull_done_row_valid;
  logic [ROW_WIDTH-1:0]                             pull_done_row;
  logic                                             pull_moving;
  logic [SLOT_INDEX_WIDTH-1:0]                      pull_moving_slot;
  logic [ROW_WIDTH-1:0]                             pull_moving_row;
  logic                                             fill_command_valid;
  logic [ROW_WIDTH-1:0]                             fill_command_row;
  logic [2:0]                                       fill_command_core;
  logic [SLOT_INDEX_WIDTH-1:0]                      fill_command_tag;
  logic                                             fill_command_ready;
  logic                                             fill_done_valid;
  logic [ROW_WIDTH-1:0]                             fill_done_row;
  logic                                             fill_released_valid;
  logic [TAG_WIDTH-1:0]                             fill_released_tag;
  logic [2:0]                                       fill_released_core;
  logic                                             beat_done_valid;
  logic [ID_WIDTH-1:0]                              beat_done_id;
  logic                                             write_response_valid;
  logic [ID_WIDTH-1:0]                              write_response_tag;
  logic [1:0]                                       write_response_resp;
  logic                                             w_valid;
  logic [DATA_WIDTH-1:0]                            w_data;
  logic [15:0]                                      w_strobe;
  logic                                             w_last;
  logic                                             w_ready;
  logic                                             read_beat_valid;
  logic [ROW_WIDTH-1:0]                             read_beat_row;
  logic [1:0]                                       read_beat_index;
  logic [DATA_WIDTH-1:0]                            read_beat_data;
  logic                                             read_beat_last;
  logic [1:0]                                       read_beat_resp;
  logic                                             read_written_valid;
  logic [ROW_WIDTH-1:0]                             read_written_row;
  logic [1:0]                                       read_written_resp;

  iocu_snoop_slots u_snoop_slots (
    .clk                      (clk),
    .rst_n                    (unit_reset_n[UNIT_SLOTS]),
    .scan_en                  (scan_en),
    .granted_valid            (granted_valid),
    .granted_reentry          (granted_reentry),
    .granted_tag              (granted_tag),
    .granted_address          (granted_address),
    .granted_command          (granted_command),
    .granted_source           (granted_source),
    .granted_index            (granted_write_slot),
    .requester_allowed        (requester_allowed),
    .snoop_valid              (cbus_snoop_valid),
    .snoop_address            (cbus_snoop_addr),
    .snoop_command            (cbus_snoop_cmd),
    .snoop_tag                (cbus_snoop_tag),
    .snoop_source             (cbus_snoop_source),
    .allocate_valid           (allocate_valid),
    .allocate_waiting         (allocate_waiting),
    .allocate_tag             (allocate_tag),
    .held                     (held),
    .response_valid           (response_valid),
    .response_tag             (response_tag),
    .response_kind            (response_kind),
    .response_core            (response_core),
    .response_slot            (response_slot),
    .response_convert         (response_convert),
    .entry_match              (entry_match),
    .entry_address            (entry_address),
    .entry_completing         (entry_completing),
    .entry_move_valid         (entry_move_valid),
    .entry_move_id            (entry_move_id),
    .entry_move_row           (entry_move_row),
    .row_match                (row_match),
    .row_address              (row_address),
    .row_completing           (row_completing),
    .wake                     (entry_wake | row_wake),
    .link_entry               (link_entry),
    .link_row                 (link_row),
    .link_successor           (link_successor),
    .slot_address             (slot_address),
    .slot_command             (slot_command),
    .slot_source              (slot_source),
    .slot_index               (slot_index),
    .slot_tail                (slot_tail),
    .slot_linked              (slot_linked),
    .slot_successor           (slot_successor),
    .read_request_valid       (read_request_valid),
    .read_request_slot        (read_request_slot),
    .read_request_address     (read_request_address),
    .read_moving              (read_moving),
    .read_moving_slot         (read_moving_slot),
    .read_moving_id           (read_moving_id),
    .write_moving             (write_moving),
    .write_moving_slot        (write_moving_slot),
    .write_moving_id          (write_moving_id),
    .write_request_valid        (write_request_valid),
    .write_request_slot         (write_request_slot),
    .write_request_address      (write_request_address),
    .write_command_use_slot     (write_command_use_slot),
    .write_command_slot         (write_command_slot),
    .write_command_use_buffer   (write_command_use_buffer),
    .write_command_row          (write_command_row),
    .pull_valid               (cbus_pull_valid),
    .pull_core                (cbus_pull_core),
    .pull_tag                 (cbus_pull_tag),
    .pull_issue_valid         (pull_issue_valid),
    .pull_issue_tag           (pull_issue_tag),
    .pull_issue_to_slot       (pull_issue_to_slot),
    .pull_issue_slot          (pull_issue_slot),
    .pull_issue_row           (pull_issue_row),
    .return_pull_allowed      (return_pull_allowed),
    .row_pull_waiting         (row_pull_waiting),
    .pull_row_available       (pull_row_available),
    .pull_row                 (pull_row),
    .pull_done_valid          (pull_done_valid),
    .pull_done_tag            (pull_done_tag),
    .pull_moving              (pull_moving),
    .pull_moving_slot         (pull_moving_slot),
    .pull_moving_row          (pull_moving_row),
    .fill_done_valid          (fill_released_valid),
    .fill_done_tag            (fill_released_tag),
    .fill_done_core           (fill_released_core),
    .fail_valid               (fail_valid),
    .fail_port                (fail_port),
    .fail_write               (fail_write),
    .fail_index               (fail_index)
  );

  iocu_tracker u_tracker (
    .clk                  (clk),
    .rst_n                (unit_reset_n[UNIT_TRACKER]),
    .scan_en              (scan_en),
    .read_moving          (read_moving),
    .read_moving_slot     (read_moving_slot),
    .read_moving_id       (read_moving_id),
    .read_moving_row      (read_moving_row),
    .read_moving_address  (read_moving_address),
    .write_moving         (write_moving),
    .write_moving_slot    (write_moving_slot),
    .write_moving_id      (write_moving_id),
    .write_moving_address (write_moving_address),
    .slot_command         (slot_command),
    .slot_source          (slot_source),
    .slot_index           (slot_index),
    .slot_tail            (slot_tail),
    .slot_linked          (slot_linked),
    .slot_successor       (slot_successor),
    .link_entry           (link_entry),
    .link_successor       (link_successor),
    .beat_done_valid      (beat_done_valid),
    .beat_done_id         (beat_done_id),
    .write_done_valid     (write_response_valid),
    .write_done_id        (write_response_tag),
    .write_done_resp      (write_response_resp),
    .entry_match          (entry_match),
    .entry_address        (entry_address),
    .entry_completing     (entry_completing),
    .entry_move_valid     (entry_move_valid),
    .entry_move_id        (entry_move_id),
    .entry_move_row       (entry_move_row),
    .entry_move_tail      (entry_move_tail),
    .entry_move_linked    (entry_move_linked),
    .entry_move_successor (entry_move_successor),
    .entry_row            (entry_row),
    .wake                 (entry_wake),
    .write_event_valid    (write_event_valid),
    .write_event_port     (write_event_port),
    .write_event_index    (write_event_index),
    .write_event_resp     (write_event_resp)
  );

  iocu_return_rows u_return_rows (
    .clk                  (clk),
    .rst_n                (unit_reset_n[UNIT_ROWS]),
    .scan_en              (scan_en),
    .read_row_available   (read_row_available),
    .read_row             (read_row),
    .pull_row_available   (pull_row_available),
    .pull_row             (pull_row),
    .slot_address         (slot_address),
    .slot_command         (slot_command),
    .slot_source          (slot_source),
    .slot_index           (slot_index),
    .slot_tail            (slot_tail),
    .slot_linked          (slot_linked),
    .slot_successor       (slot_successor),
    .read_moving          (read_moving),
    .read_moving_slot     (read_moving_slot),
    .read_moving_row      (read_moving_row),
    .read_moving_address  (read_moving_address),
    .pull_issue_valid     (pull_issue_valid),
    .pull_issue_to_slot   (pull_issue_to_slot),
    .pull_issue_tag       (pull_issue_tag),
    .entry_move_valid     (entry_move_valid),
    .entry_move_row       (entry_move_row),
    .entry_move_tail      (entry_move_tail),
    .entry_move_linked    (entry_move_linked),
    .entry_move_successor (entry_move_successor),
    .pull_moving          (pull_moving),
    .pull_moving_slot     (pull_moving_slot),
    .pull_moving_row      (pull_moving_row),
    .link_row             (link_row),
    .link_successor       (link_successor),
    .line_written_valid   (read_written_valid),
    .line_written_row     (read_written_row),
    .line_written_resp    (read_written_resp),
    .pull_done_valid      (pull_done_row_valid),
    .pull_done_row        (pull_done_row),
    .row_match            (row_match),
    .row_address          (row_address),
    .row_completing       (row_completing),
    .wake                 (row_wake),
    .fill_command_valid   (fill_command_valid),
    .fill_command_row     (fill_command_row),
    .fill_command_core    (fill_command_core),
    .fill_command_tag     (fill_command_tag),
    .fill_command_ready   (fill_command_ready),
    .fill_done_valid      (fill_done_valid),
    .fill_done_row        (fill_done_row),
    .fill_released_valid  (fill_released_valid),
    .fill_released_tag    (fill_released_tag),
    .fill_released_core   (fill_released_core),
    .line_event_valid     (line_event_valid),
    .line_event_port      (line_event_port),
    .line_event_place     (line_event_place),
    .line_event_row       (line_event_row),
    .line_event_resp      (line_event_resp),
    .release_valid        (release_valid),
    .release_row          (release_row)
  );

  iocu_snoop_combiner u_snoop_combiner (
    .clk                 (clk),
    .rst_n               (unit_reset_n[UNIT_COMBINER]),
    .snoop_valid         (cbus_snoop_valid),
    .snoop_tag           (cbus_snoop_tag),
    .snoop_command       (cbus_snoop_cmd),
    .snoop_source        (cbus_snoop_source),
    .core_snoop_response (core_snoop_response),
    .retry_exhausted     (retry_exhausted),
    .slot_available      (slot_available),
    .free_slot           (free_slot),
    .slot_allocate       (slot_allocate),
    .response_valid      (response_valid),
    .response_tag        (response_tag),
    .response_kind       (response_kind),
    .response_shared     (response_shared),
    .response_core       (response_core),
    .response_slot       (response_slot),
    .response_convert    (response_convert),
    .response_counted    (response_counted),
    .retry_event         (retry_event),
    .fail_event          (fail_event)
  );

  assign cbus_resp_valid = response_valid;
  assign cbus_resp_tag = response_tag;
  assign cbus_resp_kind = response_kind;
  assign cbus_resp_shared = response_shared;

  iocu_data_path u_data_path (
    .clk                      (clk),
    .rst_n                    (unit_reset_n[UNIT_DATA_PATH]),
    .scan_en                  (scan_en),
    .core_data_valid          (core_data_valid),
    .core_data                (core_data),
    .pull_issue_valid         (pull_issue_valid),
    .pull_issue_tag           (pull_issue_tag),
    .pull_issue_to_slot       (pull_issue_to_slot),
    .pull_issue_slot          (pull_issue_slot),
    .pull_issue_row           (pull_issue_row),
    .return_pull_allowed      (return_pull_allowed),
    .pull_done_valid          (pull_done_valid),
    .pull_done_tag            (pull_done_tag),
    .pull_done_row_valid      (pull_done_row_valid),
    .pull_done_row            (pull_done_row),
    .read_beat_valid          (read_beat_valid),
    .read_beat_row            (read_beat_row),
    .read_beat_index          (read_beat_index),
    .read_beat_data           (read_beat_data),
    .read_beat_last           (read_beat_last),
    .read_beat_resp           (read_beat_resp),
    .read_written_valid       (read_written_valid),
    .read_written_row         (read_written_row),
    .read_written_resp        (read_written_resp),
    .fill_command_valid       (fill_command_valid),
    .fill_command_row         (fill_command_row),
    .fill_command_tag         (fill_command_tag),
    .fill_command_core        (fill_command_core),
    .fill_command_ready       (fill_command_ready),
    .fill_valid               (cbus_fill_valid),
    .fill_core                (cbus_fill_core),
    .fill_tag                 (cbus_fill_tag),
    .fill_data                (cbus_fill_data),
    .fill_last                (cbus_fill_last),
    .fill_done_valid          (fill_done_valid),
    .fill_done_row            (fill_done_row),
    .rr_request               (rr_request),
    .rr_address               (rr_address),
    .rr_grant                 (rr_grant),
    .rr_data                  (rr_data),
    .wd_request               (wd_request),
    .wd_address               (wd_address),
    .wd_data                  (wd_data),
    .wd_strobe                (wd_strobe),
    .wd_grant                 (wd_grant),
    .write_command_valid      (write_moving),
    .write_command_use_slot   (write_command_use_slot),
    .write_command_slot       (write_command_slot),
    .write_command_use_buffer (write_command_use_buffer),
    .write_command_row        (write_command_row),
    .write_command_room       (write_command_room),
    .w_valid                  (w_valid),
    .w_data                   (w_data),
    .w_strobe                 (w_strobe),
    .w_last                   (w_last),
    .w_ready                  (w_ready),
    .slot_allocate            (slot_allocate),
    .slot_available           (slot_available),
    .free_slot                (free_slot)
  );

  iocu_mem_port u_mem_port (
    .clk                  (clk),
    .rst_n                (unit_reset_n[UNIT_MEMORY]),
    .read_request_valid   (read_request_valid),
    .read_request_slot    (read_request_slot),
    .read_request_address (read_request_address),
    .read_row_available   (read_row_available),
    .read_row             (read_row),
    .row_pull_waiting     (row_pull_waiting),
    .read_moving          (read_moving),
    .read_moving_slot     (read_moving_slot),
    .read_moving_id       (read_moving_id),
    .read_moving_row      (read_moving_row),
    .read_moving_address  (read_moving_address),
    .write_request_valid   (write_request_valid),
    .write_request_slot    (write_request_slot),
    .write_request_address (write_request_address),
    .write_command_room    (write_command_room),
    .write_moving         (write_moving),
    .write_moving_slot    (write_moving_slot),
    .write_moving_id      (write_moving_id),
    .write_moving_address (write_moving_address),
    .w_valid              (w_valid),
    .w_data               (w_data),
    .w_strobe             (w_strobe),
    .w_last               (w_last),
    .w_ready              (w_ready),
    .entry_row            (entry_row),
    .beat_done_valid      (beat_done_valid),
    .beat_done_id         (beat_done_id),
    .write_response_valid (write_response_valid),
    .write_response_tag   (write_response_tag),
    .write_response_resp  (write_response_resp),
    .entries_in_use       (entries_in_use),
    .read_beat_valid      (read_beat_valid),
    .read_beat_row        (read_beat_row),
    .read_beat_index      (read_beat_index),
    .read_beat_data       (read_beat_data),
    .read_beat_last       (read_beat_last),
    .read_beat_resp       (read_beat_resp),
    .mem_awid             (mem_awid),
    .mem_awaddr           (mem_awaddr),
    .mem_awlen            (mem_awlen),
    .mem_awsize           (mem_awsize),
    .mem_awburst          (mem_awburst),
    .mem_awvalid          (mem_awvalid),
    .mem_awready          (mem_awready),
    .mem_wdata            (mem_wdata),
    .mem_wstrb            (mem_wstrb),
    .mem_wlast            (mem_wlast),
    .mem_wvalid           (mem_wvalid),
    .mem_wready           (mem_wready),
    .mem_bid              (mem_bid),
    .mem_bresp            (mem_bresp),
    .mem_bvalid           (mem_bvalid),
    .mem_bready           (mem_bready),
    .mem_arid             (mem_arid),
    .mem_araddr           (mem_araddr),
    .mem_arlen            (mem_arlen),
    .mem_arsize           (mem_arsize),
    .mem_arburst          (mem_arburst),
    .mem_arvalid          (mem_arvalid),
    .mem_arready          (mem_arready),
    .mem_rid              (mem_rid),
    .mem_rdata            (mem_rdata),
    .mem_rresp            (mem_rresp),
    .mem_rlast            (mem_rlast),
    .mem_rvalid           (mem_rvalid),
    .mem_rready           (mem_rready)
  );

endmodule
