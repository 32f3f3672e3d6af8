// AXI4 master of one DMA engine
class iocu_dma_master;
  int port = 0;
  iocu_ref_model score;
  iocu_random rng;
  int serial = 0;

  iocu_dma_burst ar_queue[$];
  iocu_dma_burst aw_queue[$];
  iocu_dma_burst w_queue[$];
  iocu_dma_burst issued[$];
  int w_beat = 0;

  // random traffic
  bit random_on = 0;
  int read_percent = 50;
  int issue_percent = 100;
  int hot_percent = 20;
  int max_lines = 4;
  int max_outstanding = 6;
  int strobe_percent = 80;
  laddr_t hot[$];
  bit [39:0] stream_base = 0;
  bit [39:0] stream_next = 0;
  bit [39:0] stream_size = 40'h10_0000;
  bit wide_pages = 0;
  bit [39:12] stream_page = 0;

  // ready and valid behaviour
  int rready_percent = 100;
  int bready_percent = 100;
  int wvalid_percent = 100;
  int rready_hold_until = 0;
  int earliest_valid = 0;

  // outputs for the next cycle
  bit arvalid = 0;
  bit [3:0] arid = 0;
  bit [39:0] araddr = 0;
  bit [7:0] arlen = 0;
  bit [2:0] arsize = 0;
  bit [1:0] arburst = 0;
  bit awvalid = 0;
  bit [3:0] awid = 0;
  bit [39:0] awaddr = 0;
  bit [7:0] awlen = 0;
  bit [2:0] awsize = 0;
  bit [1:0] awburst = 0;
  bit wvalid = 0;
  beat_t wdata = 0;
  bit [15:0] wstrb = 0;
  bit wlast = 0;
  bit rready = 0;
  bit bready = 0;

  // progress
  int beats_read = 0;
  int beats_written = 0;
  int bursts_written = 0;

  function new(int port_number, iocu_ref_model model, bit [63:0] seed);
    port = port_number;
    score = model;
    rng = new(seed ^ 64'(port_number * 104729 + 3));
  endfunction

  function void reset();
    ar_queue.delete();
    aw_queue.delete();
    w_queue.delete();
    issued.delete();
    w_beat = 0;
    arvalid = 0;
    awvalid = 0;
    wvalid = 0;
    rready = 0;
    bready = 0;
    rready_hold_until = 0;
  endfunction

  function void set_hot(laddr_t lines[$]);
    hot = lines;
  endfunction

  function int outstanding(bit write);
    int count = 0;
    foreach (issued[i])
      if (issued[i].write == write && !issued[i].done)
        count++;
    return count;
  endfunction

  function bit idle();
    foreach (issued[i])
      if (!issued[i].done)
        return 0;
    return 1;
  endfunction

  function iocu_dma_burst make(bit write, bit [39:0] addr, int len, int id, int size, int burst_type);
    iocu_dma_burst b = new();
    b.port = port;
    b.serial = serial++;
    b.write = write;
    b.addr = addr;
    b.len = len;
    b.id = id < 0 ? rng.below(16) : id;
    b.size = size;
    b.burst_type = burst_type;
    return b;
  endfunction

  function iocu_dma_burst read(bit [39:0] addr, int len, int id = -1, int size = 4, int burst_type = 1);
    iocu_dma_burst b = make(0, addr, len, id, size, burst_type);
    score.register_burst(b);
    ar_queue.push_back(b);
    issued.push_back(b);
    return b;
  endfunction

  // strobe_mode 1 draws the strobes at random, mostly all ones
  function iocu_dma_burst write(bit [39:0] addr, int len, int id = -1, int size = 4, int burst_type = 1,
                                int strobe_mode = 0, int hold_w_until = 0);
    iocu_dma_burst b = make(1, addr, len, id, size, burst_type);
    for (int i = 0; i <= len; i++) begin
      b.wdata.push_back(rng.beat());
      if (strobe_mode == 1)
        b.wstrb.push_back(rng.chance(strobe_percent) ? 16'hFFFF : 16'(rng.next64()));
      else
        b.wstrb.push_back(16'hFFFF);
    end
    b.w_hold_until = hold_w_until;
    return b;
  endfunction

  // a write made by write() is sent once its data is final, and one with
  // aw_hold_until offers its W beats before its address
  function void send_write(iocu_dma_burst b);
    score.register_burst(b);
    aw_queue.push_back(b);
    issued.push_back(b);
    if (b.aw_hold_until > 0)
      w_queue.push_back(b);
  endfunction

  function iocu_dma_burst config_write(int offset, bit [31:0] value, bit [15:0] strobes = 16'hFFFF, int len = 0);
    iocu_dma_burst b = write(CONFIG_BASE + 40'(offset), len);
    beat_t noise;
    noise = rng.beat();
    noise[31:0] = value;
    b.wdata[0] = noise;
    b.wstrb[0] = strobes;
    send_write(b);
    return b;
  endfunction

  function iocu_dma_burst config_read(int offset, int len = 0);
    return read(CONFIG_BASE + 40'(offset), len);
  endfunction

  // random bursts: single lines of the hot set, or whole lines of the port's own stream
  function void generate_traffic();
    while (ar_queue.size() < 2 && outstanding(0) < max_outstanding && rng.chance(read_percent))
      void'(random_burst(0));
    while (aw_queue.size() < 2 && outstanding(1) < max_outstanding && rng.chance(100 - read_percent))
      void'(random_burst(1));
  endfunction

  // any 4 KB page outside the configuration window
  function bit [39:12] random_page();
    bit [39:12] page = 28'(rng.next64());
    if (&page)
      page[12] = 0;
    return page;
  endfunction

  function iocu_dma_burst random_burst(bit is_write);
    bit [39:0] addr;
    int len;
    if (hot.size() != 0 && rng.chance(hot_percent)) begin
      int first = rng.below(4);
      addr = {hot[rng.below(hot.size())], 6'h0} + 40'(16 * first);
      len = rng.below(4 - first);
      if (rng.chance(30)) begin
        addr = {addr[39:6], 6'h0};
        len = 3;
      end
    end else begin
      int lines = rng.range(1, max_lines);
      if (stream_next[11:0] + 40'(64 * lines) > 40'h1000)
        lines = int'((40'h1000 - 40'(stream_next[11:0])) >> 6);
      if (wide_pages && stream_next[11:0] == 0)
        stream_page = random_page();
      addr = wide_pages ? {stream_page, stream_next[11:0]} : stream_base + stream_next;
      len = 4 * lines - 1;
      stream_next = (stream_next + 40'(64 * lines)) % stream_size;
    end
    if (is_write) begin
      iocu_dma_burst b = write(addr, len, -1, 4, 1, 1);
      send_write(b);
      return b;
    end
    return read(addr, len);
  endfunction

  function void step(int now, bit arready_in, bit awready_in, bit wready_in,
                     bit rvalid_in, int rid_in, beat_t rdata_in, bit [1:0] rresp_in, bit rlast_in,
                     bit bvalid_in, int bid_in, bit [1:0] bresp_in);
    bit w_ready_to_send;
    bit aw_ready_to_send;
    // handshakes of this cycle
    if (arvalid && arready_in) begin
      iocu_dma_burst b = ar_queue.pop_front();
      score.dma_ar(port, b, now);
      arvalid = 0;
    end
    if (awvalid && awready_in) begin
      iocu_dma_burst b = aw_queue.pop_front();
      score.dma_aw(port, b, now);
      awvalid = 0;
    end
    if (wvalid && wready_in) begin
      iocu_dma_burst b = w_queue[0];
      score.dma_w(port, b, w_beat, now);
      beats_written++;
      w_beat++;
      if (w_beat > b.len) begin
        void'(w_queue.pop_front());
        w_beat = 0;
      end
      wvalid = 0;
    end
    if (rvalid_in && rready) begin
      score.dma_r(port, now, rid_in, rdata_in, rresp_in, rlast_in);
      beats_read++;
    end
    if (bvalid_in && bready) begin
      score.dma_b(port, now, bid_in, bresp_in);
      bursts_written++;
    end

    if (random_on)
      generate_traffic();

    // address channels hold their burst until it is taken
    if (!arvalid && ar_queue.size() != 0 && now + 1 >= earliest_valid && rng.chance(issue_percent)) begin
      iocu_dma_burst b = ar_queue[0];
      arvalid = 1;
      arid = 4'(b.id);
      araddr = b.addr;
      arlen = 8'(b.len);
      arsize = 3'(b.size);
      arburst = 2'(b.burst_type);
    end
    aw_ready_to_send = 0;
    if (!awvalid && aw_queue.size() != 0)
      aw_ready_to_send = now + 1 >= earliest_valid && now + 1 >= aw_queue[0].aw_hold_until;
    if (aw_ready_to_send && rng.chance(issue_percent)) begin
      iocu_dma_burst b = aw_queue[0];
      awvalid = 1;
      awid = 4'(b.id);
      awaddr = b.addr;
      awlen = 8'(b.len);
      awsize = 3'(b.size);
      awburst = 2'(b.burst_type);
      if (b.aw_hold_until == 0)
        w_queue.push_back(b);
    end

    // W beats follow the order of the AW bursts
    w_ready_to_send = 0;
    if (!wvalid && w_queue.size() != 0)
      w_ready_to_send = now + 1 >= w_queue[0].w_hold_until && now + 1 >= earliest_valid;
    if (w_ready_to_send && rng.chance(wvalid_percent)) begin
      iocu_dma_burst b = w_queue[0];
      wvalid = 1;
      wdata = b.wdata[w_beat];
      wstrb = b.wstrb[w_beat];
      case (b.wlast_mode)
        1: wlast = 0;
        2: wlast = 1;
        default: wlast = w_beat == b.len;
      endcase
    end

    rready = now + 1 >= rready_hold_until && rng.chance(rready_percent);
    bready = rng.chance(bready_percent);

    // forget finished bursts
    while (issued.size() != 0) begin
      if (!issued[0].done)
        break;
      void'(issued.pop_front());
    end
  endfunction
endclass
