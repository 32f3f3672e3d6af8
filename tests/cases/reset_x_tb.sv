// Control outputs of iocu known after a reset from an all-X start

`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD = 1.176;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 40;

  // every port of iocu, so that the design connects by name
  `define DMA_PORT(n) \
    logic [3:0] dma``n``_awid; logic [39:0] dma``n``_awaddr; logic [7:0] dma``n``_awlen; \
    logic [2:0] dma``n``_awsize; logic [1:0] dma``n``_awburst; logic dma``n``_awvalid; \
    logic dma``n``_awready; logic [127:0] dma``n``_wdata; logic [15:0] dma``n``_wstrb; \
    logic dma``n``_wlast; logic dma``n``_wvalid; logic dma``n``_wready; logic [3:0] dma``n``_bid; \
    logic [1:0] dma``n``_bresp; logic dma``n``_bvalid; logic dma``n``_bready; \
    logic [3:0] dma``n``_arid; logic [39:0] dma``n``_araddr; logic [7:0] dma``n``_arlen; \
    logic [2:0] dma``n``_arsize; logic [1:0] dma``n``_arburst; logic dma``n``_arvalid; \
    logic dma``n``_arready; logic [3:0] dma``n``_rid; logic [127:0] dma``n``_rdata; \
    logic [1:0] dma``n``_rresp; logic dma``n``_rlast; logic dma``n``_rvalid; logic dma``n``_rready;

  `define CORE_PORT(n) \
    logic cbus``n``_req_valid; logic [33:0] cbus``n``_req_addr; logic [1:0] cbus``n``_req_cmd; \
    logic cbus``n``_req_credit; logic [1:0] cbus``n``_snoop_resp; logic cbus``n``_data_valid; \
    logic [127:0] cbus``n``_data;

  logic        core_clk;
  logic        core_rst_n;
  logic        scan_clk;
  logic        scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  `DMA_PORT(0)
  `DMA_PORT(1)
  `DMA_PORT(2)
  `DMA_PORT(3)
  `DMA_PORT(4)
  `DMA_PORT(5)

  logic [4:0]   mem_awid;
  logic [39:0]  mem_awaddr;
  logic [7:0]   mem_awlen;
  logic [2:0]   mem_awsize;
  logic [1:0]   mem_awburst;
  logic         mem_awvalid;
  logic         mem_awready;
  logic [127:0] mem_wdata;
  logic [15:0]  mem_wstrb;
  logic         mem_wlast;
  logic         mem_wvalid;
  logic         mem_wready;
  logic [4:0]   mem_bid;
  logic [1:0]   mem_bresp;
  logic         mem_bvalid;
  logic         mem_bready;
  logic [4:0]   mem_arid;
  logic [39:0]  mem_araddr;
  logic [7:0]   mem_arlen;
  logic [2:0]   mem_arsize;
  logic [1:0]   mem_arburst;
  logic         mem_arvalid;
  logic         mem_arready;
  logic [4:0]   mem_rid;
  logic [127:0] mem_rdata;
  logic [1:0]   mem_rresp;
  logic         mem_rlast;
  logic         mem_rvalid;
  logic         mem_rready;

  `CORE_PORT(0)
  `CORE_PORT(1)
  `CORE_PORT(2)
  `CORE_PORT(3)
  `CORE_PORT(4)
  `CORE_PORT(5)
  `CORE_PORT(6)
  `CORE_PORT(7)

  logic         cbus_snoop_valid;
  logic [33:0]  cbus_snoop_addr;
  logic [2:0]   cbus_snoop_cmd;
  logic [4:0]   cbus_snoop_tag;
  logic [3:0]   cbus_snoop_source;
  logic         cbus_resp_valid;
  logic [4:0]   cbus_resp_tag;
  logic [2:0]   cbus_resp_kind;
  logic         cbus_resp_shared;
  logic         cbus_pull_valid;
  logic [2:0]   cbus_pull_core;
  logic [4:0]   cbus_pull_tag;
  logic         cbus_fill_valid;
  logic [2:0]   cbus_fill_core;
  logic [4:0]   cbus_fill_tag;
  logic [127:0] cbus_fill_data;
  logic         cbus_fill_last;

  iocu dut (.*);

  // stimulus
  // The attached blocks share the reset, so their valids are low. Every data
  // and address input stays X throughout, and the readies into the IOCU are
  // high once reset ends, so nothing but the IOCU's own state decides its
  // control outputs.
  `define DMA_IDLE(n) \
    dma``n``_awvalid = 1'b0; dma``n``_wvalid = 1'b0; dma``n``_arvalid = 1'b0; \
    dma``n``_bready = ready; dma``n``_rready = ready;

  `define CORE_IDLE(n) \
    cbus``n``_req_valid = 1'b0; cbus``n``_data_valid = 1'b0;

  task automatic idle(logic ready);
    `DMA_IDLE(0)
    `DMA_IDLE(1)
    `DMA_IDLE(2)
    `DMA_IDLE(3)
    `DMA_IDLE(4)
    `DMA_IDLE(5)
    `CORE_IDLE(0)
    `CORE_IDLE(1)
    `CORE_IDLE(2)
    `CORE_IDLE(3)
    `CORE_IDLE(4)
    `CORE_IDLE(5)
    `CORE_IDLE(6)
    `CORE_IDLE(7)
    mem_awready = ready;
    mem_wready = ready;
    mem_arready = ready;
    mem_bvalid = 1'b0;
    mem_rvalid = 1'b0;
  endtask

  // control outputs
  // The last flags travel with their data, so like AXI's RLAST and WLAST they
  // are checked only while their valid is high.
  `define DMA_CONTROL(n) \
    dma``n``_awready, dma``n``_wready, dma``n``_bvalid, dma``n``_arready, dma``n``_rvalid

  `define DMA_CONTROL_NAMES(n) \
    `"dma``n``_awready`", `"dma``n``_wready`", `"dma``n``_bvalid`", `"dma``n``_arready`", `"dma``n``_rvalid`"

  localparam int CONTROLS = 47;
  localparam int FLAGS = 8;

  wire [CONTROLS-1:0] control = {
    `DMA_CONTROL(0), `DMA_CONTROL(1), `DMA_CONTROL(2), `DMA_CONTROL(3), `DMA_CONTROL(4), `DMA_CONTROL(5),
    mem_awvalid, mem_wvalid, mem_bready, mem_arvalid, mem_rready,
    cbus0_req_credit, cbus1_req_credit, cbus2_req_credit, cbus3_req_credit,
    cbus4_req_credit, cbus5_req_credit, cbus6_req_credit, cbus7_req_credit,
    cbus_snoop_valid, cbus_resp_valid, cbus_pull_valid, cbus_fill_valid
  };

  string control_names [CONTROLS] = '{
    `DMA_CONTROL_NAMES(0), `DMA_CONTROL_NAMES(1), `DMA_CONTROL_NAMES(2),
    `DMA_CONTROL_NAMES(3), `DMA_CONTROL_NAMES(4), `DMA_CONTROL_NAMES(5),
    "mem_awvalid", "mem_wvalid", "mem_bready", "mem_arvalid", "mem_rready",
    "cbus0_req_credit", "cbus1_req_credit", "cbus2_req_credit", "cbus3_req_credit",
    "cbus4_req_credit", "cbus5_req_credit", "cbus6_req_credit", "cbus7_req_credit",
    "cbus_snoop_valid", "cbus_resp_valid", "cbus_pull_valid", "cbus_fill_valid"
  };

  // a last flag is known whenever its valid is 1
  wire [FLAGS-1:0] flag_known = {
    !dma0_rvalid || !$isunknown(dma0_rlast), !dma1_rvalid || !$isunknown(dma1_rlast),
    !dma2_rvalid || !$isunknown(dma2_rlast), !dma3_rvalid || !$isunknown(dma3_rlast),
    !dma4_rvalid || !$isunknown(dma4_rlast), !dma5_rvalid || !$isunknown(dma5_rlast),
    !mem_wvalid || !$isunknown(mem_wlast), !cbus_fill_valid || !$isunknown(cbus_fill_last)
  };

  string flag_names [FLAGS] = '{
    "dma0_rlast", "dma1_rlast", "dma2_rlast", "dma3_rlast", "dma4_rlast", "dma5_rlast",
    "mem_wlast", "cbus_fill_last"
  };

  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2) core_clk = ~core_clk;
  end

  int unknown_cycles [CONTROLS];
  int unknown_flag_cycles [FLAGS];

  initial begin
    int failed;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    idle(1'b0);

    repeat (RESET_CYCLES) @(posedge core_clk);
    #(PERIOD / 4);
    core_rst_n = 1'b1;
    idle(1'b1);

    // outputs are read at the falling edge, half a cycle after they change
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[CONTROLS - 1 - index])) begin
          if (unknown_cycles[index] == 0) begin
            $display("X on %s in cycle %0d after reset", control_names[index], cycle);
          end
          unknown_cycles[index]++;
        end
      end
      for (int index = 0; index < FLAGS; index++) begin
        if (flag_known[FLAGS - 1 - index] !== 1'b1) begin
          if (unknown_flag_cycles[index] == 0) begin
            $display("X on %s with its valid high in cycle %0d after reset", flag_names[index], cycle);
          end
          unknown_flag_cycles[index]++;
        end
      end
    end

    failed = 0;
    foreach (unknown_cycles[index]) begin
      failed += unknown_cycles[index] > 0;
    end
    foreach (unknown_flag_cycles[index]) begin
      failed += unknown_flag_cycles[index] > 0;
    end
    if (failed > 0) begin
      $error("RESET X FAIL: %0d of %0d control outputs unknown after reset", failed, CONTROLS + FLAGS);
    end else begin
      $display("RESET X PASS: %0d control outputs known in each of %0d cycles after %0d cycles of reset",
               CONTROLS + FLAGS, CHECK_CYCLES, RESET_CYCLES);
    end
    $finish;
  end

endmodule
