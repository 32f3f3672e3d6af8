// Self-checking top-level testbench of the IOCU
`timescale 1ns/1ps

module iocu_tb;
  import iocu_tb_pkg::*;

  // clocks, reset and scan
  logic core_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic scan_en = 0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // DMA ports
  logic [3:0] dma_awid [PORTS];
  logic [39:0] dma_awaddr [PORTS];
  logic [7:0] dma_awlen [PORTS];
  logic [2:0] dma_awsize [PORTS];
  logic [1:0] dma_awburst [PORTS];
  logic dma_awvalid [PORTS];
  logic dma_awready [PORTS];
  logic [127:0] dma_wdata [PORTS];
  logic [15:0] dma_wstrb [PORTS];
  logic dma_wlast [PORTS];
  logic dma_wvalid [PORTS];
  logic dma_wready [PORTS];
  logic [3:0] dma_bid [PORTS];
  logic [1:0] dma_bresp [PORTS];
  logic dma_bvalid [PORTS];
  logic dma_bready [PORTS];
  logic [3:0] dma_arid [PORTS];
  logic [39:0] dma_araddr [PORTS];
  logic [7:0] dma_arlen [PORTS];
  logic [2:0] dma_arsize [PORTS];
  logic [1:0] dma_arburst [PORTS];
  logic dma_arvalid [PORTS];
  logic dma_arready [PORTS];
  logic [3:0] dma_rid [PORTS];
  logic [127:0] dma_rdata [PORTS];
  logic [1:0] dma_rresp [PORTS];
  logic dma_rlast [PORTS];
  logic dma_rvalid [PORTS];
  logic dma_rready [PORTS];

  // memory port
  logic [4:0] mem_awid;
  logic [39:0] mem_awaddr;
  logic [7:0] mem_awlen;
  logic [2:0] mem_awsize;
  logic [1:0] mem_awburst;
  logic mem_awvalid;
  logic mem_awready = 0;
  logic [127:0] mem_wdata;
  logic [15:0] mem_wstrb;
  logic mem_wlast;
  logic mem_wvalid;
  logic mem_wready = 0;
  logic [4:0] mem_bid = '0;
  logic [1:0] mem_bresp = '0;
  logic mem_bvalid = 0;
  logic mem_bready;
  logic [4:0] mem_arid;
  logic [39:0] mem_araddr;
  logic [7:0] mem_arlen;
  logic [2:0] mem_arsize;
  logic [1:0] mem_arburst;
  logic mem_arvalid;
  logic mem_arready = 0;
  logic [4:0] mem_rid = '0;
  logic [127:0] mem_rdata = '0;
  logic [1:0] mem_rresp = '0;
  logic mem_rlast = 0;
  logic mem_rvalid = 0;
  logic mem_rready;

  // coherent bus
  logic core_req_valid [CORES];
  logic [33:0] core_req_addr [CORES];
  logic [1:0] core_req_cmd [CORES];
  logic core_req_credit [CORES];
  logic [1:0] core_snoop_resp [CORES];
  logic core_data_valid [CORES];
  logic [127:0] core_data [CORES];
  logic cbus_snoop_valid;
  logic [33:0] cbus_snoop_addr;
  logic [2:0] cbus_snoop_cmd;
  logic [4:0] cbus_snoop_tag;
  logic [3:0] cbus_snoop_source;
  logic cbus_resp_valid;
  logic [4:0] cbus_resp_tag;
  logic [2:0] cbus_resp_kind;
  logic cbus_resp_shared;
  logic cbus_pull_valid;
  logic [2:0] cbus_pull_core;
  logic [4:0] cbus_pull_tag;
  logic cbus_fill_valid;
  logic [2:0] cbus_fill_core;
  logic [4:0] cbus_fill_tag;
  logic [127:0] cbus_fill_data;
  logic cbus_fill_last;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      dma_awid[p] = '0;
      dma_awaddr[p] = '0;
      dma_awlen[p] = '0;
      dma_awsize[p] = '0;
      dma_awburst[p] = '0;
      dma_awvalid[p] = 0;
      dma_wdata[p] = '0;
      dma_wstrb[p] = '0;
      dma_wlast[p] = 0;
      dma_wvalid[p] = 0;
      dma_bready[p] = 0;
      dma_arid[p] = '0;
      dma_araddr[p] = '0;
      dma_arlen[p] = '0;
      dma_arsize[p] = '0;
      dma_arburst[p] = '0;
      dma_arvalid[p] = 0;
      dma_rready[p] = 0;
    end
    for (int c = 0; c < CORES; c++) begin
      core_req_valid[c] = 0;
      core_req_addr[c] = '0;
      core_req_cmd[c] = '0;
      core_snoop_resp[c] = '0;
      core_data_valid[c] = 0;
      core_data[c] = '0;
    end
  end

  iocu dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dma0_awid(dma_awid[0]),
    .dma0_awaddr(dma_awaddr[0]),
    .dma0_awlen(dma_awlen[0]),
    .dma0_awsize(dma_awsize[0]),
    .dma0_awburst(dma_awburst[0]),
    .dma0_awvalid(dma_awvalid[0]),
    .dma0_awready(dma_awready[0]),
    .dma0_wdata(dma_wdata[0]),
    .dma0_wstrb(dma_wstrb[0]),
    .dma0_wlast(dma_wlast[0]),
    .dma0_wvalid(dma_wvalid[0]),
    .dma0_wready(dma_wready[0]),
    .dma0_bid(dma_bid[0]),
    .dma0_bresp(dma_bresp[0]),
    .dma0_bvalid(dma_bvalid[0]),
    .dma0_bready(dma_bready[0]),
    .dma0_arid(dma_arid[0]),
    .dma0_araddr(dma_araddr[0]),
    .dma0_arlen(dma_arlen[0]),
    .dma0_arsize(dma_arsize[0]),
    .dma0_arburst(dma_arburst[0]),
    .dma0_arvalid(dma_arvalid[0]),
    .dma0_arready(dma_arready[0]),
    .dma0_rid(dma_rid[0]),
    .dma0_rdata(dma_rdata[0]),
    .dma0_rresp(dma_rresp[0]),
    .dma0_rlast(dma_rlast[0]),
    .dma0_rvalid(dma_rvalid[0]),
    .dma0_rready(dma_rready[0]),
    .dma1_awid(dma_awid[1]),
    .dma1_awaddr(dma_awaddr[1]),
    .dma1_awlen(dma_awlen[1]),
    .dma1_awsize(dma_awsize[1]),
    .dma1_awburst(dma_awburst[1]),
    .dma1_awvalid(dma_awvalid[1]),
    .dma1_awready(dma_awready[1]),
    .dma1_wdata(dma_wdata[1]),
    .dma1_wstrb(dma_wstrb[1]),
    .dma1_wlast(dma_wlast[1]),
    .dma1_wvalid(dma_wvalid[1]),
    .dma1_wready(dma_wready[1]),
    .dma1_bid(dma_bid[1]),
    .dma1_bresp(dma_bresp[1]),
    .dma1_bvalid(dma_bvalid[1]),
    .dma1_bready(dma_bready[1]),
    .dma1_arid(dma_arid[1]),
    .dma1_araddr(dma_araddr[1]),
    .dma1_arlen(dma_arlen[1]),
    .dma1_arsize(dma_arsize[1]),
    .dma1_arburst(dma_arburst[1]),
    .dma1_arvalid(dma_arvalid[1]),
    .dma1_arready(dma_arready[1]),
    .dma1_rid(dma_rid[1]),
    .dma1_rdata(dma_rdata[1]),
    .dma1_rresp(dma_rresp[1]),
    .dma1_rlast(dma_rlast[1]),
    .dma1_rvalid(dma_rvalid[1]),
    .dma1_rready(dma_rready[1]),
    .dma2_awid(dma_awid[2]),
    .dma2_awaddr(dma_awaddr[2]),
    .dma2_awlen(dma_awlen[2]),
    .dma2_awsize(dma_awsize[2]),
    .dma2_awburst(dma_awburst[2]),
    .dma2_awvalid(dma_awvalid[2]),
    .dma2_awready(dma_awready[2]),
    .dma2_wdata(dma_wdata[2]),
    .dma2_wstrb(dma_wstrb[2]),
    .dma2_wlast(dma_wlast[2]),
    .dma2_wvalid(dma_wvalid[2]),
    .dma2_wready(dma_wready[2]),
    .dma2_bid(dma_bid[2]),
    .dma2_bresp(dma_bresp[2]),
    .dma2_bvalid(dma_bvalid[2]),
    .dma2_bready(dma_bready[2]),
    .dma2_arid(dma_arid[2]),
    .dma2_araddr(dma_araddr[2]),
    .dma2_arlen(dma_arlen[2]),
    .dma2_arsize(dma_arsize[2]),
    .dma2_arburst(dma_arburst[2]),
    .dma2_arvalid(dma_arvalid[2]),
    .dma2_arready(dma_arready[2]),
    .dma2_rid(dma_rid[2]),
    .dma2_rdata(dma_rdata[2]),
    .dma2_rresp(dma_rresp[2]),
    .dma2_rlast(dma_rlast[2]),
    .dma2_rvalid(dma_rvalid[2]),
    .dma2_rready(dma_rready[2]),
    .dma3_awid(dma_awid[3]),
    .dma3_awaddr(dma_awaddr[3]),
    .dma3_awlen(dma_awlen[3]),
    .dma3_awsize(dma_awsize[3]),
    .dma3_awburst(dma_awburst[3]),
    .dma3_awvalid(dma_awvalid[3]),
    .dma3_awready(dma_awready[3]),
    .dma3_wdata(dma_wdata[3]),
    .dma3_wstrb(dma_wstrb[3]),
    .dma3_wlast(dma_wlast[3]),
    .dma3_wvalid(dma_wvalid[3]),
    .dma3_wready(dma_wready[3]),
    .dma3_bid(dma_bid[3]),
    .dma3_bresp(dma_bresp[3]),
    .dma3_bvalid(dma_bvalid[3]),
    .dma3_bready(dma_bready[3]),
    .dma3_arid(dma_arid[3]),
    .dma3_araddr(dma_araddr[3]),
    .dma3_arlen(dma_arlen[3]),
    .dma3_arsize(dma_arsize[3]),
    .dma3_arburst(dma_arburst[3]),
    .dma3_arvalid(dma_arvalid[3]),
    .dma3_arready(dma_arready[3]),
    .dma3_rid(dma_rid[3]),
    .dma3_rdata(dma_rdata[3]),
    .dma3_rresp(dma_rresp[3]),
    .dma3_rlast(dma_rlast[3]),
    .dma3_rvalid(dma_rvalid[3]),
    .dma3_rready(dma_rready[3]),
    .dma4_awid(dma_awid[4]),
    .dma4_awaddr(dma_awaddr[4]),
    .dma4_awlen(dma_awlen[4]),
    .dma4_awsize(dma_awsize[4]),
    .dma4_awburst(dma_awburst[4]),
    .dma4_awvalid(dma_awvalid[4]),
    .dma4_awready(dma_awready[4]),
    .dma4_wdata(dma_wdata[4]),
    .dma4_wstrb(dma_wstrb[4]),
    .dma4_wlast(dma_wlast[4]),
    .dma4_wvalid(dma_wvalid[4]),
    .dma4_wready(dma_wready[4]),
    .dma4_bid(dma_bid[4]),
    .dma4_bresp(dma_bresp[4]),
    .dma4_bvalid(dma_bvalid[4]),
    .dma4_bready(dma_bready[4]),
    .dma4_arid(dma_arid[4]),
    .dma4_araddr(dma_araddr[4]),
    .dma4_arlen(dma_arlen[4]),
    .dma4_arsize(dma_arsize[4]),
    .dma4_arburst(dma_arburst[4]),
    .dma4_arvalid(dma_arvalid[4]),
    .dma4_arready(dma_arready[4]),
    .dma4_rid(dma_rid[4]),
    .dma4_rdata(dma_rdata[4]),
    .dma4_rresp(dma_rresp[4]),
    .dma4_rlast(dma_rlast[4]),
    .dma4_rvalid(dma_rvalid[4]),
    .dma4_rready(dma_rready[4]),
    .dma5_awid(dma_awid[5]),
    .dma5_awaddr(dma_awaddr[5]),
    .dma5_awlen(dma_awlen[5]),
    .dma5_awsize(dma_awsize[5]),
    .dma5_awburst(dma_awburst[5]),
    .dma5_awvalid(dma_awvalid[5]),
    .dma5_awready(dma_awready[5]),
    .dma5_wdata(dma_wdata[5]),
    .dma5_wstrb(dma_wstrb[5]),
    .dma5_wlast(dma_wlast[5]),
    .dma5_wvalid(dma_wvalid[5]),
    .dma5_wready(dma_wready[5]),
    .dma5_bid(dma_bid[5]),
    .dma5_bresp(dma_bresp[5]),
    .dma5_bvalid(dma_bvalid[5]),
    .dma5_bready(dma_bready[5]),
    .dma5_arid(dma_arid[5]),
    .dma5_araddr(dma_araddr[5]),
    .dma5_arlen(dma_arlen[5]),
    .dma5_arsize(dma_arsize[5]),
    .dma5_arburst(dma_arburst[5]),
    .dma5_arvalid(dma_arvalid[5]),
    .dma5_arready(dma_arready[5]),
    .dma5_rid(dma_rid[5]),
    .dma5_rdata(dma_rdata[5]),
    .dma5_rresp(dma_rresp[5]),
    .dma5_rlast(dma_rlast[5]),
    .dma5_rvalid(dma_rvalid[5]),
    .dma5_rready(dma_rready[5]),
    .mem_awid(mem_awid),
    .mem_awaddr(mem_awaddr),
    .mem_awlen(mem_awlen),
    .mem_awsize(mem_awsize),
    .mem_awburst(mem_awburst),
    .mem_awvalid(mem_awvalid),
    .mem_awready(mem_awready),
    .mem_wdata(mem_wdata),
    .mem_wstrb(mem_wstrb),
    .mem_wlast(mem_wlast),
    .mem_wvalid(mem_wvalid),
    .mem_wready(mem_wready),
    .mem_bid(mem_bid),
    .mem_bresp(mem_bresp),
    .mem_bvalid(mem_bvalid),
    .mem_bready(mem_bready),
    .mem_arid(mem_arid),
    .mem_araddr(mem_araddr),
    .mem_arlen(mem_arlen),
    .mem_arsize(mem_arsize),
    .mem_arburst(mem_arburst),
    .mem_arvalid(mem_arvalid),
    .mem_arready(mem_arready),
    .mem_rid(mem_rid),
    .mem_rdata(mem_rdata),
    .mem_rresp(mem_rresp),
    .mem_rlast(mem_rlast),
    .mem_rvalid(mem_rvalid),
    .mem_rready(mem_rready),
    .cbus0_req_valid(core_req_valid[0]),
    .cbus0_req_addr(core_req_addr[0]),
    .cbus0_req_cmd(core_req_cmd[0]),
    .cbus0_req_credit(core_req_credit[0]),
    .cbus0_snoop_resp(core_snoop_resp[0]),
    .cbus0_data_valid(core_data_valid[0]),
    .cbus0_data(core_data[0]),
    .cbus1_req_valid(core_req_valid[1]),
    .cbus1_req_addr(core_req_addr[1]),
    .cbus1_req_cmd(core_req_cmd[1]),
    .cbus1_req_credit(core_req_credit[1]),
    .cbus1_snoop_resp(core_snoop_resp[1]),
    .cbus1_data_valid(core_data_valid[1]),
    .cbus1_data(core_data[1]),
    .cbus2_req_valid(core_req_valid[2]),
    .cbus2_req_addr(core_req_addr[2]),
    .cbus2_req_cmd(core_req_cmd[2]),
    .cbus2_req_credit(core_req_credit[2]),
    .cbus2_snoop_resp(core_snoop_resp[2]),
    .cbus2_data_valid(core_data_valid[2]),
    .cbus2_data(core_data[2]),
    .cbus3_req_valid(core_req_valid[3]),
    .cbus3_req_addr(core_req_addr[3]),
    .cbus3_req_cmd(core_req_cmd[3]),
    .cbus3_req_credit(core_req_credit[3]),
    .cbus3_snoop_resp(core_snoop_resp[3]),
    .cbus3_data_valid(core_data_valid[3]),
    .cbus3_data(core_data[3]),
    .cbus4_req_valid(core_req_valid[4]),
    .cbus4_req_addr(core_req_addr[4]),
    .cbus4_req_cmd(core_req_cmd[4]),
    .cbus4_req_credit(core_req_credit[4]),
    .cbus4_snoop_resp(core_snoop_resp[4]),
    .cbus4_data_valid(core_data_valid[4]),
    .cbus4_data(core_data[4]),
    .cbus5_req_valid(core_req_valid[5]),
    .cbus5_req_addr(core_req_addr[5]),
    .cbus5_req_cmd(core_req_cmd[5]),
    .cbus5_req_credit(core_req_credit[5]),
    .cbus5_snoop_resp(core_snoop_resp[5]),
    .cbus5_data_valid(core_data_valid[5]),
    .cbus5_data(core_data[5]),
    .cbus6_req_valid(core_req_valid[6]),
    .cbus6_req_addr(core_req_addr[6]),
    .cbus6_req_cmd(core_req_cmd[6]),
    .cbus6_req_credit(core_req_credit[6]),
    .cbus6_snoop_resp(core_snoop_resp[6]),
    .cbus6_data_valid(core_data_valid[6]),
    .cbus6_data(core_data[6]),
    .cbus7_req_valid(core_req_valid[7]),
    .cbus7_req_addr(core_req_addr[7]),
    .cbus7_req_cmd(core_req_cmd[7]),
    .cbus7_req_credit(core_req_credit[7]),
    .cbus7_snoop_resp(core_snoop_resp[7]),
    .cbus7_data_valid(core_data_valid[7]),
    .cbus7_data(core_data[7]),
    .cbus_snoop_valid(cbus_snoop_valid),
    .cbus_snoop_addr(cbus_snoop_addr),
    .cbus_snoop_cmd(cbus_snoop_cmd),
    .cbus_snoop_tag(cbus_snoop_tag),
    .cbus_snoop_source(cbus_snoop_source),
    .cbus_resp_valid(cbus_resp_valid),
    .cbus_resp_tag(cbus_resp_tag),
    .cbus_resp_kind(cbus_resp_kind),
    .cbus_resp_shared(cbus_resp_shared),
    .cbus_pull_valid(cbus_pull_valid),
    .cbus_pull_core(cbus_pull_core),
    .cbus_pull_tag(cbus_pull_tag),
    .cbus_fill_valid(cbus_fill_valid),
    .cbus_fill_core(cbus_fill_core),
    .cbus_fill_tag(cbus_fill_tag),
    .cbus_fill_data(cbus_fill_data),
    .cbus_fill_last(cbus_fill_last)
  );

  // ------------------------------------------------------------------
  // models

  iocu_ref_model score;
  iocu_core_model cores[CORES];
  iocu_dma_master ports[PORTS];
  iocu_mem_model memory;
  iocu_channel_checker r_checker[PORTS];
  iocu_channel_checker b_checker[PORTS];
  iocu_channel_checker ar_checker;
  iocu_channel_checker aw_checker;
  iocu_channel_checker w_checker;
  bit models_ready = 0;

  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.176;
  int max_cycles = 40000;
  int stall_limit = 3000;

  // clocks: core_clk at the period given, scan_clk at 10 ns with scan held off
  // Clearing a run flag stops its clock low, for the shift-mode case.
  bit core_clk_running = 1;
  bit scan_clk_running = 1;

  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    half = period_ns / 2.0;
    forever begin
      #(half);
      if (core_clk_running || core_clk)
        core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #5.0;
      if (scan_clk_running)
        scan_clk = ~scan_clk;
    end
  end

  // ------------------------------------------------------------------
  // cycle step: sample every output, run the models, drive the inputs

  int cycle = 0;
  int since_release = -1;
  int fall_edges = 0;
  bit quiet_due = 0;
  bit in_reset = 1;
  bit reset_acted = 0;
  int edge0_cycle = 0;
  bit first_access_mode = 0;
  int resets_seen = 0;
  int power_up_edges = 3;

  function automatic void check_quiet(int now);
    string loud = "";
    for (int p = 0; p < PORTS; p++) begin
      if (dma_awready[p] !== 1'b0) loud = {loud, $sformatf(" dma%0d_awready", p)};
      if (dma_wready[p] !== 1'b0) loud = {loud, $sformatf(" dma%0d_wready", p)};
      if (dma_bvalid[p] !== 1'b0) loud = {loud, $sformatf(" dma%0d_bvalid", p)};
      if (dma_arready[p] !== 1'b0) loud = {loud, $sformatf(" dma%0d_arready", p)};
      if (dma_rvalid[p] !== 1'b0) loud = {loud, $sformatf(" dma%0d_rvalid", p)};
    end
    for (int c = 0; c < CORES; c++)
      if (core_req_credit[c] !== 1'b0) loud = {loud, $sformatf(" cbus%0d_req_credit", c)};
    if (mem_arvalid !== 1'b0) loud = {loud, " mem_arvalid"};
    if (mem_awvalid !== 1'b0) loud = {loud, " mem_awvalid"};
    if (mem_wvalid !== 1'b0) loud = {loud, " mem_wvalid"};
    if (mem_rready !== 1'b0) loud = {loud, " mem_rready"};
    if (mem_bready !== 1'b0) loud = {loud, " mem_bready"};
    if (cbus_snoop_valid !== 1'b0) loud = {loud, " cbus_snoop_valid"};
    if (cbus_resp_valid !== 1'b0) loud = {loud, " cbus_resp_valid"};
    if (cbus_pull_valid !== 1'b0) loud = {loud, " cbus_pull_valid"};
    if (cbus_fill_valid !== 1'b0) loud = {loud, " cbus_fill_valid"};
    if (loud != "")
      fail($sformatf("in reset (or before edge RESET_CYCLES after it) these are not 0:%s", loud));
  endfunction

  function automatic void check_known(int now);
    string unknown = "";
    for (int p = 0; p < PORTS; p++) begin
      if ($isunknown({dma_awready[p], dma_wready[p], dma_bvalid[p], dma_arready[p], dma_rvalid[p]}))
        unknown = {unknown, $sformatf(" dma%0d ready/valid", p)};
      if (dma_rvalid[p] === 1'b1 && $isunknown({dma_rid[p], dma_rresp[p], dma_rlast[p]}))
        unknown = {unknown, $sformatf(" dma%0d R control", p)};
      if (dma_bvalid[p] === 1'b1 && $isunknown({dma_bid[p], dma_bresp[p]}))
        unknown = {unknown, $sformatf(" dma%0d B control", p)};
    end
    for (int c = 0; c < CORES; c++)
      if ($isunknown(core_req_credit[c]))
        unknown = {unknown, $sformatf(" cbus%0d_req_credit", c)};
    if ($isunknown({mem_arvalid, mem_awvalid, mem_wvalid, mem_rready, mem_bready}))
      unknown = {unknown, " mem valid/ready"};
    if (mem_arvalid === 1'b1 && $isunknown({mem_arid, mem_araddr, mem_arlen, mem_arsize, mem_arburst}))
      unknown = {unknown, " mem AR"};
    if (mem_awvalid === 1'b1 && $isunknown({mem_awid, mem_awaddr, mem_awlen, mem_awsize, mem_awburst}))
      unknown = {unknown, " mem AW"};
    if (mem_wvalid === 1'b1 && $isunknown({mem_wstrb, mem_wlast}))
      unknown = {unknown, " mem W control"};
    if ($isunknown({cbus_snoop_valid, cbus_resp_valid, cbus_pull_valid, cbus_fill_valid}))
      unknown = {unknown, " cbus valids"};
    if (cbus_snoop_valid === 1'b1 && $isunknown({cbus_snoop_addr, cbus_snoop_cmd, cbus_snoop_tag, cbus_snoop_source}))
      unknown = {unknown, " snoop fields"};
    if (cbus_resp_valid === 1'b1 && $isunknown({cbus_resp_tag, cbus_resp_kind, cbus_resp_shared}))
      unknown = {unknown, " response fields"};
    if (cbus_pull_valid === 1'b1 && $isunknown({cbus_pull_core, cbus_pull_tag}))
      unknown = {unknown, " pull fields"};
    if (cbus_fill_valid === 1'b1 && $isunknown({cbus_fill_core, cbus_fill_tag, cbus_fill_last}))
      unknown = {unknown, " fill fields"};
    if (unknown != "")
      fail($sformatf("unknown control outputs after reset:%s", unknown));
  endfunction

  function automatic void reset_models();
    memory.reset();
    score.reset();
    for (int c = 0; c < CORES; c++)
      cores[c].reset();
    for (int p = 0; p < PORTS; p++) begin
      ports[p].reset();
      r_checker[p].reset();
      b_checker[p].reset();
    end
    ar_checker.reset();
    aw_checker.reset();
    w_checker.reset();
  endfunction

  function automatic void step_models(int now);
    memory.step(now, mem_arvalid, int'(mem_arid), mem_araddr, int'(mem_arlen), int'(mem_arsize), int'(mem_arburst),
                mem_awvalid, int'(mem_awid), mem_awaddr, int'(mem_awlen), int'(mem_awsize), int'(mem_awburst),
                mem_wvalid, mem_wdata, mem_wstrb, mem_wlast, mem_rready, mem_bready);
    score.bus_step(now, cbus_snoop_valid, cbus_snoop_addr, int'(cbus_snoop_cmd), int'(cbus_snoop_tag), int'(cbus_snoop_source),
                   cbus_resp_valid, int'(cbus_resp_tag), int'(cbus_resp_kind), cbus_resp_shared,
                   cbus_pull_valid, int'(cbus_pull_core), int'(cbus_pull_tag),
                   cbus_fill_valid, int'(cbus_fill_core), int'(cbus_fill_tag), cbus_fill_data, cbus_fill_last);
    for (int p = 0; p < PORTS; p++)
      ports[p].step(now, dma_arready[p], dma_awready[p], dma_wready[p],
                    dma_rvalid[p], int'(dma_rid[p]), dma_rdata[p], dma_rresp[p], dma_rlast[p],
                    dma_bvalid[p], int'(dma_bid[p]), dma_bresp[p]);
    for (int c = 0; c < CORES; c++)
      cores[c].step(now, core_req_credit[c]);

    for (int p = 0; p < PORTS; p++) begin
      r_checker[p].check(dma_rvalid[p], dma_rready[p], 256'({dma_rid[p], dma_rdata[p], dma_rresp[p], dma_rlast[p]}));
      b_checker[p].check(dma_bvalid[p], dma_bready[p], 256'({dma_bid[p], dma_bresp[p]}));
    end
    ar_checker.check(mem_arvalid, mem_arready, 256'({mem_arid, mem_araddr, mem_arlen, mem_arsize, mem_arburst}));
    aw_checker.check(mem_awvalid, mem_awready, 256'({mem_awid, mem_awaddr, mem_awlen, mem_awsize, mem_awburst}));
    w_checker.check(mem_wvalid, mem_wready, 256'({mem_wdata, mem_wstrb, mem_wlast}));

    if (now % 64 == 0)
      score.check_caches();
  endfunction

  function automatic void drive_models();
    for (int p = 0; p < PORTS; p++) begin
      dma_arvalid[p] = ports[p].arvalid;
      dma_arid[p] = ports[p].arid;
      dma_araddr[p] = ports[p].araddr;
      dma_arlen[p] = ports[p].arlen;
      dma_arsize[p] = ports[p].arsize;
      dma_arburst[p] = ports[p].arburst;
      dma_awvalid[p] = ports[p].awvalid;
      dma_awid[p] = ports[p].awid;
      dma_awaddr[p] = ports[p].awaddr;
      dma_awlen[p] = ports[p].awlen;
      dma_awsize[p] = ports[p].awsize;
      dma_awburst[p] = ports[p].awburst;
      dma_wvalid[p] = ports[p].wvalid;
      dma_wdata[p] = ports[p].wdata;
      dma_wstrb[p] = ports[p].wstrb;
      dma_wlast[p] = ports[p].wlast;
      dma_rready[p] = ports[p].rready;
      dma_bready[p] = ports[p].bready;
    end
    for (int c = 0; c < CORES; c++) begin
      core_req_valid[c] = cores[c].req_valid;
      core_req_addr[c] = cores[c].req_addr;
      core_req_cmd[c] = cores[c].req_cmd;
      core_snoop_resp[c] = cores[c].snoop_resp;
      core_data_valid[c] = cores[c].data_valid;
      core_data[c] = cores[c].data_out;
    end
    mem_arready = memory.arready;
    mem_awready = memory.awready;
    mem_wready = memory.wready;
    mem_rvalid = memory.rvalid;
    mem_rid = memory.rid;
    mem_rdata = memory.rdata;
    mem_rresp = memory.rresp;
    mem_rlast = memory.rlast;
    mem_bvalid = memory.bvalid;
    mem_bid = memory.bid;
    mem_bresp = memory.bresp;
  endfunction

  // every master is reset with the block, so every input is idle
  function automatic void drive_idle();
    for (int p = 0; p < PORTS; p++) begin
      dma_arvalid[p] = 0;
      dma_awvalid[p] = 0;
      dma_wvalid[p] = 0;
      dma_rready[p] = 0;
      dma_bready[p] = 0;
    end
    for (int c = 0; c < CORES; c++) begin
      core_req_valid[c] = 0;
      core_snoop_resp[c] = '0;
      core_data_valid[c] = 0;
    end
    mem_arready = 0;
    mem_awready = 0;
    mem_wready = 0;
    mem_rvalid = 0;
    mem_bvalid = 0;
  endfunction

  // inputs change at the falling edge, half a cycle clear of the block's sampling edge
  always @(negedge core_clk)
    if (models_ready) begin
      if (in_reset)
        drive_idle();
      else
        drive_models();
    end

  always @(posedge core_clk) begin : step
    int now;
    now = cycle - 1;
    cycle_now = now;
    time_now_ns = $realtime;
    if (models_ready) begin
      if (quiet_due)
        check_quiet(now);
      if (reset_acted)
        check_known(now);

      if (!core_rst_n) begin
        fall_edges++;
        since_release = -1;
        if (!in_reset) begin
          reset_models();
          resets_seen++;
        end
        in_reset = 1;
        // at power-up the registered reset stages start unknown and have no fall to count from
        quiet_due = fall_edges >= (resets_seen == 0 ? power_up_edges : 2);
        if (quiet_due)
          reset_acted = 1;
      end else begin
        since_release++;
        fall_edges = 0;
        in_reset = 0;
        if (since_release == 0) begin
          edge0_cycle = cycle;
          if (first_access_mode)
            for (int p = 0; p < PORTS; p++)
              ports[p].earliest_valid = cycle + RESET_CYCLES;
        end
        quiet_due = since_release < RESET_CYCLES;

        // the two credits of every core in the cycles of edges RESET_CYCLES and RESET_CYCLES + 1
        if (since_release == RESET_CYCLES + 1 || since_release == RESET_CYCLES + 2)
          for (int c = 0; c < CORES; c++)
            if (core_req_credit[c] !== 1'b1)
              fail($sformatf("cbus%0d_req_credit is %b in the cycle of edge %0d after reset; every core gets a credit there",
                             c, core_req_credit[c], since_release - 1));
        if (since_release >= RESET_CYCLES + 1 && (mem_rready !== 1'b1 || mem_bready !== 1'b1))
          fail($sformatf("mem_rready %b and mem_bready %b; both must be 1 whenever the block is out of reset", mem_rready, mem_bready));

        step_models(now);
      end

      // watchdogs
      if (now > max_cycles) begin
        fail($sformatf("watchdog: the run passed %0d cycles", max_cycles));
        finish_run_now();
      end
      if (!in_reset && !all_idle() && now - score.last_progress > stall_limit) begin
        fail($sformatf("watchdog: nothing moved for %0d cycles with work outstanding (%0d entries in use)",
                       stall_limit, score.entries_in_use()));
        finish_run_now();
      end
      if (error_count > 200)
        finish_run_now();
    end
    cycle++;
  end

  // ------------------------------------------------------------------
  // run helpers

  function automatic bit all_idle();
    if (!score.idle() || !memory.idle())
      return 0;
    for (int c = 0; c < CORES; c++)
      if (!cores[c].idle())
        return 0;
    for (int p = 0; p < PORTS; p++)
      if (!ports[p].idle() || ports[p].ar_queue.size() != 0 || ports[p].aw_queue.size() != 0)
        return 0;
    return 1;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_idle(int limit, string what);
    int waited = 0;
    while (!all_idle() && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (!all_idle())
      fail($sformatf("%s: not idle after %0d cycles (%0d entries in use)", what, limit, score.entries_in_use()));
  endtask

  task automatic wait_burst(iocu_dma_burst b, int limit);
    int waited = 0;
    while (!b.done && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (!b.done)
      fail($sformatf("burst at %h of port %0d not finished after %0d cycles", b.addr, b.port, limit));
  endtask

  int case_errors = 0;
  string case_name = "";
  string cases_run = "";

  function automatic void case_start(string name);
    case_name = name;
    case_errors = error_count;
    cases_run = {cases_run, " ", name};
    score.grants.start_case();
    $display("RUN case %s starts in cycle %0d", name, cycle);
  endfunction

  function automatic void case_end(bit extra_ok = 1, string why = "");
    if (error_count == case_errors && extra_ok)
      $display("CASE %s PASS", case_name);
    else begin
      if (!extra_ok)
        fail($sformatf("case %s: %s", case_name, why));
      $display("CASE %s FAIL", case_name);
    end
  endfunction

  function automatic laddr_t hot_line(int index);
    return 34'h0010_0000 + laddr_t'(index * 3);
  endfunction

  function automatic laddr_t case_line(int index);
    return 34'h0020_0000 + laddr_t'(index * 5);
  endfunction

  // traffic profiles
  // every core draws from the shared lines and from private_lines of its own
  function automatic void traffic(bit on, int hot_lines, int dma_hot_percent, bit rough, int private_lines = 0);
    laddr_t lines[$];
    for (int i = 0; i < hot_lines; i++)
      lines.push_back(hot_line(i));
    for (int c = 0; c < CORES; c++) begin
      laddr_t own[$] = lines;
      for (int i = 0; i < private_lines; i++)
        own.push_back(34'h0018_0000 + laddr_t'(c * 4096 + i));
      cores[c].random_on = on;
      cores[c].set_hot(own);
      cores[c].garbage = rough;
      cores[c].retry_percent = rough ? 1 : 0;
      cores[c].request_percent = 100;
    end
    for (int p = 0; p < PORTS; p++) begin
      ports[p].random_on = on;
      ports[p].set_hot(lines);
      ports[p].hot_percent = dma_hot_percent;
      ports[p].stream_base = 40'h40_0000_0000 + 40'(p) * 40'h0100_0000;
      ports[p].wide_pages = rough;
      ports[p].issue_percent = rough ? 70 : 100;
      ports[p].wvalid_percent = rough ? 80 : 100;
      ports[p].rready_percent = rough ? 85 : 100;
      ports[p].bready_percent = rough ? 85 : 100;
      ports[p].strobe_percent = rough ? 60 : 90;
    end
    memory.ready_percent = rough ? 85 : 100;
    memory.interleave = rough;
  endfunction

  function automatic void stop_traffic();
    for (int c = 0; c < CORES; c++)
      cores[c].random_on = 0;
    for (int p = 0; p < PORTS; p++)
      ports[p].random_on = 0;
  endfunction

  function automatic void release_throttles();
    for (int p = 0; p < PORTS; p++) begin
      ports[p].issue_percent = 100;
      ports[p].wvalid_percent = 100;
      ports[p].rready_percent = 100;
      ports[p].bready_percent = 100;
      ports[p].rready_hold_until = 0;
    end
    memory.ready_percent = 100;
    for (int c = 0; c < CORES; c++) begin
      cores[c].retry_percent = 0;
      cores[c].clear_all_retries();
    end
  endfunction

  function automatic int commits_except(int source);
    int total = 0;
    for (int s = 0; s < CORES + PORTS; s++)
      if (s != source)
        total += score.commits_by_source[s];
    return total;
  endfunction

  // configuration accesses from port 0
  task automatic config_write(int offset, bit [31:0] value, bit [15:0] strobes = 16'hFFFF, int port = 0, int len = 0);
    iocu_dma_burst b = ports[port].config_write(offset, value, strobes, len);
    wait_burst(b, 500);
  endtask

  task automatic config_read(int offset, int port = 0, int len = 0);
    iocu_dma_burst b = ports[port].config_read(offset, len);
    wait_burst(b, 500);
  endtask

  function automatic void finish_run_now();
    $display("RUN %s ran cases:%s", test_name, cases_run);
    $display("RUN errors %0d", error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic finish_run();
    stop_traffic();
    release_throttles();
    wait_idle(20000, "drain at the end of the run");
    cycles(20);
    score.final_check();
    for (int c = 0; c < CORES; c++)
      if (!cores[c].idle())
        fail($sformatf("at the end core %0d still has %0d requests and %0d pulls owed", c,
                       cores[c].outstanding.size() + cores[c].directed.size(), cores[c].supply_tag.size()));
    $display("RUN commits %0d pulls %0d conversions %0d retries %0d failed %0d memory lines %0d (reads %0d, writes %0d)",
             score.commits, score.pulls, score.conversions, score.retry_responses, score.failed_responses,
             memory.lines_done, memory.reads_done, memory.writes_done);
    $display("RUN combined responses by command:%s", score.outcome_table());
    $display("RUN grants of cores with a request buffered: %s", score.grants.run_summary());
    $display("RUN memory IDs freed while an access waited: %0d, left off AR and AW in the next cycle: %0d",
             score.freed_with_waiting, score.freed_left_off);
    if (test_name == "reset")
      shift_mode_clocking();
    finish_run_now();
  endtask

  function automatic bit [46:0] handshake_outputs();
    bit [46:0] value = '0;
    for (int p = 0; p < PORTS; p++)
      value[5*p +: 5] = {dma_awready[p], dma_wready[p], dma_bvalid[p], dma_arready[p], dma_rvalid[p]};
    for (int c = 0; c < CORES; c++)
      value[30 + c] = core_req_credit[c];
    value[46:38] = {mem_arvalid, mem_awvalid, mem_wvalid, mem_rready, mem_bready,
                    cbus_snoop_valid, cbus_resp_valid, cbus_pull_valid, cbus_fill_valid};
    return value;
  endfunction

  // scan_en through every shift
  // The shift constraints declare the paths between group clocks false for
  // hold and leave the functional inputs of the scan flops untimed, which is
  // safe only while scan_en stays 1 for the whole shift.
  bit shifting = 0;

  always @(scan_en or scan_clk)
    if (shifting) begin
      time_now_ns = $realtime;
      assert (scan_en === 1'b1)
      else fail($sformatf("scan_en is %b during the shift; it must stay 1 until the clocks stop", scan_en));
    end

  // failing input of that assertion
  // With +drop_scan_en, scan_en falls while scan_clk is low before the middle
  // rising edge of a shift, and rises again one scan_clk period later.
  bit drop_scan_en = 0;

  function automatic void scan_en_for_edge(int edge_number, int edges);
    if (drop_scan_en)
      scan_en = (edge_number != edges / 2 + 1);
  endfunction

  // shift mode at the end of the run: both clocks stop low, scan_en rises, and
  // core_rst_n falls, so the reset reaches the outputs on scan_clk edges
  task automatic shift_mode_clocking();
    bit [46:0] before_fall;
    bit [46:0] after_fall;
    bit [46:0] before_rise;
    bit [46:0] start;
    int rising_changes = 0;
    case_start("shift_mode_clocks_on_rising_scan_clk");
    core_clk_running = 0;
    wait (!core_clk);
    @(negedge scan_clk);
    scan_clk_running = 0;
    #(5.0);
    start = handshake_outputs();
    scan_en = 1;
    shifting = 1;
    #(5.0);
    core_rst_n = 0;
    #(5.0);
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      before_rise = handshake_outputs();
      scan_clk = 1;
      #(4.0);
      before_fall = handshake_outputs();
      if (before_fall != before_rise)
        rising_changes++;
      scan_clk = 0;
      #(1.0);
      after_fall = handshake_outputs();
      if (after_fall != before_fall)
        fail($sformatf("with scan_en high the ready and valid outputs changed at falling edge %0d of scan_clk (%h to %h)",
                       edge_number, before_fall, after_fall));
      scan_en_for_edge(edge_number + 1, 4);
      #(4.0);
    end
    shifting = 0;
    $display("RUN shift mode: outputs %h before reset, %h after four scan_clk edges, changed at %0d rising edges",
             start, handshake_outputs(), rising_changes);
    case_end();
  endtask

  // shift-power workload: random data into every chain at 100 MHz
  localparam int SHIFT_CYCLES = 2000;

  task automatic run_shift_power();
    case_start("shift_power_random_chains");
    core_clk_running = 0;
    wait (!core_clk);
    @(negedge scan_clk);
    scan_clk_running = 0;
    #(5.0);
    scan_en = 1;
    shifting = 1;
    #(5.0);

    // scan_in changes at the falling edge, half a period clear of the shift edge
    for (int shift = 0; shift < SHIFT_CYCLES; shift++) begin
      scan_en_for_edge(shift + 1, SHIFT_CYCLES);
      scan_in = 24'($urandom);
      #(5.0);
      scan_clk = 1;
      #(5.0);
      scan_clk = 0;
    end
    #(5.0);
    shifting = 0;

    time_now_ns = $realtime;
    check_known(cycle);
    if ($isunknown(scan_out))
      fail($sformatf("scan_out is %b after %0d shift cycles", scan_out, SHIFT_CYCLES));
    $display("RUN shift: %0d scan_clk cycles with core_clk stopped, scan_out %h", SHIFT_CYCLES, scan_out);
    case_end();
  endtask

  // ------------------------------------------------------------------
  // main

  initial begin : main
    bit [63:0] seed64;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    drop_scan_en = $test$plusargs("drop_scan_en");
    void'($value$plusargs("tracker_depth=%d", tracker_depth));
    read_cap = tracker_depth < 32 ? 3 : READ_CAP;
    void'($value$plusargs("power_up_edges=%d", power_up_edges));
    seed64 = 64'(seed);
    score = new();
    memory = new(score, seed64);
    score.memory = memory;
    for (int c = 0; c < CORES; c++) begin
      cores[c] = new(c, score, seed64);
      score.cores[c] = cores[c];
    end
    for (int p = 0; p < PORTS; p++) begin
      ports[p] = new(p, score, seed64);
      score.ports[p] = ports[p];
      r_checker[p] = new($sformatf("dma%0d R", p));
      b_checker[p] = new($sformatf("dma%0d B", p));
    end
    ar_checker = new("mem AR");
    aw_checker = new("mem AW");
    w_checker = new("mem W");
    models_ready = 1;
    $display("RUN test %s seed %0d period %0.3f ns, tracker depth %0d", test_name, seed, period_ns, tracker_depth);

    core_rst_n = 0;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    repeat (RESET_CYCLES + 4) @(negedge core_clk);

    case (test_name)
      "workload": run_throughput(3 * tracker_depth, "mem_cycles_per_line", 1);
      "limit": begin
        run_throughput(4 * tracker_depth - 1, "mem_cycles_per_line_at_limit", 0);
        id_reuse_case();
      end
      "reset": run_reset();
      "config": run_config();
      "retry": run_retry();
      "errors": run_errors();
      "review": run_review();
      "stress": run_stress();
      "random": run_random();
      "fairness": fairness_case();
      "id_reuse": id_reuse_case();
      "core_alone": run_core_alone();
      "read_rate": run_read_rate();
      "shift_power": begin
        run_shift_power();
        finish_run_now();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // ------------------------------------------------------------------
  // throughput at the memory port

  task automatic run_throughput(int round_trip, string figure, bit workload);
    int warmup = 1500;
    int window = workload ? 4500 : 3000;
    int lines_start;
    int cycle_start;
    int lines;
    real per_line;
    longint entries_sum = 0;
    longint memory_sum = 0;
    longint tags_sum = 0;
    longint rows_sum = 0;
    int rows_most = 0;
    int snoops_start;
    int hot_lines = 8;
    int private_lines = 40;
    int dma_hot = 10;
    int outstanding = 8;
    int cycles_run;
    int dma_read_start[PORTS];
    int dma_write_start[PORTS];
    int dma_reads = 0;
    int dma_writes = 0;
    case_start(workload ? "throughput_workload" : "throughput_at_limit");
    void'($value$plusargs("hot_lines=%d", hot_lines));
    void'($value$plusargs("dma_hot=%d", dma_hot));
    void'($value$plusargs("outstanding=%d", outstanding));
    void'($value$plusargs("private_lines=%d", private_lines));
    memory.round_trip = round_trip;

    // Each memory ID carries a line every round_trip + 1 cycles at best, so a
    // window of whole periods counts every ID the same number of times.
    window = (window + round_trip) / (round_trip + 1) * (round_trip + 1);
    traffic(1, hot_lines, dma_hot, 0, private_lines);
    for (int p = 0; p < PORTS; p++) begin
      ports[p].max_outstanding = outstanding;
      ports[p].max_lines = 4;
    end
    cycles(warmup);
    lines_start = memory.lines_done;
    cycle_start = cycle;
    snoops_start = score.snoops_total;
    memory.clear_counts();
    for (int p = 0; p < PORTS; p++) begin
      dma_read_start[p] = ports[p].beats_read;
      dma_write_start[p] = ports[p].beats_written;
    end
    for (int i = 0; i < window; i++) begin
      @(negedge core_clk);
      entries_sum += score.entries_in_use();
      memory_sum += memory.busy_ids();
      tags_sum += score.tags_in_use(cycle - 1);
      rows_sum += score.rows_in_use(cycle - 1);
      if (score.rows_in_use(cycle - 1) > rows_most)
        rows_most = score.rows_in_use(cycle - 1);
    end
    lines = memory.lines_done - lines_start;
    cycles_run = cycle - cycle_start;
    $display("RUN average tracker entries in use %0.1f, memory accesses outstanding %0.1f, snoops %0d",
             real'(entries_sum) / window, real'(memory_sum) / window, score.snoops_total - snoops_start);
    $display("RUN average snoop tags held %0.1f, lines between their read or pull and their last beat out %0.1f (at most %0d)",
             real'(tags_sum) / window, real'(rows_sum) / window, rows_most);
    $display("RUN memory IDs reused in the cycle after their last beat or response: %0d of %0d accesses",
             memory.reused_at_once, memory.accesses);
    $display("RUN snoops per source:%s", snoop_shares());

    // every grant is broadcast as one snoop, so snoops count the grants
    for (int p = 0; p < PORTS; p++) begin
      dma_reads += ports[p].beats_read - dma_read_start[p];
      dma_writes += ports[p].beats_written - dma_write_start[p];
    end
    $display("RUN activity per cycle: grants %0.3f, DMA beats %0.3f (R %0.3f, W %0.3f), memory beats %0.3f (R %0.3f, W %0.3f)",
             real'(score.snoops_total - snoops_start) / cycles_run,
             real'(dma_reads + dma_writes) / cycles_run, real'(dma_reads) / cycles_run, real'(dma_writes) / cycles_run,
             real'(memory.r_beats + memory.w_beats) / cycles_run, real'(memory.r_beats) / cycles_run,
             real'(memory.w_beats) / cycles_run);

    // the memory model holds the round trip exactly, unless write data comes late
    $display("RUN memory round trip from the address handshake: reads %0d to %0d, writes %0d to %0d cycles",
             memory.read_trip_low, memory.read_trip_high, memory.write_trip_low, memory.write_trip_high);
    if (memory.read_trip_low != round_trip || memory.read_trip_high != round_trip || memory.write_trip_low != round_trip)
      fail($sformatf("the memory model did not hold the round trip of %0d cycles", round_trip));

    per_line = lines == 0 ? 1.0e9 : real'(cycles_run) / real'(lines);
    $display("RUN memory round trip %0d cycles: %0d lines (%0d reads, %0d writes in total) in %0d cycles",
             round_trip, lines, memory.reads_done, memory.writes_done, cycles_run);
    $display("FIGURE %s %0.3f", figure, per_line);
    if (per_line > 4.0)
      note($sformatf("%s is %0.3f, over the 4.0 cycles per line of the requirement", figure, per_line));
    stop_traffic();
    wait_idle(8000, "throughput drain");
    case_end();
  endtask

  // ------------------------------------------------------------------
  // reset in mid-traffic, and the first access after it

  task automatic reset_once(string name, real assert_offset, int hold_cycles);
    iocu_dma_burst reads[PORTS];
    iocu_dma_burst writes[PORTS];
    iocu_core_request requests[CORES];
    int resets_before = resets_seen;
    case_start(name);
    traffic(1, 24, 20, 0);
    cycles(900);

    // reset asserted between edges while everything is busy
    #(assert_offset);
    core_rst_n = 0;
    repeat (hold_cycles) @(negedge core_clk);
    stop_traffic();
    if (resets_seen != resets_before + 1)
      fail("the bench did not see the reset");

    // accesses waiting for the first cycle in which the block accepts them
    for (int p = 0; p < PORTS; p++) begin
      reads[p] = ports[p].read(40'h50_0000_0000 + 40'(p) * 40'h1000 + 40'(resets_seen) * 40'h40_0000, 3);
      writes[p] = ports[p].write(40'h50_0010_0000 + 40'(p) * 40'h1000 + 40'(resets_seen) * 40'h40_0000, 3);
      ports[p].send_write(writes[p]);
    end
    for (int c = 0; c < CORES; c++)
      requests[c] = cores[c].queue_request(hot_line(c), c % 2 == 0 ? CMD_RD : CMD_RDX);
    first_access_mode = 1;
    #(period_ns * 0.37);
    core_rst_n = 1;
    repeat (RESET_CYCLES + 8) @(negedge core_clk);
    first_access_mode = 0;

    for (int p = 0; p < PORTS; p++) begin
      ports[p].earliest_valid = 0;
      if (reads[p].issue_cycle != edge0_cycle + RESET_CYCLES)
        fail($sformatf("port %0d AR offered in the cycle of edge %0d after reset was taken in cycle %0d of it (addressed %0b)",
                       p, RESET_CYCLES, reads[p].issue_cycle - edge0_cycle, reads[p].addressed));
      if (writes[p].issue_cycle != edge0_cycle + RESET_CYCLES)
        fail($sformatf("port %0d AW offered in the cycle of edge %0d after reset was taken in cycle %0d of it (addressed %0b)",
                       p, RESET_CYCLES, writes[p].issue_cycle - edge0_cycle, writes[p].addressed));
    end
    for (int c = 0; c < CORES; c++)
      if (requests[c].sent != edge0_cycle + RESET_CYCLES + 1)
        fail($sformatf("core %0d could not send its first request right after its credit (sent in cycle %0d after reset)",
                       c, requests[c].sent - edge0_cycle));
    wait_idle(3000, name);
    case_end();
  endtask

  task automatic run_reset();
    memory.round_trip = 40;
    reset_once("reset_mid_traffic_dr7", period_ns * 0.3, 6);
    memory.round_trip = 17;
    reset_once("reset_again_near_edge", period_ns * 0.55, 3);
    case_start("after_reset_traffic");
    traffic(1, 24, 20, 1);
    cycles(800);
    stop_traffic();
    release_throttles();
    wait_idle(4000, "after reset");
    case_end();
  endtask

  // ------------------------------------------------------------------
  // configuration window

  task automatic run_config();
    iocu_dma_burst first;
    iocu_dma_burst middle;
    iocu_dma_burst last;
    iocu_dma_burst write_first;
    iocu_dma_burst write_middle;
    iocu_dma_burst write_last;
    int offsets[$] = '{REG_ID, REG_CORE_WEIGHT, REG_DMA_WEIGHT, REG_RETRY_CTRL, REG_STATUS, REG_RETRY_COUNT,
                       REG_FAIL_COUNT, 'h070, 'h0F0, 'h800, 'hFF0};
    memory.round_trip = 20;

    case_start("config_reset_values");
    foreach (offsets[i])
      config_read(offsets[i]);
    case_end();

    case_start("config_write_strobes");
    config_write(REG_CORE_WEIGHT, 32'h7654_3210);
    config_read(REG_CORE_WEIGHT);
    config_write(REG_CORE_WEIGHT, 32'hAAAA_BBCC, 16'h0002);
    config_read(REG_CORE_WEIGHT);
    config_write(REG_CORE_WEIGHT, 32'h0, 16'hFFF0);
    config_read(REG_CORE_WEIGHT);
    config_write(REG_CORE_WEIGHT, 32'h1234_5678, 16'h0009);
    config_read(REG_CORE_WEIGHT);
    config_write(REG_DMA_WEIGHT, 32'h0000_0005);
    config_read(REG_DMA_WEIGHT);
    config_write(REG_RETRY_CTRL, 32'h0000_2006);
    config_read(REG_RETRY_CTRL);
    config_write(REG_RETRY_CTRL, 32'h0000_5500, 16'h0001);
    config_read(REG_RETRY_CTRL);
    case_end(score.core_weight == 32'h1254_BB78 && score.retry_ctrl == 32'h2000,
             "register model did not follow the strobes");
    config_write(REG_RETRY_CTRL, 32'h0000_4008);
    config_write(REG_DMA_WEIGHT, 32'h0000_0003);
    config_read(REG_RETRY_CTRL);

    case_start("config_read_only_and_unlisted");
    config_write(REG_ID, 32'hFFFF_FFFF);
    config_write(REG_STATUS, 32'hFFFF_FFFF);
    config_write(REG_RETRY_COUNT, 32'hFFFF_FFFF);
    config_write(REG_FAIL_COUNT, 32'hFFFF_FFFF);
    config_write('h070, 32'hFFFF_FFFF);
    config_write('h500, 32'hFFFF_FFFF);
    foreach (offsets[i])
      config_read(offsets[i]);
    config_read('h500);
    case_end();

    case_start("config_multi_beat_slverr");
    config_read(REG_ID, 0, 1);
    config_read(REG_CORE_WEIGHT, 0, 3);
    config_write(REG_CORE_WEIGHT, 32'h5A5A_5A5A, 16'hFFFF, 0, 1);
    config_read(REG_CORE_WEIGHT);
    case_end();

    case_start("config_decerr_ports_1_to_5");
    for (int p = 1; p < PORTS; p++) begin
      config_read(REG_ID, p);
      config_read(REG_CORE_WEIGHT, p, 2);
      config_write(REG_CORE_WEIGHT, 32'hFFFF_0000 + 32'(p), 16'hFFFF, p);
    end
    config_read(REG_CORE_WEIGHT);
    case_end();

    // a burst is judged by its start address, whatever its form
    case_start("config_window_bursts_of_other_forms");
    for (int p = 0; p < PORTS; p++) begin
      void'(ports[p].read(CONFIG_BASE + 40'(REG_ID), 0, -1, 4, 0));
      void'(ports[p].read(CONFIG_BASE + 40'(REG_ID), 0, -1, 2, 1));
      void'(ports[p].read(CONFIG_BASE + 40'(REG_CORE_WEIGHT) + 40'h4, 0, -1, 4, 1));
      void'(ports[p].read(CONFIG_BASE + 40'(REG_CORE_WEIGHT), 3, -1, 4, 2));
      first = ports[p].write(CONFIG_BASE + 40'(REG_CORE_WEIGHT), 0, -1, 4, 0);
      ports[p].send_write(first);
      first = ports[p].write(CONFIG_BASE + 40'(REG_CORE_WEIGHT), 0, -1, 2, 1);
      ports[p].send_write(first);
      first = ports[p].write(CONFIG_BASE + 40'(REG_DMA_WEIGHT) + 40'h8, 0, -1, 4, 1);
      ports[p].send_write(first);
    end
    wait_idle(2000, "window bursts");
    config_read(REG_CORE_WEIGHT);
    config_read(REG_DMA_WEIGHT);
    case_end();

    // window accesses keep their place among the port's memory accesses
    case_start("config_order_with_memory");
    memory.round_trip = 70;
    first = ports[0].read(40'h60_0000_0000, 3, 1);
    middle = ports[0].config_read(REG_ID);
    last = ports[0].read(40'h60_0000_1000, 7, 2);
    write_first = ports[0].write(40'h60_0000_2000, 3, 3);
    ports[0].send_write(write_first);
    write_middle = ports[0].config_write(REG_DMA_WEIGHT, 32'h0000_0007);
    write_last = ports[0].write(40'h60_0000_3000, 3, 4);
    ports[0].send_write(write_last);
    wait_idle(3000, "configuration order");
    config_read(REG_DMA_WEIGHT);
    case_end(first.done && middle.done && last.done && write_first.done && write_middle.done && write_last.done,
             "bursts did not finish");

    // weights only shift the share of grants, so this is reported, not judged
    case_start("config_weights_observed");
    memory.round_trip = 20;
    config_write(REG_CORE_WEIGHT, 32'h0000_0007);
    config_write(REG_DMA_WEIGHT, 32'h0000_0000);
    traffic(1, 0, 0, 0);
    for (int c = 0; c < CORES; c++) begin
      laddr_t lines[$];
      for (int i = 0; i < 12; i++)
        lines.push_back(34'h0030_0000 + laddr_t'(c * 64 + i));
      cores[c].set_hot(lines);
      cores[c].evict_percent = 80;
    end
    for (int s = 0; s < CORES + PORTS; s++)
      score.snoops_by_source[s] = 0;
    cycles(1500);
    stop_traffic();
    wait_idle(4000, "weights");
    $display("RUN snoops per source with core 0 at weight 7:%s", snoop_shares());
    config_write(REG_CORE_WEIGHT, 32'h0);
    config_write(REG_DMA_WEIGHT, 32'h3);
    config_read(REG_STATUS);
    config_read(REG_RETRY_COUNT);
    config_read(REG_FAIL_COUNT);
    case_end();
  endtask

  function automatic string snoop_shares();
    string text = "";
    for (int s = 0; s < CORES + PORTS; s++)
      text = {text, $sformatf(" %s=%0d", source_name(s), score.snoops_by_source[s])};
    return text;
  endfunction

  // ------------------------------------------------------------------
  // retry, backoff and the retry limit

  task automatic print_gaps(int from);
    for (int i = from; i < score.retry_gap_k.size(); i++)
      $display("RUN retry gap after RETRY %0d: %0d cycles (at least %0d)", score.retry_gap_k[i], score.retry_gap_cycles[i],
               4 * score.retry_gap_k[i] < score.backoff_cap() ? 4 * score.retry_gap_k[i] : score.backoff_cap());
  endtask

  task automatic run_retry();
    laddr_t line;
    int gaps;
    int failed;
    iocu_dma_burst b;
    iocu_dma_burst b2;
    line_t old_value;
    memory.round_trip = 20;

    case_start("retry_backoff_gap");
    line = case_line(0);
    cores[7].plan_retry(line, 6);
    gaps = score.retry_gap_k.size();
    void'(cores[0].queue_request(line, CMD_RD));
    wait_idle(2000, "backoff");
    print_gaps(gaps);
    case_end(score.retry_gap_k.size() - gaps == 6, "six snoops again expected after six RETRY answers");

    case_start("retry_backoff_cap");
    config_write(REG_RETRY_CTRL, 32'h0000_0A08);
    line = case_line(1);
    cores[7].plan_retry(line, 6);
    gaps = score.retry_gap_k.size();
    b = ports[1].read({line, 6'h0}, 3);
    wait_idle(2000, "backoff cap");
    print_gaps(gaps);
    config_write(REG_RETRY_CTRL, 32'h0000_4008);
    case_end(score.retry_gap_k.size() - gaps == 6, "six snoops again expected after six RETRY answers");

    case_start("retry_limit_dma_read_slverr");
    line = case_line(2);
    cores[7].plan_retry(line, -1);
    failed = score.failed_responses;
    b = ports[2].read({line, 6'h0}, 3);
    wait_burst(b, 3000);
    cores[7].clear_retry(line);
    line = 34'h0028_0000;
    cores[7].plan_retry(line + 1, -1);
    b = ports[3].read({line, 6'h0}, 11);
    wait_burst(b, 3000);
    cores[7].clear_retry(line + 1);

    // the port holds a failed line for a while before RREADY lets it go
    line = 34'h0028_0100;
    cores[7].plan_retry(line, -1);
    ports[4].rready_hold_until = cycle + 300;
    b = ports[4].read({line, 6'h0}, 3);
    wait_burst(b, 3000);
    cores[7].clear_retry(line);
    wait_idle(2000, "retry limit read");
    case_end(score.failed_responses == failed + 3, "three FAILED lines expected");

    case_start("retry_limit_dma_write_slverr");
    line = case_line(3);
    old_value = memory.peek(line);
    cores[7].plan_retry(line + 1, -1);
    failed = score.failed_responses;
    b = ports[3].write({line, 6'h0}, 7);
    ports[3].send_write(b);
    wait_burst(b, 3000);
    cores[7].clear_retry(line + 1);
    wait_idle(2000, "retry limit write");
    case_end(score.failed_responses == failed + 1 && b.result == AXI_SLVERR && memory.peek(line + 1) == score.golden_of(line + 1),
             "one FAILED line, SLVERR and an unwritten line expected");

    case_start("retry_limit_core_request");
    line = case_line(5);
    cores[7].plan_retry(line, -1);
    failed = cores[1].failed;
    void'(cores[1].queue_request(line, CMD_RD));
    wait_idle(3000, "core retry limit");
    cores[7].clear_retry(line);
    void'(cores[1].queue_request(line, CMD_RD));
    wait_idle(1000, "core request again");
    case_end(cores[1].failed == failed + 1 && cores[1].state_of(line) != ST_I, "one FAILED, then the line installed");

    case_start("retry_limit_register");
    config_write(REG_RETRY_CTRL, 32'h0000_4002);
    line = case_line(6);
    cores[7].plan_retry(line, -1);
    failed = score.failed_responses;
    gaps = score.retry_gap_k.size();
    void'(cores[2].queue_request(line, CMD_RDX));
    wait_idle(2000, "limit 2");
    cores[7].clear_retry(line);
    print_gaps(gaps);
    config_write(REG_RETRY_CTRL, 32'h0000_4000);
    line = case_line(7);
    cores[7].plan_retry(line, -1);
    b = ports[4].read({line, 6'h0}, 0);
    wait_burst(b, 1000);
    cores[7].clear_retry(line);
    config_write(REG_RETRY_CTRL, 32'h0000_4008);
    wait_idle(1000, "limit 0");
    case_end(score.failed_responses == failed + 2 && score.retry_gap_k.size() - gaps == 2,
             "limit 2 gives FAILED at the third RETRY and limit 0 at the first");

    // the memory data of a failing read lands around its last snoop, at every round trip
    case_start("retry_limit_read_memory_data_at_failure");
    for (int limit = 1; limit <= 2; limit++) begin
      config_write(REG_RETRY_CTRL, 32'h0000_4000 + 32'(limit));
      for (int round_trip = 8; round_trip <= 48; round_trip++) begin
        memory.round_trip = round_trip;
        line = 34'h0029_0000 + laddr_t'(limit * 64 + round_trip);
        cores[7].plan_retry(line, -1);
        b = ports[1].read({line, 6'h0}, 3);
        wait_burst(b, 2000);
        cores[7].clear_retry(line);
      end
    end
    memory.round_trip = 20;
    config_write(REG_RETRY_CTRL, 32'h0000_4008);
    wait_idle(1000, "late memory data");
    case_end();

    case_start("retry_counters");
    config_read(REG_RETRY_COUNT);
    config_read(REG_FAIL_COUNT);
    config_read(REG_STATUS);
    case_end();

    // case (d): a RETRY together with a DIRTY answer moves no data
    case_start("retry_with_dirty_answer");
    for (int variant = 0; variant < 4; variant++) begin
      int retries_before = score.retry_responses;
      int pulls_before = score.pulls;
      line = case_line(10 + variant);
      cores[0].preload(line, ST_M, cores[0].rng.line());
      cores[7].plan_retry(line, variant == 3 ? -1 : 2);
      case (variant)
        0: void'(cores[4].queue_request(line, CMD_RD));
        1: void'(cores[4].queue_request(line, CMD_RDX));
        default: begin
          b = ports[2].write({line, 6'h0}, 3, -1, 4, 1, 1);
          ports[2].send_write(b);
        end
      endcase

      // the dirty core changes its line between the retries
      while (score.retry_responses == retries_before)
        @(negedge core_clk);
      if (!cores[0].frozen.exists(line) && cores[0].state_of(line) == ST_M)
        cores[0].store(line);
      wait_idle(3000, "retry with dirty");
      cores[7].clear_retry(line);
      if (variant == 3) begin
        // the failed write left the dirty line in its core, which a DMA read still sees
        if (cores[0].state_of(line) != ST_M)
          fail("a FAILED DMA write changed the dirty core's line");
        b2 = ports[5].read({line, 6'h0}, 3);
        wait_idle(1000, "read after failed write");
      end else if (score.pulls != pulls_before + 1)
        fail($sformatf("variant %0d: %0d pulls, exactly one expected after the retries", variant, score.pulls - pulls_before));
    end
    case_end();
  endtask

  // ------------------------------------------------------------------
  // AXI error responses

  task automatic run_errors();
    laddr_t base = 34'h0060_0010;
    iocu_dma_burst b;
    memory.round_trip = 16;

    case_start("unsupported_reads_slverr");
    void'(ports[1].read(40'h70_0000_0000, 3, 1, 4, 0));
    void'(ports[1].read(40'h70_0000_0040, 3, 2, 4, 2));
    void'(ports[1].read(40'h70_0000_0080, 0, 3, 4, 3));
    void'(ports[1].read(40'h70_0000_00C0, 3, 4, 2, 1));
    void'(ports[1].read(40'h70_0000_0100, 0, 5, 0, 1));
    void'(ports[1].read(40'h70_0000_0148, 1, 6, 4, 1));
    void'(ports[1].read(40'h70_0000_0FE0, 3, 7, 4, 1));
    void'(ports[1].read(40'h70_0000_1000, 255, 8, 4, 1));
    void'(ports[1].read(40'h70_0000_2010, 255, 9, 4, 1));

    // beat counts that need every bit of ARLEN, on every port
    for (int p = 0; p < PORTS; p++) begin
      void'(ports[p].read(40'hA3_5000_0000 + 40'(p) * 40'h1000, 100, -1, 4, 0));
      void'(ports[p].read(40'hA3_5000_0808 + 40'(p) * 40'h1000, 200, -1, 4, 1));
      void'(ports[p].read(40'hA3_5000_0040 + 40'(p) * 40'h1000, 64, -1, 2, 1));
      void'(ports[p].read(40'hA3_5000_0F00 + 40'(p) * 40'h1000, 127, -1, 4, 1));
    end
    wait_idle(3000, "unsupported reads");
    case_end();

    // the zero beats of an error burst keep their count while RREADY stalls them
    case_start("unsupported_reads_rready_throttled");
    for (int p = 0; p < PORTS; p++) begin
      ports[p].rready_percent = 40;
      void'(ports[p].read(40'hA3_6000_0000 + 40'(p) * 40'h1000, 13, -1, 4, 0));
      void'(ports[p].read(40'hA3_6000_0808 + 40'(p) * 40'h1000, 6, -1, 4, 2));
    end
    wait_idle(3000, "unsupported reads with RREADY throttled");
    for (int p = 0; p < PORTS; p++)
      ports[p].rready_percent = 100;
    case_end();

    // write responses pile up in each port while BREADY is low
    case_start("write_responses_with_bready_low");
    for (int p = 0; p < PORTS; p++) begin
      ports[p].bready_percent = 0;
      for (int i = 0; i < 4; i++) begin
        b = ports[p].write(40'hA3_7000_0000 + 40'(p) * 40'h1000 + 40'(i) * 40'h80, i % 2 == 0 ? 3 : 7, -1, 4, 1, 1);
        ports[p].send_write(b);
      end
    end
    cycles(300);
    for (int p = 0; p < PORTS; p++)
      ports[p].bready_percent = 100;
    wait_idle(2000, "write responses with BREADY low");
    case_end();

    case_start("unsupported_writes_slverr");
    b = ports[2].write(40'h70_0001_0000, 3, 1, 4, 0);
    ports[2].send_write(b);
    b = ports[2].write(40'h70_0001_0040, 3, 2, 4, 2);
    ports[2].send_write(b);
    b = ports[2].write(40'h70_0001_0080, 0, 3, 4, 3);
    ports[2].send_write(b);
    b = ports[2].write(40'h70_0001_00C0, 3, 4, 3, 1);
    ports[2].send_write(b);
    b = ports[2].write(40'h70_0001_0108, 0, 5, 4, 1);
    ports[2].send_write(b);
    b = ports[2].write(40'h70_0001_0FC0, 7, 6, 4, 1);
    ports[2].send_write(b);
    b = ports[2].write(40'h70_0001_1000, 3, 7, 4, 1);
    ports[2].send_write(b);
    wait_idle(3000, "unsupported writes");
    case_end();

    case_start("memory_slverr_decerr_passed_through");
    memory.slverr_low = base;
    memory.slverr_high = base + 1;
    memory.decerr_low = base + 2;
    memory.decerr_high = base + 3;
    void'(ports[0].read({base, 6'h0}, 3));
    void'(ports[3].read({base + 2, 6'h0}, 1));
    void'(ports[4].read({base - 1, 6'h0}, 15));
    wait_idle(2000, "memory error reads");
    b = ports[5].write({base + 1, 6'h0}, 3);
    ports[5].send_write(b);
    wait_burst(b, 1000);
    if (b.result != AXI_SLVERR)
      fail("memory SLVERR on a write line did not reach the port");
    b = ports[5].write({base + 3, 6'h0}, 3);
    ports[5].send_write(b);
    wait_burst(b, 1000);
    if (b.result != AXI_DECERR)
      fail("memory DECERR on a write line did not reach the port");
    b = ports[1].write({base - 1, 6'h0}, 15);
    ports[1].send_write(b);
    wait_burst(b, 1000);
    if (b.result != AXI_DECERR)
      fail("a burst over OKAY, SLVERR and DECERR lines must answer DECERR");
    wait_idle(2000, "memory error writes");

    // the error beats land at every distance from the combined response
    for (int round_trip = 4; round_trip <= 24; round_trip++) begin
      memory.round_trip = round_trip;
      void'(ports[round_trip % PORTS].read({base + laddr_t'(round_trip % 4), 6'h0}, 3));
      void'(ports[(round_trip + 1) % PORTS].read({base - 1, 6'h0}, 15));
      wait_idle(1000, "memory error reads at each round trip");
    end
    memory.round_trip = 16;
    case_end();

    // every place of each port's response queue takes an unsupported write
    // and a memory write whose worst line is not its last
    case_start("write_worst_code_at_every_queue_place");
    begin
      laddr_t region = 34'h2_9C3A_0410;
      memory.slverr_low = region + 1;
      memory.slverr_high = region + 1;
      memory.decerr_low = region + 5;
      memory.decerr_high = region + 5;
      for (int p = 0; p < PORTS; p++)
        for (int j = 0; j < 16; j++) begin
          if ((j + j / 8) % 2 == 0)
            b = ports[p].write(40'hB7_2000_0000 + 40'(p) * 40'h1000 + 40'(j) * 40'h40, 3, -1, 4, 0);
          else
            case ((j / 2) % 3)
              0: b = ports[p].write({region, 6'h0}, 11, -1, 4, 1, 1);
              1: b = ports[p].write({region + 4, 6'h0}, 11, -1, 4, 1, 1);
              default: b = ports[p].write({region + 1, 6'h20}, 9, -1, 4, 1, 1);
            endcase
          ports[p].send_write(b);
        end
      wait_idle(6000, "worst write codes");
      memory.slverr_low = '1;
      memory.slverr_high = '0;
      memory.decerr_low = '1;
      memory.decerr_high = '0;
    end
    case_end();

    // the last line of a read ends on each beat, after a first line that starts on each beat
    case_start("partial_lines_every_port");
    for (int p = 0; p < PORTS; p++)
      for (int first = 0; first < 4; first++)
        for (int last = 0; last < 4; last++) begin
          int middle = (first + last) % 2;
          bit [39:0] address = 40'hC4_9000_0000 + 40'(p) * 40'h1000 + 40'(first * 4 + last) * 40'h100 + 40'(16 * first);
          void'(ports[p].read(address, (4 - first) + 4 * middle + last));
        end
    wait_idle(4000, "partial lines");
    case_end();

    case_start("wlast_not_checked");
    b = ports[3].write(40'h70_0002_0000, 3);
    b.wlast_mode = 1;
    ports[3].send_write(b);
    b = ports[3].write(40'h70_0002_0040, 7);
    b.wlast_mode = 2;
    ports[3].send_write(b);
    b = ports[4].write(40'h70_0002_0100, 0);
    b.wlast_mode = 1;
    ports[4].send_write(b);
    wait_idle(1000, "WLAST");
    case_end();

    case_start("w_beats_ahead_of_aw");
    for (int p = 0; p < PORTS; p++) begin
      b = ports[p].write(40'h70_0003_0000 + 40'(p) * 40'h100, 7);
      b.aw_hold_until = cycle + 40;
      ports[p].send_write(b);
    end
    cycles(30);
    for (int p = 0; p < PORTS; p++)
      $display("RUN port %0d took %0d W beats ahead of their AW", p, ports[p].aw_queue.size() != 0 ? ports[p].aw_queue[0].w_received : -1);
    wait_idle(1000, "W ahead of AW");
    case_end();

    case_start("memory_error_dropped_for_cores");
    void'(cores[3].queue_request(base, CMD_RDX));
    wait_idle(1000, "core read of an error line");
    cores[3].store(base);
    cores[3].evict(base);
    void'(cores[4].queue_request(base + 2, CMD_RD));
    wait_idle(1000, "core writeback to an error line");
    case_end(cores[4].state_of(base + 2) != ST_I, "core read of a DECERR line did not install");
    memory.slverr_low = '1;
    memory.slverr_high = '0;
    memory.decerr_low = '1;
    memory.decerr_high = '0;
  endtask

  // ------------------------------------------------------------------
  // review findings DR-1, DR-2, DR-3, DR-6, DR-10, cases (a), (b) and the R3 series

  task automatic send_at(int core, laddr_t line, int cmd, int at);
    cores[core].hold_requests_until = at;
    void'(cores[core].queue_request(line, cmd));
  endtask

  task automatic run_review();
    laddr_t line;
    line_t value;
    line_t expected;
    iocu_dma_burst b;
    int conversions;
    int start;
    memory.round_trip = 24;

    case_start("dr1_dirty_read_installs_m");
    line = case_line(20);
    value = cores[0].rng.line();
    cores[0].preload(line, ST_M, value);
    void'(cores[1].queue_request(line, CMD_RD));
    wait_idle(500, "DR-1 read");
    if (cores[1].state_of(line) != ST_M || cores[0].state_of(line) != ST_I)
      fail($sformatf("DR-1: after RD of a dirty line the reader is in %0d and the supplier in %0d", cores[1].state_of(line),
                     cores[0].state_of(line)));
    cores[1].store(line);
    value = cores[1].data[line];
    cores[1].evict(line);
    wait_idle(500, "DR-1 writeback");
    b = ports[4].read({line, 6'h0}, 3);
    wait_idle(500, "DR-1 DMA read");
    if (memory.peek(line) != value)
      fail("DR-1: the evicted line did not reach memory");
    line = case_line(21);
    cores[2].preload(line, ST_S, score.golden_of(line));
    cores[5].preload(line, ST_S, score.golden_of(line));
    void'(cores[3].queue_request(line, CMD_RD));
    line = case_line(22);
    cores[6].preload(line, ST_E, score.golden_of(line));
    void'(cores[4].queue_request(line, CMD_RD));
    wait_idle(500, "DR-1 clean reads");
    case_end(cores[3].state_of(case_line(21)) == ST_S && cores[4].state_of(case_line(22)) == ST_S &&
             cores[6].state_of(case_line(22)) == ST_S, "clean reads must install S and leave S");

    case_start("dr2_simultaneous_upgrades");
    for (int group = 2; group <= 3; group++) begin
      line = case_line(23 + group);
      conversions = score.conversions;
      start = cycle + 3;
      for (int c = 0; c < group; c++) begin
        cores[c].preload(line, ST_S, score.golden_of(line));
        cores[c].store_after_upgrade = 1;
        send_at(c, line, CMD_UPG, start);
      end
      wait_idle(1000, "DR-2");
      if (score.conversions != conversions + group - 1)
        fail($sformatf("DR-2: %0d upgrades of one line gave %0d upgrades run as RDX, expected %0d", group,
                       score.conversions - conversions, group - 1));
      begin
        int owners = 0;
        for (int c = 0; c < group; c++) begin
          if (cores[c].state_of(line) == ST_M)
            owners++;
          cores[c].store_after_upgrade = 0;
          cores[c].hold_requests_until = 0;
        end
        if (owners != 1)
          fail($sformatf("DR-2: %0d cores own the line after the upgrades", owners));
      end
    end
    case_end();

    case_start("dr3_writeback_races_dma_write");
    for (int offset = -4; offset <= 4; offset++) begin
      bit partial = offset % 2 != 0;
      line = case_line(30 + offset + 4);
      value = cores[0].rng.line();
      cores[0].preload(line, ST_M, value);
      b = ports[2].write({line, 6'h0}, 3, -1, 4, 1, partial ? 1 : 0);
      if (offset < 0) begin
        ports[2].send_write(b);
        cycles(-offset);
        cores[0].evict(line);
      end else begin
        cores[0].evict(line);
        cycles(offset);
        ports[2].send_write(b);
      end
      wait_idle(1000, "DR-3");
      expected = value;
      for (int beat = 0; beat < 4; beat++)
        for (int j = 0; j < 16; j++)
          if (b.wstrb[beat][j])
            expected[128*beat + 8*j +: 8] = b.wdata[beat][8*j +: 8];
      if (memory.peek(line) != expected)
        fail($sformatf("DR-3 offset %0d: memory holds %h, expected the DMA bytes over the written-back line %h", offset,
                       memory.peek(line), expected));
    end
    case_end();

    case_start("dr6_retirement_meets_match");
    for (int offset = 0; offset <= 20; offset++) begin
      line = case_line(40 + offset);
      cores[0].preload(line, ST_S, score.golden_of(line));
      start = cycle + 3;
      send_at(0, line, CMD_UPG, start);
      send_at(2, line, CMD_RD, start + offset);
      wait_idle(400, $sformatf("DR-6 upgrade offset %0d", offset));
    end
    for (int offset = 0; offset <= 44; offset += 2) begin
      line = case_line(70 + offset);
      start = cycle + 3;
      send_at(1, line, CMD_RDX, start);
      send_at(3, line, CMD_RD, start + offset);
      ports[3].earliest_valid = start + offset + 1;
      void'(ports[3].read({line, 6'h0}, 0));
      wait_idle(600, $sformatf("DR-6 RDX offset %0d", offset));
    end
    ports[3].earliest_valid = 0;
    for (int c = 0; c < CORES; c++)
      cores[c].hold_requests_until = 0;
    case_end();

    case_start("dr10_zero_strobe_beat_to_dirty_line");
    for (int variant = 0; variant < 3; variant++) begin
      line = case_line(130 + variant);
      value = cores[5].rng.line();
      cores[5].preload(line, ST_M, value);
      if (variant == 2)
        b = ports[1].write({line, 6'h10}, 0);
      else
        b = ports[1].write({line, 6'h0}, 3);
      if (variant == 0)
        b.wstrb[2] = 16'h0;
      if (variant == 1)
        for (int beat = 0; beat < 4; beat++)
          b.wstrb[beat] = 16'h0;
      ports[1].send_write(b);
      wait_idle(500, "DR-10");
      expected = value;
      for (int beat = 0; beat <= b.len; beat++) begin
        int k = variant == 2 ? 1 : beat;
        for (int j = 0; j < 16; j++)
          if (b.wstrb[beat][j])
            expected[128*k + 8*j +: 8] = b.wdata[beat][8*j +: 8];
      end
      if (memory.peek(line) != expected)
        fail($sformatf("DR-10 variant %0d: memory holds %h, expected %h", variant, memory.peek(line), expected));
    end
    case_end();

    // a writeback whose writer answers CLEAN falls to the last combine rule
    case_start("wb_writer_answers_clean");
    begin
      int memory_wbs = score.outcomes[CMD_WB][KIND_MEMORY];
      line = case_line(140);
      cores[2].preload(line, ST_M, cores[2].rng.line());
      cores[2].own_answer[line] = ANS_CLEAN;
      cores[2].evict(line);
      cores[6].preload(case_line(141), ST_M, cores[6].rng.line());
      cores[6].own_answer[case_line(141)] = ANS_CLEAN;
      cores[6].evict(case_line(141));
      wait_idle(500, "writeback answered CLEAN");
      case_end(score.outcomes[CMD_WB][KIND_MEMORY] == memory_wbs + 2 && !cores[2].wb_buffer.exists(line) &&
               memory.peek(line) == initial_line(line), "two writebacks answered CLEAN must give MEMORY and write nothing");
    end

    // case (a): an entry freed and taken again while a waiting entry wakes
    case_start("a_reuse_while_waiting_entry_wakes");
    memory.round_trip = 40;
    for (int delay = 30; delay <= 70; delay += 2) begin
      line = case_line(200 + delay);
      start = cycle + 3;
      send_at(0, line, CMD_RDX, start);
      send_at(1, line, CMD_RD, start + 1);
      send_at(2, line, CMD_RD, start + delay);
      send_at(3, line, CMD_RDX, start + delay + 1);
      ports[5].earliest_valid = start + delay - 3;
      void'(ports[5].read({line, 6'h0}, 3));
      wait_idle(800, $sformatf("case (a) delay %0d", delay));
    end
    ports[5].earliest_valid = 0;
    for (int c = 0; c < CORES; c++)
      cores[c].hold_requests_until = 0;
    case_end();

    // case (b): an RDX whose fill waits behind other fills
    case_start("b_queued_fill_before_next_snoop");
    memory.round_trip = 6;
    begin
      int queued = 0;
      for (int trial = 0; trial < 6; trial++) begin
        line = case_line(300 + trial * 16);
        start = cycle + 3;
        for (int c = 1; c < CORES; c++)
          send_at(c, case_line(301 + trial * 16 + c), CMD_RD, start);
        send_at(0, line, CMD_RDX, start + 1 + trial);
        ports[4].earliest_valid = start + 3 + trial;
        void'(ports[4].read({line, 6'h0}, 3));
        b = ports[5].write({line, 6'h0}, 1, -1, 4, 1, 1);
        ports[5].earliest_valid = start + 4 + trial;
        ports[5].send_write(b);
        wait_idle(800, "case (b)");
        if (score.fill_wait.exists(line) && score.fill_wait[line] > 1)
          queued++;
        $display("RUN case (b) trial %0d: the RDX fill started %0d cycles after its combined response", trial,
                 score.fill_wait.exists(line) ? score.fill_wait[line] : -1);
      end
      ports[4].earliest_valid = 0;
      ports[5].earliest_valid = 0;
      for (int c = 0; c < CORES; c++)
        cores[c].hold_requests_until = 0;
      if (queued == 0)
        note("case (b): no RDX fill waited behind another fill in these trials");
    end
    case_end();

    run_r3_cases();
  endtask

  // ------------------------------------------------------------------
  // review cases of the three-table design, R3 series

  task automatic run_r3_cases();
    laddr_t line;
    iocu_dma_burst b;
    iocu_dma_burst writes[$];
    iocu_core_request request;
    iocu_core_request requests[$];
    int failed;

    // R3-1: with W held back, pulled write lines fill the IOCU's room for them,
    // and a further pulled write gets RETRY, which counts only in k
    case_start("r3_1_intervention_buffer_full");
    memory.round_trip = 24;
    for (int variant = 0; variant < 3; variant++) begin
      int room_before = score.room_retries;
      int held = 0;

      // the last variant keeps the line waiting for room through more than 64 retries
      config_write(REG_RETRY_CTRL, variant == 2 ? 32'h0000_0401 : 32'h0000_4001);
      failed = score.failed_responses;
      memory.wready_hold_until = cycle + 100000;
      for (int i = 0; i < 18; i++) begin
        line = 34'h0034_0000 + laddr_t'(variant * 64 + i);
        cores[i % 8 == 2 ? 7 : i % 8].preload(line, ST_M, cores[0].rng.line());
        b = ports[i % PORTS].write({line, 6'h0}, 3, -1, 4, 1, 1);
        ports[i % PORTS].send_write(b);
        writes.push_back(b);
      end
      for (int i = 0; i < 400 && held < 16; i++) begin
        @(negedge core_clk);
        held = score.pulled_lines_held(cycle);
      end
      if (held < 16)
        fail($sformatf("r3_1: only %0d pulled write lines held with W stopped", held));

      // one more pulled write, a DMA_WR, or a WB of a line its writer evicts
      line = 34'h0034_0100 + laddr_t'(variant);
      if (variant != 1) begin
        cores[2].preload(line, ST_M, cores[2].rng.line());
        b = ports[1].write({line, 6'h0}, 3, -1, 4, 1, 1);
        ports[1].send_write(b);
        writes.push_back(b);
      end else begin
        cores[3].preload(line, ST_M, cores[3].rng.line());
        cores[3].evict(line);
      end
      cycles(variant == 2 ? 1200 : 200);
      if (variant == 2 && score.room_retries - room_before <= 64)
        fail($sformatf("r3_1: only %0d RETRY responses for want of room in 1,200 cycles with BACKOFF_CAP 4",
                       score.room_retries - room_before));
      if (score.room_retries == room_before)
        fail($sformatf("r3_1 variant %0d: no RETRY for want of room while %0d pulled write lines were held",
                       variant, score.pulled_lines_held(cycle)));
      if (score.failed_responses != failed)
        fail("r3_1: a RETRY for want of room counted toward RETRY_LIMIT");
      $display("RUN r3_1 variant %0d: %0d RETRY responses for want of room while W was held", variant,
               score.room_retries - room_before);
      memory.wready_hold_until = 0;
      wait_idle(3000, "r3_1 drain");
      foreach (writes[i])
        if (!writes[i].done || writes[i].result != AXI_OKAY)
          fail($sformatf("r3_1: the write at %h ended %0b with code %0d", writes[i].addr, writes[i].done, writes[i].result));
      writes.delete();
      if (variant != 1 && cores[2].state_of(line) != ST_I)
        fail("r3_1: core 2 kept its copy after the DMA write");
      if (variant == 1 && cores[3].wb_buffer.exists(line))
        fail("r3_1: the writeback never completed");
    end
    config_read(REG_RETRY_COUNT);
    config_read(REG_FAIL_COUNT);
    config_write(REG_RETRY_CTRL, 32'h0000_4008);
    case_end();

    // R3-2: a pulled read while memory keeps the R channel busy
    case_start("r3_2_pull_while_r_channel_busy");
    memory.round_trip = 60;
    traffic(1, 0, 0, 0);
    for (int c = 0; c < CORES; c++)
      cores[c].random_on = 0;
    for (int p = 0; p < PORTS; p++) begin
      ports[p].read_percent = 100;
      ports[p].max_lines = 4;
    end
    for (int c = 0; c < CORES; c++)
      if (c != 1 && c != 4)
        for (int i = 0; i < 24; i++)
          void'(cores[c].queue_request(34'h0035_0000 + laddr_t'(c * 256 + i), CMD_RD));
    cycles(300);
    memory.clear_counts();
    for (int trial = 0; trial < 4; trial++) begin
      line = 34'h0035_1000 + laddr_t'(trial);
      cores[4].preload(line, ST_M, cores[4].rng.line());
      if (trial % 2 == 0) begin
        request = cores[1].queue_request(line, CMD_RD);
        requests.push_back(request);
      end else begin
        ports[2].random_on = 0;
        b = ports[2].read({line, 6'h0}, 3);
        writes.push_back(b);
      end
      cycles(150);
      ports[2].random_on = 1;
    end
    $display("RUN r3_2: the R channel carried a beat in %0d of 600 cycles", memory.r_beats);
    stop_traffic();
    wait_idle(4000, "r3_2 first part");
    foreach (requests[i])
      check_pull_bound(requests[i].txn, memory.round_trip, "r3_2 core read");
    foreach (writes[i])
      if (writes[i].lines.size() != 0)
        check_pull_bound(writes[i].lines[0].txn, memory.round_trip, "r3_2 DMA read");
    requests.delete();
    writes.delete();

    // rows held by slow DMA masters and core reads, then one more pulled read
    memory.round_trip = 100;
    begin
      int release_cycle = cycle + 300;
      for (int p = 0; p < PORTS; p++) begin
        ports[p].rready_hold_until = release_cycle;
        void'(ports[p].read(40'h5E_0000_0000 + 40'(p) * 40'h1000, 11));
      end
      for (int c = 0; c < CORES; c++)
        if (c != 1 && c != 4)
          for (int i = 0; i < 10; i++)
            void'(cores[c].queue_request(34'h0035_4000 + laddr_t'(c * 256 + i), CMD_RD));
      cycles(170);
      $display("RUN r3_2: %0d lines in the block between their read and their last beat out when the pulled read is sent",
               score.rows_in_use(cycle - 1));
      line = 34'h0035_2000;
      cores[4].preload(line, ST_M, cores[4].rng.line());
      request = cores[1].queue_request(line, CMD_RD);
      wait_idle(4000, "r3_2 rows held");
      if (request.txn == null || request.txn.pull_cycle < 0)
        fail("r3_2: the pulled read behind held rows was never pulled");
      else begin
        int from = request.txn.response_cycle > release_cycle ? request.txn.response_cycle : release_cycle;
        $display("RUN r3_2: with the rows held, the pull came %0d cycles after the combined response (RREADY released %0d cycles after it)",
                 request.txn.pull_cycle - request.txn.response_cycle, release_cycle - request.txn.response_cycle);
        if (request.txn.pull_cycle > from + memory.round_trip + 12)
          fail($sformatf("r3_2: the pull came in cycle %0d, later than %0d cycles after the rows could free (cycle %0d)",
                         request.txn.pull_cycle, memory.round_trip + 12, from));
      end
    end
    memory.round_trip = 24;
    case_end();

    // R3-3: failed core reads leave no fill owed, so the core keeps its slots
    case_start("r3_3_failed_reads_keep_no_fill_reservation");
    config_write(REG_RETRY_CTRL, 32'h0000_4000);
    failed = cores[3].failed;
    begin
      int tags_seen[int];
      int tags_again = 0;
      for (int i = 0; i < 20; i++) begin
        line = 34'h0036_0000 + laddr_t'(i);
        cores[6].plan_retry(line, -1);
        request = cores[3].queue_request(line, CMD_RD);
        requests.push_back(request);
      end
      wait_idle(3000, "r3_3 failing reads");
      foreach (requests[i]) begin
        if (tags_seen.exists(requests[i].tag))
          tags_again++;
        tags_seen[requests[i].tag] = 1;
        cores[6].clear_retry(requests[i].line);
      end
      request = cores[3].queue_request(34'h0036_0100, CMD_RD);
      wait_idle(1000, "r3_3 last read");
      if (cores[3].failed != failed + 20)
        fail($sformatf("r3_3: %0d of 20 reads ended FAILED", cores[3].failed - failed));
      if (request.done_cycle < 0 || cores[3].state_of(34'h0036_0100) == ST_I)
        fail("r3_3: core 3's read after its failed reads did not complete");
      $display("RUN r3_3: the 20 failed reads used %0d tags, %0d of them again", tags_seen.size(), tags_again);
      requests.delete();
    end
    config_write(REG_RETRY_CTRL, 32'h0000_4008);
    case_end();

    // R3-5: a retried read's backoff ends while woken reads wait for their snoops
    case_start("r3_5_woken_reads_and_the_retry_bound");
    memory.round_trip = 24;
    begin
      int start;
      int finish;
      iocu_core_request leader;
      int gaps = score.retry_gap_k.size();
      start = cycle + 3;
      line = race_line();
      leader = send_request(0, line, CMD_RDX, start);
      wait_idle(800, "r3_5 calibration");
      release_holds();
      finish = leader.done_cycle - leader.sent;
      for (int offset = -28; offset <= 4; offset += 4) begin
        laddr_t other = race_line();
        start = cycle + 3;
        line = race_line();
        leader = send_request(0, line, CMD_RDX, start);
        for (int c = 1; c < CORES; c++)
          void'(send_request(c, line, CMD_RD, start + 1));
        cores[5].plan_retry(other, 2);
        cores[2].hold_requests_until = start + finish + offset;
        void'(cores[2].queue_request(other, CMD_RD));
        wait_idle(1500, "r3_5");
        release_holds();
        cores[5].clear_retry(other);
      end
      print_gaps(gaps);
    end
    case_end();

    // R3-8: mem_arvalid and mem_awvalid never rise together (checked in every run)
    case_start("r3_8_one_access_start_per_cycle");
    memory.round_trip = 50;
    traffic(1, 16, 30, 0);
    memory.clear_counts();
    cycles(800);
    stop_traffic();
    wait_idle(4000, "r3_8");
    $display("RUN r3_8: %0d accesses started, %0d of them on an ID freed in the cycle before", memory.accesses,
             memory.reused_at_once);
    memory.round_trip = 24;
    case_end();
  endtask

  // a pulled read is pulled within a round trip and a few cycles of its response
  function automatic void check_pull_bound(iocu_txn t, int round_trip, string what);
    if (t == null) begin
      fail($sformatf("%s: never snooped", what));
      return;
    end
    if (t.kind != KIND_INTERVENTION) begin
      fail($sformatf("%s: %s got %s, not INTERVENTION", what, t.describe(), kind_name(t.kind)));
      return;
    end
    $display("RUN %s: pull %0d cycles after the combined response", what, t.pull_cycle - t.response_cycle);
    if (t.pull_cycle < 0 || t.pull_cycle > t.response_cycle + round_trip + 12)
      fail($sformatf("%s: %s pulled in cycle %0d, combined response in cycle %0d; at most R + 12 = %0d cycles allowed",
                     what, t.describe(), t.pull_cycle, t.response_cycle, round_trip + 12));
  endfunction

  // ------------------------------------------------------------------
  // pipeline model counterexamples m4 to m10

  // events of one transaction at the pins
  localparam int EV_RESPONSE = 0;
  localparam int EV_PULL_DONE = 1;
  localparam int EV_MEMORY_ISSUE = 2;
  localparam int EV_LAST_BEAT = 3;
  localparam int EV_COMPLETE = 4;

  // how the first transaction of a race is set up
  localparam int FIRST_UPGRADE = 0;
  localparam int FIRST_WRITEBACK_MISS = 1;
  localparam int FIRST_DMA_READ = 2;
  localparam int FIRST_READ_PULLED = 3;
  localparam int FIRST_READ_MEMORY = 4;

  int race_lines = 0;

  function automatic laddr_t race_line();
    race_lines++;
    return 34'h0031_0000 + laddr_t'(race_lines * 7);
  endfunction

  function automatic int event_cycle(iocu_txn t, int which);
    if (t == null)
      return NEVER;
    case (which)
      EV_RESPONSE: return t.committed ? t.response_cycle : NEVER;
      EV_PULL_DONE: return t.pull_cycle >= 0 ? t.pull_cycle + PULL_LATENCY + 3 : NEVER;
      EV_MEMORY_ISSUE: return t.mem_offered >= 0 ? t.mem_offered : NEVER;
      EV_LAST_BEAT: return t.mem_beat_cycle[3] >= 0 ? t.mem_beat_cycle[3] : NEVER;
      default: return t.complete ? t.complete_cycle : NEVER;
    endcase
  endfunction

  function automatic iocu_core_request send_request(int core, laddr_t line, int cmd, int at);
    cores[core].hold_requests_until = at;
    return cores[core].queue_request(line, cmd);
  endfunction

  function automatic void release_holds();
    for (int c = 0; c < CORES; c++)
      cores[c].hold_requests_until = 0;
    for (int p = 0; p < PORTS; p++)
      ports[p].earliest_valid = 0;
  endfunction

  // The second request must be snooped once, after the first has completed.
  function automatic void check_race_order(iocu_txn first, iocu_core_request second, string what);
    if (first == null || second.txn == null) begin
      fail($sformatf("%s: a request of the race was never snooped", what));
      return;
    end
    if (!first.complete)
      fail($sformatf("%s: %s never completed", what, first.describe()));
    else if (second.snoop_cycle <= first.complete_cycle)
      fail($sformatf("%s: %s snooped in cycle %0d, but %s completed only in cycle %0d", what, second.txn.describe(),
                     second.snoop_cycle, first.describe(), first.complete_cycle));
    if (second.txn.retries == 0 && second.txn.snoops != 1)
      fail($sformatf("%s: %s was snooped %0d times without a RETRY", what, second.txn.describe(), second.txn.snoops));
  endfunction

  // One race on a fresh line: the first transaction starts at start and the
  // second core sends its request delay cycles later.
  task automatic run_race(int setup, int second_core, int second_cmd, int delay,
                          output iocu_txn first, output iocu_core_request second, output int start);
    laddr_t line = race_line();
    iocu_core_request leader = null;
    iocu_dma_burst b = null;
    start = cycle + 3;
    case (setup)
      FIRST_UPGRADE: begin
        cores[0].preload(line, ST_S, score.golden_of(line));
        leader = send_request(0, line, CMD_UPG, start);
      end
      FIRST_WRITEBACK_MISS: begin
        // core 2's RDX takes the line from the writeback buffer, so the writeback ends DONE
        cores[0].preload(line, ST_M, cores[0].rng.line());
        cores[0].evict(line);
        leader = cores[0].directed[cores[0].directed.size() - 1];
        cores[0].hold_requests_until = start + 1;
        void'(send_request(2, line, CMD_RDX, start));
      end
      FIRST_DMA_READ: begin
        ports[0].earliest_valid = start;
        b = ports[0].read({line, 6'h0}, 3);
      end
      FIRST_READ_PULLED: begin
        cores[5].preload(line, ST_M, cores[5].rng.line());
        leader = send_request(0, line, CMD_RD, start);
      end
      default:
        leader = send_request(0, line, CMD_RD, start);
    endcase
    second = send_request(second_core, line, second_cmd, start + (delay > 1 ? delay : 1));
    wait_idle(1500, $sformatf("race on line %h", line));
    release_holds();
    first = null;
    if (leader != null)
      first = leader.txn;
    else if (b.lines.size() != 0)
      first = b.lines[0].txn;
  endtask

  // Sweeps the grant of the second request over offsets low to high from one
  // event of the first transaction. A calibration race finds the event and the
  // grant latency, and each offset is tried again until it is hit.
  task automatic race_sweep(string what, int setup, int second_core, int second_cmd, int which, int low, int high);
    iocu_txn first;
    iocu_core_request second;
    int start;
    int event_offset;
    int grant_latency;
    int missed = 0;
    string reached = "";
    run_race(setup, second_core, second_cmd, 200, first, second, start);
    check_race_order(first, second, what);
    if (event_cycle(first, which) == NEVER || second.granted < 0) begin
      fail($sformatf("%s: the calibration race did not show its event", what));
      return;
    end
    event_offset = event_cycle(first, which) - start;
    grant_latency = second.granted - second.sent;
    for (int target = low; target <= high; target++) begin
      int delay = event_offset + target - grant_latency;
      bit hit = 0;
      for (int attempt = 0; attempt < 3 && !hit; attempt++) begin
        int achieved;
        run_race(setup, second_core, second_cmd, delay, first, second, start);
        check_race_order(first, second, $sformatf("%s, grant at %0d", what, target));
        if (event_cycle(first, which) == NEVER || second.granted < 0)
          break;
        achieved = second.granted - event_cycle(first, which);
        reached = {reached, $sformatf(" %0d", achieved)};
        hit = achieved == target;
        delay += target - achieved;
      end
      if (!hit)
        missed++;
    end
    $display("RUN %s: second grant at offsets%s", what, reached);
    if (missed != 0)
      note($sformatf("%s: %0d of the offsets %0d to %0d were not reached", what, missed, low, high));
  endtask

  task automatic run_model_cases();
    laddr_t line;
    iocu_core_request requests[$];
    iocu_dma_burst b;

    // m4: the predecessor completes in the cycle in which the request is allocated
    case_start("m4_completion_in_allocation_cycle");
    memory.round_trip = 24;
    race_sweep("m4 after DONE of an upgrade", FIRST_UPGRADE, 1, CMD_RD, EV_COMPLETE, -8, 2);
    race_sweep("m4 after DONE of a writeback", FIRST_WRITEBACK_MISS, 1, CMD_RD, EV_COMPLETE, -8, 2);
    race_sweep("m4 after the last memory beat of a DMA read", FIRST_DMA_READ, 1, CMD_RD, EV_COMPLETE, -8, 2);
    case_end();

    // m5: the predecessor moves between tables while the request is matched
    case_start("m5_predecessor_moves_between_tables");
    race_sweep("m5 around the pull of a read (slot to row)", FIRST_READ_PULLED, 1, CMD_RD, EV_PULL_DONE, -8, 4);
    race_sweep("m5 around the memory read (slot to entry)", FIRST_READ_MEMORY, 1, CMD_RD, EV_MEMORY_ISSUE, -6, 5);
    race_sweep("m5 around the last memory beat (entry to row)", FIRST_READ_MEMORY, 1, CMD_RD, EV_LAST_BEAT, -6, 5);
    case_end();

    // m6: a core read waits for its fill behind the fills of other cores
    case_start("m6_core_read_waits_for_its_fill");
    for (int pulled = 1; pulled >= 0; pulled--) begin
      string waits = "";
      int matched_between = 0;
      for (int lag = 0; lag <= 12; lag += 4)
        for (int shift = -12; shift <= 4; shift += 4) begin
          int extra_wait;
          bit between;
          fill_queue_trial(pulled, lag, shift, (lag / 4 + shift / 4 + 3) % 4, extra_wait, between);
          waits = {waits, $sformatf(" %0d", extra_wait)};
          if (between)
            matched_between++;
        end
      $display("RUN m6 %s: core 0's fill waited behind other fills for%s cycles; core 1 was matched while core 0's line waited for its fill in %0d of 20 trials",
               pulled ? "pulled" : "memory", waits, matched_between);
      if (matched_between == 0)
        note($sformatf("m6 %s: core 1 was never matched while core 0's line waited for its fill", pulled ? "pulled" : "memory"));
    end
    memory.round_trip = 24;
    case_end();

    // m7: the read is between its AR register and its entry
    case_start("m7_read_between_ar_and_entry");
    race_sweep("m7 match around the AR handshake", FIRST_READ_MEMORY, 1, CMD_RD, EV_MEMORY_ISSUE, -3, 1);
    case_end();

    // m8: a core's next reads never get the tag of one of its fills still to come
    case_start("m8_tag_of_a_pending_fill");
    memory.round_trip = 100;
    begin
      int reuse_before = score.tag_reuse_pending_fill;
      for (int i = 0; i < 16; i++)
        requests.push_back(cores[0].queue_request(34'h0032_0000 + laddr_t'(i), CMD_RD));
      cycles(60);
      for (int i = 0; i < 6; i++)
        void'(cores[1].queue_request(34'h0032_1000 + laddr_t'(i), CMD_RD));
      wait_idle(3000, "m8");
      foreach (requests[i])
        if (requests[i].done_cycle < 0)
          fail($sformatf("m8: core 0's read of line %h never completed", requests[i].line));
      $display("RUN m8: %0d snoops of other requesters took the tag of a fill still to come to another core",
               score.tag_reuse_pending_fill - reuse_before);
      requests.delete();
    end
    case_end();

    // m9: two requests to one line granted in consecutive cycles
    case_start("m9_back_to_back_grants_on_one_line");
    memory.round_trip = 24;
    for (int trial = 0; trial < 4; trial++) begin
      iocu_core_request first_request;
      iocu_core_request second_request;
      int start = cycle + 3;
      line = race_line();
      if (trial % 2 == 1)
        cores[4].preload(line, ST_M, cores[4].rng.line());
      first_request = send_request(0, line, CMD_RD, start);
      second_request = send_request(1, line, trial < 2 ? CMD_RD : CMD_RDX, start);
      wait_idle(800, "m9 cores");
      release_holds();
      if (first_request.txn != null && second_request.txn != null) begin
        if (first_request.snoop_cycle < second_request.snoop_cycle)
          check_race_order(first_request.txn, second_request, "m9");
        else
          check_race_order(second_request.txn, first_request, "m9");
        $display("RUN m9 trial %0d: grants in cycles %0d and %0d, snoops in %0d and %0d", trial,
                 first_request.granted, second_request.granted, first_request.snoop_cycle, second_request.snoop_cycle);
      end else
        fail("m9: a request was never snooped");
    end
    for (int delay = -4; delay <= 6; delay++) begin
      int start = cycle + 8;
      line = race_line();
      void'(send_request(0, line, CMD_RD, start));
      ports[0].earliest_valid = start + delay;
      b = ports[0].write({line, 6'h0}, 3, -1, 4, 1, 1);
      ports[0].send_write(b);
      wait_idle(800, "m9 DMA write behind a core read");
      release_holds();
    end
    case_end();

    // m10: admission while one core's fills hold many tags
    case_start("m10_grant_without_usable_slot");
    memory.round_trip = 100;
    begin
      int progress[PORTS];
      int most_waiting = 0;
      traffic(1, 0, 0, 0);
      for (int c = 0; c < CORES; c++)
        cores[c].random_on = 0;
      for (int i = 0; i < 20; i++)
        requests.push_back(cores[0].queue_request(34'h0033_0000 + laddr_t'(i), CMD_RD));
      for (int i = 0; i < 20; i++)
        void'(cores[1].queue_request(34'h0033_1000 + laddr_t'(i), i % 2 == 0 ? CMD_RD : CMD_RDX));
      for (int p = 0; p < PORTS; p++)
        progress[p] = ports[p].beats_read + ports[p].bursts_written;
      for (int i = 0; i < 600; i++) begin
        int waiting = 0;
        @(negedge core_clk);
        foreach (requests[j])
          if (requests[j].committed && requests[j].done_cycle < 0)
            waiting++;
        if (waiting > most_waiting)
          most_waiting = waiting;
      end
      stop_traffic();
      wait_idle(4000, "m10");
      for (int p = 0; p < PORTS; p++)
        if (ports[p].beats_read + ports[p].bursts_written == progress[p])
          fail($sformatf("m10: port %0d made no progress beside core 0's reads", p));
      foreach (requests[i])
        if (requests[i].done_cycle < 0)
          fail($sformatf("m10: core 0's read of line %h never completed", requests[i].line));
      $display("RUN m10: at most %0d reads of core 0 waited for their fills at once", most_waiting);
      requests.delete();
    end
    memory.round_trip = 24;
    case_end();
  endtask

  // m6 trial: core 0 reads A (pulled from core 5, or from memory), the fills
  // of five other cores are due around the time its line is in the block, and
  // core 1's RDX of A is sent lag cycles after that. Memory brings at most a
  // line every four cycles, as fast as the fill bus drains, so two of the
  // other lines are pulled from core 1 and three come from memory. Returns
  // the cycles that core 0's fill waited beyond its wait when alone, and
  // whether core 1's request was matched while core 0's line waited for its
  // fill.
  task automatic fill_queue_trial(bit pulled, int lag, int shift, int spacers, output int extra_wait, output bit between);
    laddr_t line = race_line();
    iocu_core_request leader;
    iocu_core_request lone;
    iocu_core_request second;
    int start;
    int ready;
    int alone_wait;
    int fill_latency;
    int offset;
    int others[5] = '{2, 3, 4, 6, 7};
    int event_kind = pulled ? EV_PULL_DONE : EV_LAST_BEAT;
    line_t value = cores[5].rng.line();
    extra_wait = 0;
    between = 0;
    memory.round_trip = 6;

    // calibration: core 0's read alone, then core 2's read of another line alone
    start = cycle + 3;
    if (pulled)
      cores[5].preload(line, ST_M, value);
    leader = send_request(0, line, CMD_RD, start);
    wait_idle(800, "m6 calibration");
    lone = send_request(2, race_line(), CMD_RD, cycle + 3);
    wait_idle(800, "m6 calibration");

    // reads that only move the place of the next lines among the return rows
    for (int i = 0; i < spacers; i++)
      void'(send_request(3, race_line(), CMD_RD, cycle + 3));
    wait_idle(800, "m6 spacers");
    release_holds();
    if (leader.txn == null || lone.done_cycle < 0) begin
      fail("m6: a calibration read did not complete");
      return;
    end
    ready = event_cycle(leader.txn, event_kind) - leader.sent;
    alone_wait = leader.done_cycle - 3 - event_cycle(leader.txn, event_kind);
    fill_latency = lone.done_cycle - 3 - lone.sent;

    // the other fills start from about two cycles before core 0's line is in
    offset = ready - fill_latency - 2 + shift;
    line = race_line();
    start = cycle + 3 + (offset < 0 ? -offset : 0);
    if (pulled)
      cores[5].preload(line, ST_M, value);
    leader = send_request(0, line, CMD_RD, start);
    foreach (others[i]) begin
      laddr_t other_line = race_line();
      if (i >= 3)
        cores[1].preload(other_line, ST_M, cores[1].rng.line());
      void'(send_request(others[i], other_line, CMD_RD, start + offset));
    end
    second = send_request(1, line, CMD_RDX, start + ready + lag);
    wait_idle(1000, "m6");
    release_holds();
    check_race_order(leader.txn, second, $sformatf("m6 %s lag %0d", pulled ? "pulled" : "memory", lag));
    if (cores[0].state_of(line) != ST_I || cores[1].state_of(line) != ST_M)
      fail($sformatf("m6: after core 1's RDX core 0 is in %0d and core 1 in %0d", cores[0].state_of(line), cores[1].state_of(line)));
    else if (pulled && cores[1].data[line] != value)
      fail("m6: core 1 did not receive the line that core 0 had installed");
    if (leader.txn != null && leader.done_cycle >= 0 && second.granted >= 0) begin
      extra_wait = leader.done_cycle - 3 - event_cycle(leader.txn, event_kind) - alone_wait;
      between = second.granted + 1 >= event_cycle(leader.txn, event_kind) && second.granted + 1 < leader.done_cycle - 3;
    end
  endtask

  // ------------------------------------------------------------------
  // DR-4, DR-8, cases (c), (e) and the pipeline model's cases m4 to m10

  task automatic run_stress();
    laddr_t base;
    iocu_dma_burst b;
    iocu_dma_burst held[$];
    int commits_before;
    int progress[PORTS];
    int core_progress[CORES];

    case_start("dr4_long_burst_of_dirty_lines");
    memory.round_trip = 30;
    base = 34'h00C0_0000;
    for (int i = 1; i <= 16; i++)
      cores[1 + (i % 7)].preload(base + laddr_t'(i), ST_M, cores[0].rng.line());
    cores[7].plan_retry(base, 4);
    send_at(0, base, CMD_RDX, cycle + 3);
    ports[1].earliest_valid = cycle + 6;
    b = ports[1].read({base, 6'h0}, 67);
    wait_burst(b, 4000);
    ports[1].earliest_valid = 0;
    cores[0].hold_requests_until = 0;
    wait_idle(2000, "DR-4");
    case_end(b.done, "the 17-line read did not finish");

    case_start("dr8_rready_held_low");
    memory.round_trip = 24;
    traffic(1, 24, 20, 0);
    ports[2].random_on = 0;
    ports[2].rready_hold_until = cycle + 1500;
    for (int i = 0; i < 12; i++)
      held.push_back(ports[2].read(40'h41_0000_0000 + 40'(i) * 40'h100, 15));
    commits_before = commits_except(CORES + 2);
    for (int p = 0; p < PORTS; p++)
      progress[p] = ports[p].beats_read + ports[p].bursts_written;
    for (int c = 0; c < CORES; c++)
      core_progress[c] = cores[c].completed;
    cycles(1500);
    $display("RUN DR-8: %0d commits of the other requesters while port 2 held RREADY low", commits_except(CORES + 2) - commits_before);
    for (int p = 0; p < PORTS; p++)
      if (p != 2 && ports[p].beats_read + ports[p].bursts_written == progress[p])
        fail($sformatf("DR-8: port %0d made no progress while port 2 held RREADY low", p));
    for (int c = 0; c < CORES; c++)
      if (cores[c].completed == core_progress[c])
        fail($sformatf("DR-8: core %0d completed nothing while port 2 held RREADY low", c));
    stop_traffic();
    foreach (held[i])
      wait_burst(held[i], 3000);
    wait_idle(4000, "DR-8");
    case_end(commits_except(CORES + 2) - commits_before > 100, "the other requesters stalled");

    // case (c): supplied DMA reads whose memory reads stay out for long
    case_start("c_supplied_read_long_memory_latency");
    memory.round_trip = 110;
    base = 34'h00D0_0000;
    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < CORES; c++) begin
        if (round == 0)
          cores[c].preload(base + laddr_t'(c), ST_M, cores[c].rng.line());
        else
          cores[c].store(base + laddr_t'(c));
      end
      for (int c = 0; c < CORES; c++)
        void'(ports[3].read({base + laddr_t'(c), 6'h0}, 3));
      cycles(20);
      for (int c = 0; c < CORES; c++) begin
        void'(cores[c].queue_request(base + laddr_t'(64 + c + 16 * round), CMD_RD));
        void'(cores[c].queue_request(base + laddr_t'(72 + c + 16 * round), CMD_RDX));
      end
      void'(ports[0].read(40'h42_0000_0000 + 40'(round) * 40'h1000, 63));
      void'(ports[1].read(40'h42_0001_0000 + 40'(round) * 40'h1000, 63));
      wait_idle(6000, "case (c)");
    end
    case_end();

    case_start("dma_read_sees_store_before_pull");
    memory.round_trip = 24;
    base = 34'h00E0_0000;
    for (int c = 0; c < CORES; c++) begin
      cores[c].preload(base + laddr_t'(c), ST_M, cores[c].rng.line());
      cores[c].store_after_response = 1;
    end
    begin
      line_t original[CORES];
      for (int c = 0; c < CORES; c++)
        original[c] = cores[c].data[base + laddr_t'(c)];
      void'(ports[2].read({base, 6'h0}, 31));
      wait_idle(2000, "store before pull");
      for (int c = 0; c < CORES; c++) begin
        cores[c].store_after_response = 0;
        if (cores[c].data[base + laddr_t'(c)] == original[c])
          fail($sformatf("core %0d did not change its line after the combined response", c));
      end
    end
    case_end();

    // read data already in the block leaves round-robin over the ports
    case_start("read_return_round_robin");
    memory.round_trip = 24;
    begin
      iocu_dma_burst reads[PORTS];
      int last_beat[PORTS];
      int beats_before[PORTS];
      int release_cycle = cycle + 150;
      int longest_gap[PORTS];
      for (int p = 0; p < PORTS; p++) begin
        ports[p].rready_hold_until = release_cycle;
        reads[p] = ports[p].read(40'h5D_8000_0000 + 40'(p) * 40'h1000, 4 * read_cap - 1);
      end
      while (cycle < release_cycle)
        @(negedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        last_beat[p] = cycle;
        beats_before[p] = ports[p].beats_read;
        longest_gap[p] = 0;
      end
      for (int i = 0; i < 200; i++) begin
        @(negedge core_clk);
        for (int p = 0; p < PORTS; p++)
          if (ports[p].beats_read != beats_before[p]) begin
            if (cycle - last_beat[p] > longest_gap[p])
              longest_gap[p] = cycle - last_beat[p];
            last_beat[p] = cycle;
            beats_before[p] = ports[p].beats_read;
          end
      end
      for (int p = 0; p < PORTS; p++) begin
        $display("RUN port %0d: longest wait for a read beat %0d cycles", p, longest_gap[p]);
        if (longest_gap[p] > PORTS)
          fail($sformatf("port %0d waited %0d cycles for a read beat whose line was in the block; the ports take turns, one beat a cycle",
                         p, longest_gap[p]));
        if (!reads[p].done)
          fail($sformatf("port %0d did not return its %0d read lines in 200 cycles", p, read_cap));
      end
    end
    wait_idle(2000, "read return order");
    case_end();

    // case (e): a write burst whose data is held back
    case_start("e_write_data_held_back");
    memory.round_trip = 24;
    traffic(1, 24, 20, 0);
    ports[4].random_on = 0;
    b = ports[4].write(40'h43_0000_0000, 31, -1, 4, 1, 0, cycle + 1500);
    ports[4].send_write(b);
    commits_before = commits_except(CORES + 4);
    for (int p = 0; p < PORTS; p++)
      progress[p] = ports[p].beats_read + ports[p].bursts_written;
    for (int c = 0; c < CORES; c++)
      core_progress[c] = cores[c].completed;
    cycles(1500);
    $display("RUN case (e): %0d commits of the other requesters while port 4 held its W data", commits_except(CORES + 4) - commits_before);
    for (int p = 0; p < PORTS; p++)
      if (p != 4 && ports[p].beats_read + ports[p].bursts_written == progress[p])
        fail($sformatf("case (e): port %0d made no progress while port 4 held its W data", p));
    for (int c = 0; c < CORES; c++)
      if (cores[c].completed == core_progress[c])
        fail($sformatf("case (e): core %0d completed nothing while port 4 held its W data", c));
    stop_traffic();
    wait_burst(b, 3000);
    wait_idle(4000, "case (e)");
    case_end(commits_except(CORES + 4) - commits_before > 100 && b.done, "the others stalled or the held write never finished");

    // every port buffers exactly WRITE_SLOTS lines while memory takes no W data
    case_start("write_slots_fill_and_hold");
    memory.round_trip = 24;
    begin
      int taken[PORTS];
      iocu_dma_burst held[$];
      memory.wready_hold_until = cycle + 100000;
      for (int p = 0; p < PORTS; p++) begin
        taken[p] = ports[p].beats_written;
        for (int i = 0; i < WRITE_SLOTS + 2; i++) begin
          b = ports[p].write(40'h45_0000_0000 + 40'(p) * 40'h1000 + 40'(i) * 40'h40, 3);
          ports[p].send_write(b);
          held.push_back(b);
        end
      end
      cycles(400);
      for (int p = 0; p < PORTS; p++) begin
        taken[p] = ports[p].beats_written - taken[p];
        $display("RUN port %0d took %0d W beats of %0d one-line writes while memory took no W data", p, taken[p],
                 WRITE_SLOTS + 2);
        if (taken[p] < 4 * WRITE_SLOTS || taken[p] > 4 * WRITE_SLOTS + 2)
          fail($sformatf("port %0d took %0d W beats with every write slot held; %0d lines of 4 beats, and two beats ahead, expected",
                         p, taken[p], WRITE_SLOTS));
      end
      memory.wready_hold_until = 0;
      foreach (held[i])
        wait_burst(held[i], 3000);
      wait_idle(3000, "write slots");
    end
    case_end();

    run_model_cases();
    fairness_case();
  endtask

  // ------------------------------------------------------------------
  // fairness, reuse of freed IDs, and the read rate measurements

  int fresh_lines = 0;

  function automatic laddr_t fresh_line();
    fresh_lines++;
    return 34'h0100_0000 + laddr_t'(fresh_lines);
  endfunction

  // a core that holds a credit sends a read of a new line
  function automatic iocu_core_request keep_reading(int core, int cmd = CMD_RD);
    if (cores[core].directed.size() != 0)
      return null;
    return cores[core].queue_request(fresh_line(), cmd);
  endfunction

  function automatic bit all_completed(iocu_core_request requests[$]);
    foreach (requests[i])
      if (requests[i].done_cycle < 0)
        return 0;
    return 1;
  endfunction

  // Core 0 reads 20 lines whose memory data takes 400 cycles, so it owes
  // many fills while its next request waits, and cores 1 to 7 request in
  // every cycle that they can. Every weight is 0, so core 0 must be granted
  // at least once in every eight grants of the others.
  task automatic fairness_case();
    iocu_core_request reads[$];
    int waited = 0;
    case_start("fairness_core_owing_fills");
    memory.round_trip = 400;
    config_write(REG_CORE_WEIGHT, 32'h0);
    config_write(REG_DMA_WEIGHT, 32'h0);
    for (int i = 0; i < 20; i++)
      reads.push_back(cores[0].queue_request(fresh_line(), CMD_RD));
    while (!all_completed(reads) && waited < 20000) begin
      for (int c = 1; c < CORES; c++)
        void'(keep_reading(c));
      @(negedge core_clk);
      waited++;
    end
    wait_idle(2000, "fairness drain");
    $display("RUN fairness: %0d cycles for core 0's 20 reads; %s", waited, score.grants.case_summary(0));
    config_write(REG_DMA_WEIGHT, 32'h3);
    memory.round_trip = 24;
    if (!all_completed(reads))
      fail("fairness: core 0's 20 reads did not complete");
    case_end(score.grants.case_records[0].judged > 0, "no interval between two grants of core 0 was judged");
  endtask

  // Six cores read (a fifth of them RDX, stored to and evicted later) and six
  // DMA ports keep five 4-line write bursts each outstanding, at a round
  // trip of 4 cycles per entry less one. Every ID must then carry a line in
  // every period of R + 1 cycles, and a freed ID must go out at once.
  task automatic id_reuse_case();
    int round_trip = 4 * tracker_depth - 1;
    int warmup = 2000;
    int window = (3072 + round_trip) / (round_trip + 1) * (round_trip + 1);
    int readers[6] = '{0, 1, 2, 4, 6, 7};
    int sent[CORES];
    int written[PORTS];
    iocu_core_request owned[$];
    int owner[$];
    int lines;
    int needed;
    int freed_before;
    int left_off_before;
    case_start("freed_ids_reused_with_writes_waiting");
    memory.round_trip = round_trip;
    score.reuse_fatal = 1;
    for (int c = 0; c < CORES; c++)
      sent[c] = 0;
    for (int p = 0; p < PORTS; p++)
      written[p] = 0;
    freed_before = score.freed_with_waiting;
    left_off_before = score.freed_left_off;
    score.reuse_fatal_misses = 0;
    for (int i = 0; i < warmup + window; i++) begin
      if (i == warmup)
        memory.clear_counts();
      foreach (readers[k]) begin
        int c = readers[k];
        iocu_core_request r = keep_reading(c, sent[c] % 5 == 4 ? CMD_RDX : CMD_RD);
        if (r != null) begin
          sent[c]++;
          if (r.cmd == CMD_RDX) begin
            owned.push_back(r);
            owner.push_back(c);
          end
        end
      end

      // an owned line is stored to after its fill and written back later
      // (nested, because coverage builds evaluate every term of a condition)
      while (owned.size() != 0) begin
        iocu_core_request r;
        int c;
        if (owned[0].done_cycle < 0 || owned[0].done_cycle + 64 > cycle)
          break;
        r = owned.pop_front();
        c = owner.pop_front();
        cores[c].store(r.line);
        cores[c].evict(r.line);
      end

      for (int p = 0; p < PORTS; p++)
        while (ports[p].outstanding(1) < 5) begin
          iocu_dma_burst b = ports[p].write(40'h48_0000_0000 + 40'(p) * 40'h0100_0000 + 40'(written[p]) * 40'h100, 15);
          ports[p].send_write(b);
          written[p]++;
        end
      @(negedge core_clk);
    end
    lines = memory.accesses;
    needed = window / 4;
    score.reuse_fatal = 0;
    $display("RUN id_reuse: round trip %0d, %0d lines had their address handshake in %0d cycles (%0d periods of %0d), %0d needed",
             round_trip, lines, window, window / (round_trip + 1), round_trip + 1, needed);
    $display("RUN id_reuse: %0d IDs freed while an access waited, %0d of them left off AR and AW in the next cycle",
             score.freed_with_waiting - freed_before, score.freed_left_off - left_off_before);
    $display("RUN id_reuse: %0d reads and %0d DMA write bursts sent", memory.reads_done, written[0] + written[1] + written[2] +
             written[3] + written[4] + written[5]);
    wait_idle(8000, "id reuse drain");
    memory.round_trip = 24;
    case_end(lines >= needed && score.freed_left_off == left_off_before,
             $sformatf("%0d lines in %0d cycles (%0d needed), %0d freed IDs left off while an access waited", lines, window,
                       needed, score.freed_left_off - left_off_before));
  endtask

  // One core alone reads new lines. The figure is the most reads that have
  // had their AR handshake and whose fill has not begun, at once.
  task automatic run_core_alone();
    int round_trip = 110;
    int warmup = 1000;
    int window = 4000;
    int most = 0;
    int completed_start;
    real per_line;
    void'($value$plusargs("round_trip=%d", round_trip));
    case_start("core_alone_reads");
    memory.round_trip = round_trip;
    for (int i = 0; i < warmup + window; i++) begin
      if (i == warmup)
        completed_start = cores[0].completed;
      void'(keep_reading(0));
      @(negedge core_clk);
      if (score.reads_awaiting_fill(0) > most)
        most = score.reads_awaiting_fill(0);
    end
    per_line = real'(window) / real'(cores[0].completed - completed_start);
    $display("RUN core_alone: round trip %0d, %0d reads completed in %0d cycles", round_trip,
             cores[0].completed - completed_start, window);
    $display("FIGURE core_alone_reads_awaiting_fill %0d", most);
    $display("FIGURE core_alone_cycles_per_line %0.3f", per_line);
    case_end();
  endtask

  // Every core reads new lines at a round trip of 4 cycles per entry less
  // one, with no DMA traffic, so the return rows carry every line.
  task automatic run_read_rate();
    int round_trip = 4 * tracker_depth - 1;
    int warmup = 1500;
    int window = (3072 + round_trip) / (round_trip + 1) * (round_trip + 1);
    int lines_start;
    longint rows_sum = 0;
    int rows_most = 0;
    iocu_core_request requests[$];
    int lives = 0;
    longint after_beat_sum = 0;
    longint after_ar_sum = 0;
    int after_beat_most = 0;
    int after_ar_most = 0;
    void'($value$plusargs("round_trip=%d", round_trip));
    case_start("read_rate_all_cores");
    memory.round_trip = round_trip;
    for (int i = 0; i < warmup + window; i++) begin
      if (i == warmup)
        lines_start = memory.lines_done;
      for (int c = 0; c < CORES; c++) begin
        iocu_core_request r = keep_reading(c);
        if (r != null && i >= warmup)
          requests.push_back(r);
      end
      @(negedge core_clk);
      if (i >= warmup) begin
        rows_sum += score.rows_in_use(cycle - 1);
        if (score.rows_in_use(cycle - 1) > rows_most)
          rows_most = score.rows_in_use(cycle - 1);
      end
    end
    $display("RUN read_rate: round trip %0d, %0d lines in %0d cycles (%0d periods of %0d)", round_trip,
             memory.lines_done - lines_start, window, window / (round_trip + 1), round_trip + 1);
    $display("FIGURE read_cycles_per_line %0.3f", real'(window) / real'(memory.lines_done - lines_start));
    wait_idle(8000, "read rate drain");

    // rows of the reads sent in the window, from the last memory beat and from the AR handshake
    foreach (requests[i]) begin
      iocu_txn t = requests[i].txn;
      if (t == null || t.row_end < 0 || t.mem_beat_cycle[3] < 0)
        continue;
      lives++;
      after_beat_sum += t.row_end - t.mem_beat_cycle[3];
      after_ar_sum += t.row_end - t.row_start;
      if (t.row_end - t.mem_beat_cycle[3] > after_beat_most)
        after_beat_most = t.row_end - t.mem_beat_cycle[3];
      if (t.row_end - t.row_start > after_ar_most)
        after_ar_most = t.row_end - t.row_start;
    end
    $display("RUN read_rate: %0d rows; from the last memory beat to the last fill beat %0.1f cycles on average, at most %0d; from the AR handshake %0.1f, at most %0d",
             lives, real'(after_beat_sum) / lives, after_beat_most, real'(after_ar_sum) / lives, after_ar_most);
    $display("RUN read_rate: lines between their AR handshake and their last fill beat %0.1f on average, at most %0d",
             real'(rows_sum) / window, rows_most);
    $display("FIGURE read_row_life_after_last_beat %0.1f", real'(after_beat_sum) / lives);
    $display("FIGURE read_row_life_from_ar %0.1f", real'(after_ar_sum) / lives);
    $display("FIGURE read_rows_in_use_most %0d", rows_most);
    case_end();
  endtask

  // ------------------------------------------------------------------
  // random mixed traffic

  task automatic run_random();
    iocu_random draw = new(64'(seed) * 64'd31 + 64'd5);
    int round_trip = draw.range(6, 70);
    int hot_lines = draw.range(8, 28);
    int steps = 30;
    int retry_percent = 1;
    int reset_percent = 0;
    int retry_limit = 8;
    if (draw.chance(50)) begin
      retry_limit = draw.range(1, 3);
      retry_percent = 3;
    end
    void'($value$plusargs("retry_limit=%d", retry_limit));
    void'($value$plusargs("round_trip=%d", round_trip));
    void'($value$plusargs("steps=%d", steps));
    void'($value$plusargs("retry_percent=%d", retry_percent));
    void'($value$plusargs("reset_percent=%d", reset_percent));
    case_start($sformatf("random_mixed_seed_%0d", seed));
    $display("RUN random traffic: memory round trip %0d, %0d hot lines, retry limit %0d", round_trip, hot_lines, retry_limit);
    memory.round_trip = round_trip;
    config_write(REG_RETRY_CTRL, {16'h0, 8'h40, 4'h0, 4'(retry_limit)});
    traffic(1, hot_lines, draw.range(10, 50), 1);
    for (int p = 0; p < PORTS; p++) begin
      ports[p].read_percent = draw.range(30, 70);
      ports[p].max_lines = draw.range(1, 6);
    end
    for (int c = 0; c < CORES; c++)
      cores[c].retry_percent = retry_percent;
    for (int step = 0; step < steps; step++) begin
      cycles(200);
      if (draw.chance(reset_percent)) begin
        #(period_ns * 0.3);
        core_rst_n = 0;
        cycles(draw.range(2, 6));
        core_rst_n = 1;
        cycles(RESET_CYCLES + 2);
      end
      if (draw.chance(50))
        void'(ports[0].config_read(REG_ID));
      if (draw.chance(30)) begin
        int port;
        int len;
        int burst_type;
        port = draw.below(PORTS);
        len = draw.range(0, 3);
        burst_type = draw.chance(50) ? 0 : 2;
        void'(ports[port].read(40'h44_0000_0000 + 40'(step) * 40'h40, len, -1, 4, burst_type));
      end
      if (draw.chance(25)) begin
        iocu_dma_burst long_burst;
        int port = draw.below(PORTS);
        bit [39:12] page = 28'(draw.next64());
        bit [39:0] address;
        int beats;
        if (&page)
          page[12] = 0;
        address = {page, 12'(16 * draw.below(64))};
        beats = draw.range(16, 255 - int'(address[11:4]));
        if (draw.chance(50))
          void'(ports[port].read(address, beats));
        else begin
          long_burst = ports[port].write(address, beats, -1, 4, 1, 1);
          ports[port].send_write(long_burst);
        end
      end
    end
    stop_traffic();
    release_throttles();
    wait_idle(6000 + 100 * round_trip, "random drain");
    cycles(20);
    config_read(REG_RETRY_COUNT);
    config_read(REG_FAIL_COUNT);
    config_read(REG_STATUS);
    case_end();
    $display("RUN %0d RETRY and %0d FAILED combined responses", score.retry_responses, score.failed_responses);
  endtask

endmodule
