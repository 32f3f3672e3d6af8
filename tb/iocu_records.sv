// Records shared by the models and the reference model

// one 64-byte line of a DMA burst
class iocu_dma_line;
  int port = 0;
  laddr_t line = 0;
  bit write = 0;
  bit [3:0] beats = 0;
  line_t wdata = 0;
  mask_t mask = 0;
  int w_left = 0;
  bit addressed = 0;
  int handed_in = -1;
  bit snooped = 0;
  bit committed = 0;
  bit done = 0;
  bit delivered = 0;
  bit [1:0] code = AXI_OKAY;
  line_t rdata = 0;
  iocu_txn txn = null;
endclass

// one AXI burst at a DMA port
class iocu_dma_burst;
  int port = 0;
  int serial = 0;
  int id = 0;
  bit write = 0;
  bit [39:0] addr = 0;
  int len = 0;
  int size = 4;
  int burst_type = 1;
  bit supported = 0;
  bit in_window = 0;
  beat_t wdata[$];
  bit [15:0] wstrb[$];
  iocu_dma_line lines[$];
  int beat_line[$];
  int beat_k[$];
  int beat_index = 0;
  int w_received = 0;
  bit addressed = 0;
  int issue_cycle = 0;
  int w_hold_until = 0;
  int aw_hold_until = 0;
  int w_before_aw = 0;
  int wlast_mode = 0;
  beat_t config_rdata = 0;
  bit config_check = 0;
  bit done = 0;
  bit [1:0] result = AXI_OKAY;
endclass

// one transaction, from its first snoop until nothing at the pins refers to it
class iocu_txn;
  int tag = 0;
  laddr_t line = 0;
  int cmd = 0;
  int source = 0;
  iocu_core_request request = null;
  int first_snoop = 0;
  int last_snoop = 0;
  int snoops = 0;
  int retries = 0;
  int last_response = 0;
  bit awaiting_snoop = 0;
  bit contended = 0;
  bit expect_rdx = 0;

  bit committed = 0;
  int kind = 0;
  int response_cycle = 0;
  int pull_core = -1;
  bit pull_pending = 0;
  int pull_cycle = -1;
  line_t supplied = 0;
  bit fill_pending = 0;
  int fill_start = -1;
  line_t fill_data = 0;

  // memory accesses, each under the ID of a tracker entry
  bit may_read = 0;
  bit mem_rd_expected = 0;
  bit mem_rd_issued = 0;
  bit mem_rd_done = 0;
  int mem_beat_cycle[4];
  bit [1:0] mem_rd_code = AXI_OKAY;
  int mem_id = -1;
  int mem_offered = -1;
  bit mem_wr_expected = 0;
  bit mem_wr_issued = 0;
  bit mem_wr_data_seen = 0;
  int w_last_cycle = -1;
  bit mem_wr_done = 0;
  line_t mem_wr_data = 0;
  mask_t mem_wr_mask = 0;

  bit complete = 0;
  int complete_cycle = 0;
  bit released = 0;
  iocu_dma_line dma = null;

  // the line in a return row, from the read or the pull until it has left
  int row_start = -1;
  int row_end = -1;

  function string describe();
    return $sformatf("tag %0d %s line %h from %s", tag, cmd_name(cmd), line, source_name(source));
  endfunction
endclass

// one snoop at the pins and the answers given to it
class iocu_snoop;
  int t = 0;
  laddr_t line = 0;
  int cmd = 0;
  int tag = 0;
  int source = 0;
  bit [1:0] answers[CORES];
  bit answered[CORES];
  line_t supplied[CORES];
  iocu_txn txn = null;

  function new();
    for (int c = 0; c < CORES; c++) begin
      answers[c] = 0;
      answered[c] = 0;
      supplied[c] = 0;
    end
  endfunction
endclass

// one request of a core, with its cycles at the pins
class iocu_core_request;
  laddr_t line = 0;
  int cmd = 0;
  int sent = 0;
  int granted = -1;
  int tag = -1;
  bit snooped = 0;
  bit committed = 0;
  int install_state = ST_I;
  int serial = 0;
  int snoop_cycle = -1;
  int response_cycle = -1;
  int done_cycle = -1;
  iocu_txn txn = null;
endclass

// DMA lines waiting for their snoop, per port and line
class iocu_line_queue;
  iocu_dma_line items[$];
endclass

// bursts of one port in handshake order
class iocu_burst_queue;
  iocu_dma_burst items[$];
endclass

// transactions of one core waiting for their pull
class iocu_txn_queue;
  iocu_txn items[$];
endclass
