// One AXI4 DMA slave port. Every AXI channel is registered on entry and exit,
// bursts are split into 64-byte line requests for the DMA queue, and write data
// is staged line by line in this port's own write slots before its line is
// presented. Read data and write responses leave in AR and AW order, unsupported
// bursts and the configuration window are answered here without a line request.
module iocu_dma_port
  import iocu_pkg::*;
#(
  parameter int PORT_INDEX = 0,
  parameter bit HAS_CONFIG = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // AXI4 slave
  input  logic [3:0]                   awid,
  input  logic [39:0]                  awaddr,
  input  logic [7:0]                   awlen,
  input  logic [2:0]                   awsize,
  input  logic [1:0]                   awburst,
  input  logic                         awvalid,
  output logic                         awready,
  input  logic [127:0]                 wdata,
  input  logic [15:0]                  wstrb,
  input  logic                         wlast,
  input  logic                         wvalid,
  output logic                         wready,
  output logic [3:0]                   bid,
  output logic [1:0]                   bresp,
  output logic                         bvalid,
  input  logic                         bready,
  input  logic [3:0]                   arid,
  input  logic [39:0]                  araddr,
  input  logic [7:0]                   arlen,
  input  logic [2:0]                   arsize,
  input  logic [1:0]                   arburst,
  input  logic                         arvalid,
  output logic                         arready,
  output logic [3:0]                   rid,
  output logic [127:0]                 rdata,
  output logic [1:0]                   rresp,
  output logic                         rlast,
  output logic                         rvalid,
  input  logic                         rready,

  // line requests
  output logic                         line_valid,
  input  logic                         line_ready,
  output logic                         line_write,
  output logic [39:6]                  line_address,
  output logic [2:0]                   line_slot,

  // completions
  input  logic                         line_event_valid,
  input  logic [2:0]                   line_event_port,
  input  logic [1:0]                   line_event_place,
  input  logic [ROW_WIDTH-1:0]         line_event_row,
  input  logic [1:0]                   line_event_resp,
  input  logic                         write_event_valid,
  input  logic [2:0]                   write_event_port,
  input  logic [2:0]                   write_event_index,
  input  logic [1:0]                   write_event_resp,
  input  logic                         fail_valid,
  input  logic [2:0]                   fail_port,
  input  logic                         fail_write,
  input  logic [2:0]                   fail_index,
  output logic                         release_valid,
  output logic [ROW_WIDTH-1:0]         release_row,

  // read-return rows
  output logic                         rr_request,
  output logic [6:0]                   rr_address,
  input  logic                         rr_grant,
  input  logic [127:0]                 rr_data,

  // write-data rows
  output logic                         wd_request,
  output logic [6:0]                   wd_address,
  output logic [127:0]                 wd_data,
  output logic [15:0]                  wd_strobe,
  input  logic                         wd_grant,

  // configuration window
  output logic                         cfg_write_valid,
  output logic [7:0]                   cfg_write_index,
  output logic [31:0]                  cfg_write_data,
  output logic [3:0]                   cfg_write_strobe,
  output logic                         cfg_read_valid,
  output logic [7:0]                   cfg_read_index,
  input  logic [31:0]                  cfg_read_data
);

  // AXI burst fields
  localparam logic [1:0] AXI_INCR = 2'b01;
  localparam logic [2:0] AXI_SIZE_16 = 3'd4;

  // burst classes
  localparam logic [1:0] KIND_MEMORY = 2'd0;
  localparam logic [1:0] KIND_ERROR = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  // beat sources of the read buffer
  localparam logic [1:0] SOURCE_ROW = 2'd0;
  localparam logic [1:0] SOURCE_ZERO = 2'd1;
  localparam logic [1:0] SOURCE_CONFIG = 2'd2;

  // sizes
  localparam int READ_LINES = 4;
  localparam int READ_BURSTS = 4;
  localparam int WRITE_BURSTS = 8;
  localparam int READY_LINES = 8;
  localparam int BEAT_BUFFER = 3;
  localparam logic [4:0] ROW_BASE = 5'(PORT_INDEX * WRITE_SLOTS);

  typedef struct packed {
    logic [3:0]  id;
    logic [39:0] address;
    logic [7:0]  length;
    logic [2:0]  size;
    logic [1:0]  burst;
  } address_beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strobe;
  } write_beat_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] code;
  } burst_class_t;

  // Only INCR bursts of 16-byte beats from an aligned start inside one 4 KB page
  // reach memory. The window is judged by the start address alone.
  function automatic burst_class_t classify(input logic [39:0] address, input logic [7:0] length, input logic [2:0] size, input logic [1:0] burst);
    logic         page_cross;
    logic         supported;
    logic         window;
    burst_class_t result;
    page_cross = ({1'b0, address[11:4]} + {1'b0, length}) > 9'd255;
    supported = (burst == AXI_INCR) && (size == AXI_SIZE_16) && (address[3:0] == 4'd0) && !page_cross;
    window = &address[39:12];
    if (window && !HAS_CONFIG) begin
      result = '{kind: KIND_ERROR, code: AXI_RESPONSE_DECERR};
    end else if (window && supported && (length == 8'd0)) begin
      result = '{kind: KIND_CONFIG, code: AXI_RESPONSE_OKAY};
    end else if (supported && !window) begin
      result = '{kind: KIND_MEMORY, code: AXI_RESPONSE_OKAY};
    end else begin
      result = '{kind: KIND_ERROR, code: AXI_RESPONSE_SLVERR};
    end
    return result;
  endfunction

  // completions of this port's lines
  logic read_event;
  logic read_failed;
  logic write_done_event;
  logic write_failed;

  assign read_event = line_event_valid && (line_event_port == 3'(PORT_INDEX));
  assign read_failed = fail_valid && !fail_write && (fail_port == 3'(PORT_INDEX));
  assign write_done_event = write_event_valid && (write_event_port == 3'(PORT_INDEX));
  assign write_failed = fail_valid && fail_write && (fail_port == 3'(PORT_INDEX));

  // AR register

  address_beat_t ar_main;
  address_beat_t ar_spare;
  address_beat_t ar_incoming;
  logic          ar_main_valid;
  logic          ar_spare_valid;
  logic          ar_accept;
  logic          ar_main_free;
  logic          ar_take;

  // The spare register samples the pins in every cycle in which it is empty,
  // so no input reaches the enables of the wide registers.
  assign ar_incoming = '{id: arid, address: araddr, length: arlen, size: arsize, burst: arburst};
  assign ar_accept = arvalid && arready;
  assign ar_main_free = !ar_main_valid || ar_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_main_valid <= 1'b0;
      ar_spare_valid <= 1'b0;
      arready <= 1'b0;
    end else begin
      if (ar_main_free) begin
        ar_main_valid <= ar_spare_valid || ar_accept;
        ar_spare_valid <= 1'b0;
        arready <= 1'b1;
      end else if (ar_accept) begin
        ar_spare_valid <= 1'b1;
        arready <= 1'b0;
      end else begin
        arready <= !ar_spare_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_main_free) begin
      ar_main <= ar_spare_valid ? ar_spare : ar_incoming;
    end
    if (!ar_spare_valid) begin
      ar_spare <= ar_incoming;
    end
  end

  // AW register

  address_beat_t aw_main;
  address_beat_t aw_spare;
  address_beat_t aw_incoming;
  logic          aw_main_valid;
  logic          aw_spare_valid;
  logic          aw_accept;
  logic          aw_main_free;
  logic          aw_take;

  assign aw_incoming = '{id: awid, address: awaddr, length: awlen, size: awsize, burst: awburst};
  assign aw_accept = awvalid && awready;
  assign aw_main_free = !aw_main_valid || aw_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_main_valid <= 1'b0;
      aw_spare_valid <= 1'b0;
      awready <= 1'b0;
    end else begin
      if (aw_main_free) begin
        aw_main_valid <= aw_spare_valid || aw_accept;
        aw_spare_valid <= 1'b0;
        awready <= 1'b1;
      end else if (aw_accept) begin
        aw_spare_valid <= 1'b1;
        awready <= 1'b0;
      end else begin
        awready <= !aw_spare_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_main_free) begin
      aw_main <= aw_spare_valid ? aw_spare : aw_incoming;
    end
    if (!aw_spare_valid) begin
      aw_spare <= aw_incoming;
    end
  end

  // W register

  // WLAST is not checked: the beats of a burst are counted from AWLEN.
  write_beat_t w_main;
  write_beat_t w_spare;
  write_beat_t w_incoming;
  logic        w_main_valid;
  logic        w_spare_valid;
  logic        w_accept;
  logic        w_main_free;
  logic        w_take;
  logic        unused_wlast;

  assign w_incoming = '{data: wdata, strobe: wstrb};
  assign w_accept = wvalid && wready;
  assign w_main_free = !w_main_valid || w_take;
  assign unused_wlast = wlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_main_valid <= 1'b0;
      w_spare_valid <= 1'b0;
      wready <= 1'b0;
    end else begin
      if (w_main_free) begin
        w_main_valid <= w_spare_valid || w_accept;
        w_spare_valid <= 1'b0;
        wready <= 1'b1;
      end else if (w_accept) begin
        w_spare_valid <= 1'b1;
        wready <= 1'b0;
      end else begin
        wready <= !w_spare_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_main_free) begin
      w_main <= w_spare_valid ? w_spare : w_incoming;
    end
    if (!w_spare_valid) begin
      w_spare <= w_incoming;
    end
  end

  // read decode and read burst queue

  // The burst queue keeps every read burst in AR order for the return side.
  // Memory bursts also go to the splitter, which walks their lines.
  burst_class_t ar_class;
  logic [1:0]   read_kind [READ_BURSTS];
  logic [1:0]   read_code [READ_BURSTS];
  logic [3:0]   read_id [READ_BURSTS];
  logic [7:0]   read_length [READ_BURSTS];
  logic [7:0]   read_index [READ_BURSTS];
  logic [1:0]   read_head;
  logic [1:0]   read_tail;
  logic [2:0]   read_count;
  logic         read_pop;
  logic         split_free;

  assign ar_class = classify(ar_main.address, ar_main.length, ar_main.size, ar_main.burst);
  assign ar_take = ar_main_valid && (read_count != 3'(READ_BURSTS)) && ((ar_class.kind != KIND_MEMORY) || split_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_head <= '0;
      read_tail <= '0;
      read_count <= '0;
    end else begin
      if (ar_take) begin
        read_tail <= read_tail + 2'd1;
      end
      if (read_pop) begin
        read_head <= read_head + 2'd1;
      end
      read_count <= read_count + 3'(ar_take) - 3'(read_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take) begin
      read_kind[read_tail] <= ar_class.kind;
      read_code[read_tail] <= ar_class.code;
      read_id[read_tail] <= ar_main.id;
      read_length[read_tail] <= ar_main.length;
      read_index[read_tail] <= ar_main.address[11:4];
    end
  end

  // read splitter

  logic         split_active;
  logic [39:6]  split_line;
  logic [1:0]   split_first;
  logic [8:0]   split_left;
  logic         split_end;
  logic [1:0]   split_last;
  logic [8:0]   split_left_next;
  logic [2:0]   ar_span;
  logic         load_read;

  // End and last beat of the current line are kept in registers, which keeps
  // the adders off the path from the splitter to ARREADY.
  assign split_left_next = split_left - (9'd4 - {7'd0, split_first});
  assign ar_span = {1'b0, ar_main.address[5:4]} + {1'b0, ar_main.length[1:0]};
  assign split_free = !split_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_active <= 1'b0;
    end else if (ar_take && (ar_class.kind == KIND_MEMORY)) begin
      split_active <= 1'b1;
    end else if (load_read && split_end) begin
      split_active <= 1'b0;
    end
  end

  // Bursts never cross a 4 KB page, so only line address bits 11:6 advance.
  always_ff @(posedge clk) begin
    if (ar_take && (ar_class.kind == KIND_MEMORY)) begin
      split_line <= ar_main.address[39:6];
      split_first <= ar_main.address[5:4];
      split_left <= {1'b0, ar_main.length} + 9'd1;
      split_end <= (ar_main.length[7:2] == 6'd0) && !ar_span[2];
      split_last <= ((ar_main.length[7:2] == 6'd0) && !ar_span[2]) ? ar_span[1:0] : 2'd3;
    end else if (load_read) begin
      split_line[11:6] <= split_line[11:6] + 6'd1;
      split_first <= 2'd0;
      split_left <= split_left_next;
      split_end <= split_left_next <= 9'd4;
      split_last <= (split_left_next <= 9'd4) ? 2'(split_left_next - 9'd1) : 2'd3;
    end
  end

  // write decode, response queue and W walker

  burst_class_t aw_class;
  logic [6:0]   aw_lines;

  assign aw_class = classify(aw_main.address, aw_main.length, aw_main.size, aw_main.burst);
  assign aw_lines = 7'(({7'd0, aw_main.address[5:4]} + {1'b0, aw_main.length}) >> 2) + 7'd1;

  // response queue in AW order
  logic [3:0]   write_id [WRITE_BURSTS];
  logic         write_config [WRITE_BURSTS];
  logic [6:0]   write_remaining [WRITE_BURSTS];
  logic [1:0]   write_worst [WRITE_BURSTS];
  logic         write_data_done [WRITE_BURSTS];
  logic [2:0]   write_head;
  logic [2:0]   write_tail;
  logic [3:0]   write_count;
  logic         write_pop;

  // walker state
  logic         walk_active;
  logic [1:0]   walk_kind;
  logic [2:0]   walk_burst;
  logic [39:6]  walk_line;
  logic [1:0]   walk_first;
  logic [1:0]   walk_position;
  logic [8:0]   walk_left;
  logic [7:0]   walk_index;
  logic         walk_slot_valid;
  logic [2:0]   walk_slot;
  logic [4:0]   walk_row;
  logic         walk_free;
  logic         walk_finish;
  logic         walk_consume;

  assign aw_take = aw_main_valid && (write_count != 4'(WRITE_BURSTS)) && walk_free;
  assign walk_free = !walk_active || walk_finish;

  // write slots
  logic [WRITE_SLOTS-1:0] slot_busy;
  logic [WRITE_SLOTS-1:0] slot_done;
  // Line address bits 39 to 6, numbered from 0 so that each register bit
  // keeps the same name in the RTL and the netlist
  logic [33:0]            slot_line [WRITE_SLOTS];
  logic [2:0]             slot_burst [WRITE_SLOTS];
  logic [1:0]             slot_code [WRITE_SLOTS];
  logic                   free_slot_any;
  logic [2:0]             free_slot;

  always_comb begin
    free_slot_any = 1'b0;
    free_slot = '0;
    for (int slot = WRITE_SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_busy[slot]) begin
        free_slot_any = 1'b1;
        free_slot = 3'(slot);
      end
    end
  end

  // memory bursts
  logic data_position;
  logic line_start;
  logic slot_take;
  logic line_complete;
  logic walk_memory_finish;
  logic [8:0] walk_left_next;
  logic walk_left_zero;
  logic walk_left_one;

  // Positions outside the burst are written with zero strobes, so a slot's
  // byte-mask row never keeps bits from the line that used it before.
  assign data_position = (walk_position >= walk_first) && !walk_left_zero;
  assign wd_request = walk_active && (walk_kind == KIND_MEMORY) && walk_slot_valid && (!data_position || w_main_valid);
  assign wd_address = {walk_row, walk_position};
  assign wd_data = w_main.data;
  assign wd_strobe = data_position ? w_main.strobe : 16'd0;

  assign walk_left_zero = walk_left == 9'd0;
  assign walk_left_one = walk_left == 9'd1;
  assign walk_left_next = walk_left - 9'(walk_consume);
  // A grant only ever answers a request, so the grant alone marks a write and
  // the request logic stays off the path behind it.
  assign line_complete = wd_grant && (walk_position == 2'd3);
  assign walk_memory_finish = line_complete && (walk_left_zero || (walk_left_one && data_position));
  assign line_start = (aw_take && (aw_class.kind == KIND_MEMORY)) || (line_complete && !walk_memory_finish);
  assign slot_take = free_slot_any && (line_start || (walk_active && (walk_kind == KIND_MEMORY) && !walk_slot_valid));

  // error and configuration bursts
  logic config_full;
  logic error_take;
  logic config_take;

  assign error_take = walk_active && (walk_kind == KIND_ERROR) && w_main_valid;
  assign config_take = walk_active && (walk_kind == KIND_CONFIG) && w_main_valid && !config_full;

  assign walk_consume = (wd_grant && data_position) || error_take || config_take;
  assign walk_finish = walk_memory_finish || (error_take && walk_left_one) || config_take;
  assign w_take = walk_consume;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_slot_valid <= 1'b0;
    end else begin
      if (aw_take) begin
        walk_active <= 1'b1;
      end else if (walk_finish) begin
        walk_active <= 1'b0;
      end
      if (slot_take) begin
        walk_slot_valid <= 1'b1;
      end else if (line_complete) begin
        walk_slot_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      walk_kind <= aw_class.kind;
      walk_burst <= write_tail;
      walk_line <= aw_main.address[39:6];
      walk_first <= aw_main.address[5:4];
      walk_position <= 2'd0;
      walk_left <= {1'b0, aw_main.length} + 9'd1;
      walk_index <= aw_main.address[11:4];
    end else begin
      walk_left <= walk_left_next;
      if (wd_grant) begin
        walk_position <= walk_position + 2'd1;
      end
      if (line_complete) begin
        walk_line[11:6] <= walk_line[11:6] + 6'd1;
        walk_first <= 2'd0;
      end
    end
    if (slot_take) begin
      walk_slot <= free_slot;
      walk_row <= ROW_BASE + 5'(free_slot);
    end
  end

  // write lines ready for the DMA queue

  logic [2:0] ready_slot [READY_LINES];
  logic [2:0] ready_head;
  logic [2:0] ready_tail;
  logic [3:0] ready_count;
  logic       load_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_head <= '0;
      ready_tail <= '0;
      ready_count <= '0;
    end else begin
      if (line_complete) begin
        ready_tail <= ready_tail + 3'd1;
      end
      if (load_write) begin
        ready_head <= ready_head + 3'd1;
      end
      ready_count <= ready_count + 4'(line_complete) - 4'(load_write);
    end
  end

  always_ff @(posedge clk) begin
    if (line_complete) begin
      ready_slot[ready_tail] <= walk_slot;
    end
  end

  // line request register

  logic [1:0] line_first_beat;
  logic [1:0] line_last_beat;
  logic       line_burst_end;
  logic [2:0] reads_held;
  logic       read_candidate;
  logic       write_candidate;
  logic       line_load;
  logic       prefer_write;
  logic       line_handshake;
  logic [2:0] next_ready_slot;
  logic [1:0] read_place;

  assign line_load = !line_valid || line_ready;
  assign line_handshake = line_valid && line_ready;
  assign read_candidate = split_active && ((reads_held + 3'(line_valid && !line_write)) < 3'(READ_CAP));
  assign write_candidate = ready_count != 4'd0;
  assign load_write = line_load && write_candidate && (prefer_write || !read_candidate);
  assign load_read = line_load && read_candidate && !load_write;
  logic [39:6] next_ready_line;

  assign next_ready_slot = ready_slot[ready_head];

  always_comb begin
    next_ready_line = slot_line[0];
    for (int slot = 1; slot < WRITE_SLOTS; slot++) begin
      if (next_ready_slot == 3'(slot)) begin
        next_ready_line = slot_line[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      prefer_write <= 1'b0;
    end else begin
      if (line_load) begin
        line_valid <= load_read || load_write;
      end
      if (load_read) begin
        prefer_write <= 1'b1;
      end else if (load_write) begin
        prefer_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_read) begin
      line_write <= 1'b0;
      line_address <= split_line;
      line_slot <= 3'(read_place);
      line_first_beat <= split_first;
      line_last_beat <= split_last;
      line_burst_end <= split_end;
    end else if (load_write) begin
      line_write <= 1'b1;
      line_address <= next_ready_line;
      line_slot <= next_ready_slot;
    end
  end

  // read lines held by the port

  logic [ROW_WIDTH-1:0]  held_row [READ_LINES];
  logic [READ_LINES-1:0] held_has_row;
  logic [READ_LINES-1:0] held_ready;
  logic [1:0]            held_code [READ_LINES];
  logic [1:0]            held_beat [READ_LINES];
  logic [1:0]            held_last [READ_LINES];
  logic                  held_end [READ_LINES];
  logic                  held_on_last [READ_LINES];
  logic [1:0]            held_head;
  logic [1:0]            held_tail;
  logic                  held_push;
  logic                  held_pop;
  logic                  held_step;
  logic                  release_read;

  // A line loaded in the cycle of another read's handshake takes the next place.
  assign held_push = line_handshake && !line_write;
  assign read_place = held_tail + 2'(held_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_head <= '0;
      held_tail <= '0;
      held_ready <= '0;
      reads_held <= '0;
    end else begin
      if (held_push) begin
        held_tail <= held_tail + 2'd1;
      end
      if (held_pop) begin
        held_head <= held_head + 2'd1;
      end
      for (int line = 0; line < READ_LINES; line++) begin
        if (held_pop && (held_head == 2'(line))) begin
          held_ready[line] <= 1'b0;
        end
        if ((read_event && (line_event_place == 2'(line))) || (read_failed && (fail_index[1:0] == 2'(line)))) begin
          held_ready[line] <= 1'b1;
        end
      end
      reads_held <= reads_held + 3'(held_push) - 3'(release_read);
    end
  end

  always_ff @(posedge clk) begin
    for (int line = 0; line < READ_LINES; line++) begin
      if (read_event && (line_event_place == 2'(line))) begin
        held_code[line] <= line_event_resp;
        held_row[line] <= line_event_row;
        held_has_row[line] <= 1'b1;
      end
      if (read_failed && (fail_index[1:0] == 2'(line))) begin
        held_code[line] <= AXI_RESPONSE_SLVERR;
        held_has_row[line] <= 1'b0;
      end
    end
    if (held_step) begin
      held_beat[held_head] <= held_beat[held_head] + 2'd1;
      held_on_last[held_head] <= (held_beat[held_head] + 2'd1) == held_last[held_head];
    end
    if (held_push) begin
      held_beat[held_tail] <= line_first_beat;
      held_last[held_tail] <= line_last_beat;
      held_end[held_tail] <= line_burst_end;
      held_on_last[held_tail] <= line_first_beat == line_last_beat;
    end
  end

  // read return

  // One beat is issued per cycle from the head burst: a read-return row, a zero
  // beat or a configuration read. Its data arrives in the next cycle, when the
  // beat enters the R buffer. A line whose code is an error returns zero beats
  // and its row is not read.
  logic       head_valid;
  logic [1:0] head_kind;
  logic       head_line_ready;
  logic       head_line_error;
  logic       head_line_last;
  logic       beat_room;
  logic       release_room;
  logic       memory_issue;
  logic       row_issue;
  logic       zero_line_issue;
  logic       error_issue;
  logic       config_issue;
  logic       beat_issue;
  logic [7:0] error_beat;
  logic       error_last;
  logic       issue_last;
  logic [1:0] issue_source;
  logic [1:0] issue_resp;

  logic       land_valid;
  logic [1:0] land_source;
  logic [3:0] land_id;
  logic [1:0] land_resp;
  logic       land_last;

  logic [BEAT_BUFFER-1:0] beat_valid;
  logic [127:0]           beat_data [BEAT_BUFFER];
  logic [3:0]             beat_id [BEAT_BUFFER];
  logic [1:0]             beat_resp [BEAT_BUFFER];
  logic                   beat_last [BEAT_BUFFER];

  logic                 read_pending;
  logic                 read_pending_has_row;
  logic [ROW_WIDTH-1:0] read_pending_row;

  assign head_valid = read_count != 3'd0;
  assign head_kind = read_kind[read_head];
  assign head_line_ready = held_ready[held_head];
  assign head_line_error = held_code[held_head][1];
  assign head_line_last = held_on_last[held_head];
  assign error_last = error_beat == read_length[read_head];

  // Room is judged from registers only: the buffered beats plus the one
  // arriving now must leave a place for the beat issued now.
  assign beat_room = !beat_valid[BEAT_BUFFER-1] && !(beat_valid[BEAT_BUFFER-2] && land_valid);
  assign release_room = !read_pending || release_read;

  assign memory_issue = head_valid && (head_kind == KIND_MEMORY) && head_line_ready && beat_room && (!head_line_last || release_room);
  assign rr_request = memory_issue && !head_line_error;
  assign rr_address = {held_row[held_head], held_beat[held_head]};
  assign row_issue = rr_grant;
  assign zero_line_issue = memory_issue && head_line_error;
  assign error_issue = head_valid && (head_kind == KIND_ERROR) && beat_room;
  assign config_issue = HAS_CONFIG && head_valid && (head_kind == KIND_CONFIG) && beat_room;
  assign beat_issue = row_issue || zero_line_issue || error_issue || config_issue;

  assign held_pop = (row_issue || zero_line_issue) && head_line_last;
  assign held_step = (row_issue || zero_line_issue) && !head_line_last;
  assign read_pop = (held_pop && held_end[held_head]) || (error_issue && error_last) || config_issue;

  assign cfg_read_valid = config_issue;
  assign cfg_read_index = read_index[read_head];

  always_comb begin
    issue_last = 1'b1;
    issue_source = SOURCE_CONFIG;
    issue_resp = AXI_RESPONSE_OKAY;
    if (head_kind == KIND_MEMORY) begin
      issue_last = head_line_last && held_end[held_head];
      issue_source = head_line_error ? SOURCE_ZERO : SOURCE_ROW;
      issue_resp = held_code[held_head];
    end else if (head_kind == KIND_ERROR) begin
      issue_last = error_last;
      issue_source = SOURCE_ZERO;
      issue_resp = read_code[read_head];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_beat <= '0;
      land_valid <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (error_issue) begin
        error_beat <= error_last ? 8'd0 : error_beat + 8'd1;
      end
      land_valid <= beat_issue;
      if (held_pop) begin
        read_pending <= 1'b1;
      end else if (release_read) begin
        read_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_issue) begin
      land_source <= issue_source;
      land_id <= read_id[read_head];
      land_resp <= issue_resp;
      land_last <= issue_last;
    end
    if (held_pop) begin
      read_pending_row <= held_row[held_head];
      read_pending_has_row <= held_has_row[held_head];
    end
  end

  // R buffer, head drives the R channel
  logic         beat_pop;
  logic [127:0] land_data;

  assign beat_pop = beat_valid[0] && rready;

  always_comb begin
    case (land_source)
      SOURCE_ROW: land_data = rr_data;
      SOURCE_CONFIG: land_data = {96'd0, cfg_read_data};
      default: land_data = 128'd0;
    endcase
  end

  // Where a landing beat goes, with and without a pop in this cycle. RREADY
  // only picks between the two, so it drives the last mux level.
  logic [BEAT_BUFFER-1:0] land_still;
  logic [BEAT_BUFFER-1:0] land_shifted;
  logic [BEAT_BUFFER-1:0] valid_still;
  logic [BEAT_BUFFER-1:0] valid_shifted;

  always_comb begin
    for (int beat = 0; beat < BEAT_BUFFER; beat++) begin
      if (beat == 0) begin
        land_still[beat] = land_valid && !beat_valid[beat];
      end else begin
        land_still[beat] = land_valid && beat_valid[beat - 1] && !beat_valid[beat];
      end
      if (beat == BEAT_BUFFER - 1) begin
        land_shifted[beat] = land_valid && beat_valid[beat];
      end else begin
        land_shifted[beat] = land_valid && beat_valid[beat] && !beat_valid[beat + 1];
      end
    end
    valid_still = beat_valid | land_still;
    valid_shifted = (beat_valid >> 1) | land_shifted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else if (beat_pop) begin
      beat_valid <= valid_shifted;
    end else begin
      beat_valid <= valid_still;
    end
  end

  always_ff @(posedge clk) begin
    for (int beat = 0; beat < BEAT_BUFFER; beat++) begin
      if (beat_pop) begin
        if (land_shifted[beat]) begin
          beat_data[beat] <= land_data;
          beat_id[beat] <= land_id;
          beat_resp[beat] <= land_resp;
          beat_last[beat] <= land_last;
        end else if (beat < BEAT_BUFFER - 1) begin
          beat_data[beat] <= beat_data[(beat + 1) % BEAT_BUFFER];
          beat_id[beat] <= beat_id[(beat + 1) % BEAT_BUFFER];
          beat_resp[beat] <= beat_resp[(beat + 1) % BEAT_BUFFER];
          beat_last[beat] <= beat_last[(beat + 1) % BEAT_BUFFER];
        end
      end else if (land_still[beat]) begin
        beat_data[beat] <= land_data;
        beat_id[beat] <= land_id;
        beat_resp[beat] <= land_resp;
        beat_last[beat] <= land_last;
      end
    end
  end

  assign rvalid = beat_valid[0];
  assign rdata = beat_data[0];
  assign rid = beat_id[0];
  assign rresp = beat_resp[0];
  assign rlast = beat_last[0];

  // releases

  logic       release_write;
  logic       done_slot_any;
  logic [2:0] done_slot;
  logic       prefer_read;

  always_comb begin
    done_slot_any = 1'b0;
    done_slot = '0;
    for (int slot = WRITE_SLOTS - 1; slot >= 0; slot--) begin
      if (slot_done[slot]) begin
        done_slot_any = 1'b1;
        done_slot = 3'(slot);
      end
    end
  end

  assign release_read = read_pending && (prefer_read || !done_slot_any);
  assign release_write = done_slot_any && !release_read;

  // Only a line that has a row gives it back; a failed line never had one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_row <= '0;
      prefer_read <= 1'b0;
    end else begin
      release_valid <= release_read && read_pending_has_row;
      release_row <= read_pending_row;
      if (release_read) begin
        prefer_read <= 1'b0;
      end else if (release_write) begin
        prefer_read <= 1'b1;
      end
    end
  end

  // write slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_done <= '0;
    end else begin
      for (int slot = 0; slot < WRITE_SLOTS; slot++) begin
        if (release_write && (done_slot == 3'(slot))) begin
          slot_busy[slot] <= 1'b0;
          slot_done[slot] <= 1'b0;
        end else if (slot_take && (free_slot == 3'(slot))) begin
          slot_busy[slot] <= 1'b1;
        end
        if ((write_done_event && (write_event_index == 3'(slot))) || (write_failed && (fail_index == 3'(slot)))) begin
          slot_done[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < WRITE_SLOTS; slot++) begin
      if (write_done_event && (write_event_index == 3'(slot))) begin
        slot_code[slot] <= write_event_resp;
      end
      if (write_failed && (fail_index == 3'(slot))) begin
        slot_code[slot] <= AXI_RESPONSE_SLVERR;
      end
      if (line_complete && (walk_slot == 3'(slot))) begin
        slot_line[slot] <= walk_line;
        slot_burst[slot] <= walk_burst;
      end
    end
  end

  // write responses

  logic       b_spare_valid;
  logic [3:0] b_spare_id;
  logic [1:0] b_spare_resp;
  logic       b_push;
  logic       b_main_free;
  logic [2:0] released_burst;
  logic [1:0] released_code;

  assign b_push = (write_count != 4'd0) && write_data_done[write_head] && (write_remaining[write_head] == 7'd0) && !b_spare_valid;
  assign write_pop = b_push;
  assign b_main_free = !bvalid || bready;
  assign released_burst = slot_burst[done_slot];
  assign released_code = slot_code[done_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_head <= '0;
      write_tail <= '0;
      write_count <= '0;
    end else begin
      if (aw_take) begin
        write_tail <= write_tail + 3'd1;
      end
      if (write_pop) begin
        write_head <= write_head + 3'd1;
      end
      write_count <= write_count + 4'(aw_take) - 4'(write_pop);
    end
  end

  // The worst code wins, and the codes rank by value (DECERR over SLVERR over OKAY).
  always_ff @(posedge clk) begin
    for (int burst = 0; burst < WRITE_BURSTS; burst++) begin
      if (aw_take && (write_tail == 3'(burst))) begin
        write_id[burst] <= aw_main.id;
        write_config[burst] <= aw_class.kind == KIND_CONFIG;
        write_remaining[burst] <= (aw_class.kind == KIND_MEMORY) ? aw_lines : 7'd0;
        write_worst[burst] <= aw_class.code;
        write_data_done[burst] <= 1'b0;
      end else begin
        if (walk_finish && (walk_burst == 3'(burst))) begin
          write_data_done[burst] <= 1'b1;
        end
        if (release_write && (released_burst == 3'(burst))) begin
          write_remaining[burst] <= write_remaining[burst] - 7'd1;
          if (released_code > write_worst[burst]) begin
            write_worst[burst] <= released_code;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid <= 1'b0;
      b_spare_valid <= 1'b0;
    end else begin
      if (b_main_free) begin
        bvalid <= b_spare_valid || b_push;
        b_spare_valid <= 1'b0;
      end else if (b_push) begin
        b_spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_main_free) begin
      bid <= b_spare_valid ? b_spare_id : write_id[write_head];
      bresp <= b_spare_valid ? b_spare_resp : write_worst[write_head];
    end
    if (!b_main_free && b_push) begin
      b_spare_id <= write_id[write_head];
      b_spare_resp <= write_worst[write_head];
    end
  end

  // configuration writes

  // A configuration write waits in its register until every earlier write of
  // the port has its response, and takes effect as its own response is queued.
  generate
    if (HAS_CONFIG) begin : window
      logic [7:0]  config_index;
      logic [31:0] config_data;
      logic [3:0]  config_strobe;
      logic        config_commit;

      assign config_commit = b_push && write_config[write_head];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          config_full <= 1'b0;
          cfg_write_valid <= 1'b0;
        end else begin
          if (config_take) begin
            config_full <= 1'b1;
          end else if (config_commit) begin
            config_full <= 1'b0;
          end
          cfg_write_valid <= config_commit;
        end
      end

      always_ff @(posedge clk) begin
        if (config_take) begin
          config_index <= walk_index;
          config_data <= w_main.data[31:0];
          config_strobe <= w_main.strobe[3:0];
        end
      end

      assign cfg_write_index = config_index;
      assign cfg_write_data = config_data;
      assign cfg_write_strobe = config_strobe;
    end else begin : no_window
      logic unused_config;

      assign config_full = 1'b0;
      assign cfg_write_valid = 1'b0;
      assign cfg_write_index = '0;
      assign cfg_write_data = '0;
      assign cfg_write_strobe = '0;
      assign unused_config = ^{cfg_read_data, walk_index, write_config[0]};
    end
  endgenerate

  // checks

  always_ff @(posedge clk) begin
    if (rst_n) begin
      row_grant_requested : assert (!rr_grant || rr_request);
      write_grant_requested : assert (!wd_grant || wd_request);
    end
  end

endmodule
