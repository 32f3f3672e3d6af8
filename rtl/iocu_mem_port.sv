// AXI4 master to the memory controller. The ID of every access is a tracker
// entry, and every access is one 4-beat INCR burst of a line. The ID of a last
// read beat or a write response at the pins goes straight into the AR or AW
// register when an access is waiting, so that it is on the port again in the
// next cycle, and every other free ID waits in a pool. Read beats of different
// IDs may interleave, so the beat number and the worst response are kept per
// ID.

module iocu_mem_port
  import iocu_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,

  // reads from the snoop slots
  input  logic                                          read_request_valid,
  input  logic [SLOT_INDEX_WIDTH-1:0]                   read_request_slot,
  input  logic [LINE_ADDRESS_WIDTH-1:0]                 read_request_address,
  input  logic                                          read_row_available,
  input  logic [ROW_WIDTH-1:0]                          read_row,
  input  logic                                          row_pull_waiting,
  output logic                                          read_moving,
  output logic [SLOT_INDEX_WIDTH-1:0]                   read_moving_slot,
  output logic [ID_WIDTH-1:0]                           read_moving_id,
  output logic [ROW_WIDTH-1:0]                          read_moving_row,
  output logic [LINE_ADDRESS_WIDTH-1:0]                 read_moving_address,

  // writes from the snoop slots, beats from the data path
  input  logic                                          write_request_valid,
  input  logic [SLOT_INDEX_WIDTH-1:0]                   write_request_slot,
  input  logic [LINE_ADDRESS_WIDTH-1:0]                 write_request_address,
  input  logic                                          write_command_room,
  output logic                                          write_moving,
  output logic [SLOT_INDEX_WIDTH-1:0]                   write_moving_slot,
  output logic [ID_WIDTH-1:0]                           write_moving_id,
  output logic [LINE_ADDRESS_WIDTH-1:0]                 write_moving_address,
  input  logic                                          w_valid,
  input  logic [DATA_WIDTH-1:0]                         w_data,
  input  logic [15:0]                                   w_strobe,
  input  logic                                          w_last,
  output logic                                          w_ready,

  // tracker
  input  logic [TRACKER_DEPTH-1:0][ROW_WIDTH-1:0]       entry_row,
  output logic                                          beat_done_valid,
  output logic [ID_WIDTH-1:0]                           beat_done_id,
  output logic                                          write_response_valid,
  output logic [ID_WIDTH-1:0]                           write_response_tag,
  output logic [1:0]                                    write_response_resp,
  output logic [5:0]                                    entries_in_use,

  // read beats to the data path
  output logic                                          read_beat_valid,
  output logic [ROW_WIDTH-1:0]                          read_beat_row,
  output logic [1:0]                                    read_beat_index,
  output logic [DATA_WIDTH-1:0]                         read_beat_data,
  output logic                                          read_beat_last,
  output logic [1:0]                                    read_beat_resp,

  // AXI4 master
  output logic [4:0]                                    mem_awid,
  output logic [39:0]                                   mem_awaddr,
  output logic [7:0]                                    mem_awlen,
  output logic [2:0]                                    mem_awsize,
  output logic [1:0]                                    mem_awburst,
  output logic                                          mem_awvalid,
  input  logic                                          mem_awready,
  output logic [127:0]                                  mem_wdata,
  output logic [15:0]                                   mem_wstrb,
  output logic                                          mem_wlast,
  output logic                                          mem_wvalid,
  input  logic                                          mem_wready,
  input  logic [4:0]                                    mem_bid,
  input  logic [1:0]                                    mem_bresp,
  input  logic                                          mem_bvalid,
  output logic                                          mem_bready,
  output logic [4:0]                                    mem_arid,
  output logic [39:0]                                   mem_araddr,
  output logic [7:0]                                    mem_arlen,
  output logic [2:0]                                    mem_arsize,
  output logic [1:0]                                    mem_arburst,
  output logic                                          mem_arvalid,
  input  logic                                          mem_arready,
  input  logic [4:0]                                    mem_rid,
  input  logic [127:0]                                  mem_rdata,
  input  logic [1:0]                                    mem_rresp,
  input  logic                                          mem_rlast,
  input  logic                                          mem_rvalid,
  output logic                                          mem_rready
);

  function automatic logic [ID_WIDTH-1:0] lowest_id(input logic [TRACKER_DEPTH-1:0] vector);
    lowest_id = '0;
    for (int index = TRACKER_DEPTH - 1; index >= 0; index--) begin
      if (vector[index]) begin
        lowest_id = ID_WIDTH'(index);
      end
    end
  endfunction

  function automatic logic [TRACKER_DEPTH-1:0] decode(input logic enable, input logic [ID_WIDTH-1:0] index);
    decode = '0;
    if (enable) begin
      decode[index] = 1'b1;
    end
  endfunction

  function automatic logic [5:0] count_ones(input logic [TRACKER_DEPTH-1:0] vector);
    count_ones = '0;
    for (int index = 0; index < TRACKER_DEPTH; index++) begin
      count_ones = count_ones + 6'(vector[index]);
    end
  endfunction

  // The AR and AW registers still hold a moving access's address in the cycle
  // of its move.
  assign read_moving_address = mem_araddr[39:6];
  assign write_moving_address = mem_awaddr[39:6];

  // fixed burst shape
  assign mem_awlen = 8'd3;
  assign mem_awsize = 3'd4;
  assign mem_awburst = 2'd1;
  assign mem_arlen = 8'd3;
  assign mem_arsize = 3'd4;
  assign mem_arburst = 2'd1;

  // ready outputs, high from the end of reset
  logic accepting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= 1'b1;
    end
  end

  assign mem_rready = accepting;
  assign mem_bready = accepting;

  // ID pool
  // At most one access starts in a cycle, a read before a write. Its ID is the
  // one freed by a last read beat at the pins, else by a write response at the
  // pins, else the lowest in the pool; a freed ID that is not taken joins the
  // pool.
  logic [TRACKER_DEPTH-1:0] pool;
  logic [ID_WIDTH-1:0]      pool_low;
  logic                     pool_any;
  logic                     read_freed;
  logic                     write_freed;
  logic                     id_available;
  logic                     read_wanted;
  logic                     write_wanted;
  logic                     read_load;
  logic                     write_load;
  logic [ID_WIDTH-1:0]      issue_id;
  logic                     issuing;
  logic                     ar_free;
  logic                     aw_free;
  logic                     read_to_pool;
  logic                     write_to_pool;
  logic                     pool_taken;

  assign pool_low = lowest_id(pool);
  assign pool_any = |pool;
  assign read_freed = mem_rvalid && mem_rlast && accepting;
  assign write_freed = mem_bvalid && accepting;
  assign ar_free = !mem_arvalid || mem_arready;
  assign aw_free = !mem_awvalid || mem_awready;
  assign id_available = read_freed || write_freed || pool_any;
  assign issue_id = read_freed ? mem_rid : (write_freed ? mem_bid : pool_low);

  // Only ar_free, aw_free and id_available come from the pins, so that these
  // paths stay short.
  assign read_wanted = read_request_valid && read_row_available && !row_pull_waiting;
  assign write_wanted = write_request_valid && write_command_room;
  assign read_load = read_wanted && ar_free && id_available;
  assign write_load = write_wanted && !(read_wanted && ar_free) && aw_free && id_available;
  assign issuing = read_load || write_load;

  assign read_to_pool = read_freed && !issuing;
  assign write_to_pool = write_freed && !(issuing && !read_freed);
  assign pool_taken = issuing && !read_freed && !write_freed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool <= {TRACKER_DEPTH{1'b1}};
      entries_in_use <= '0;
    end else begin
      pool <= (pool & ~decode(pool_taken, pool_low))
            | decode(read_to_pool, mem_rid)
            | decode(write_to_pool, mem_bid);
      entries_in_use <= 6'(TRACKER_DEPTH) - count_ones(pool);
    end
  end

  // AR and AW registers, and the moves into the tracker one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_arvalid <= 1'b0;
      mem_arid <= '0;
      mem_araddr <= '0;
      read_moving <= 1'b0;
      read_moving_slot <= '0;
      read_moving_id <= '0;
      read_moving_row <= '0;
      mem_awvalid <= 1'b0;
      mem_awid <= '0;
      mem_awaddr <= '0;
      write_moving <= 1'b0;
      write_moving_slot <= '0;
      write_moving_id <= '0;
    end else begin
      read_moving <= read_load;
      if (read_load) begin
        mem_arvalid <= 1'b1;
        mem_arid <= issue_id;
        mem_araddr <= {read_request_address, 6'd0};
        read_moving_slot <= read_request_slot;
        read_moving_id <= issue_id;
        read_moving_row <= read_row;
      end else if (mem_arready) begin
        mem_arvalid <= 1'b0;
      end

      write_moving <= write_load;
      if (write_load) begin
        mem_awvalid <= 1'b1;
        mem_awid <= issue_id;
        mem_awaddr <= {write_request_address, 6'd0};
        write_moving_slot <= write_request_slot;
        write_moving_id <= issue_id;
      end else if (mem_awready) begin
        mem_awvalid <= 1'b0;
      end

    end
  end

  // write data register
  assign w_ready = !mem_wvalid || mem_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_wvalid <= 1'b0;
      mem_wlast <= 1'b0;
      mem_wstrb <= '0;
    end else if (w_ready) begin
      mem_wvalid <= w_valid;
      mem_wlast <= w_last;
      mem_wstrb <= w_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (w_ready && w_valid) begin
      mem_wdata <= w_data;
    end
  end

  // write responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_response_valid <= 1'b0;
      write_response_tag <= '0;
      write_response_resp <= '0;
    end else begin
      write_response_valid <= mem_bvalid && accepting;
      write_response_tag <= mem_bid;
      write_response_resp <= mem_bresp;
    end
  end

  // read data
  logic                       beat_valid;
  logic [ID_WIDTH-1:0]        beat_tag;
  logic [DATA_WIDTH-1:0]      beat_data;
  logic [1:0]                 beat_resp;
  logic                       beat_last;
  logic [TRACKER_DEPTH-1:0][1:0] beat_count;
  logic [TRACKER_DEPTH-1:0][1:0] worst_resp;
  logic [1:0]                 line_worst;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_tag <= '0;
      beat_resp <= '0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= mem_rvalid && accepting;
      beat_tag <= mem_rid;
      beat_resp <= mem_rresp;
      beat_last <= mem_rlast;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_rvalid) begin
      beat_data <= mem_rdata;
    end
  end

  // DECERR over SLVERR over OKAY, which is the numeric order of the codes
  assign line_worst = (beat_resp > worst_resp[beat_tag]) ? beat_resp : worst_resp[beat_tag];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      worst_resp <= '0;
    end else if (beat_valid) begin
      if (beat_last) begin
        beat_count[beat_tag] <= '0;
        worst_resp[beat_tag] <= '0;
      end else begin
        beat_count[beat_tag] <= beat_count[beat_tag] + 1'b1;
        worst_resp[beat_tag] <= line_worst;
      end
    end
  end

  assign beat_done_valid = beat_valid && beat_last;
  assign beat_done_id = beat_tag;
  assign read_beat_valid = beat_valid;
  assign read_beat_row = entry_row[beat_tag];
  assign read_beat_index = beat_count[beat_tag];
  assign read_beat_data = beat_data;
  assign read_beat_last = beat_last;
  assign read_beat_resp = line_worst;

endmodule
