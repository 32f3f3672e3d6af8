// Transaction tracker: one entry per memory ID, held from the AR or AW
// handshake to the last read beat or the write response. An entry is written
// from its snoop slot one cycle after the memory port loaded the AR or AW
// register, and in the cycle after its last beat or response it completes, or
// hands a core read over to its return row. Entries take part in the address
// match with their line address, tail flag and successor link.

module iocu_tracker
  import iocu_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              scan_en,

  // moves from the snoop slots
  input  logic                                              read_moving,
  input  logic [SLOT_INDEX_WIDTH-1:0]                       read_moving_slot,
  input  logic [ID_WIDTH-1:0]                               read_moving_id,
  input  logic [ROW_WIDTH-1:0]                              read_moving_row,
  input  logic [LINE_ADDRESS_WIDTH-1:0]                     read_moving_address,
  input  logic                                              write_moving,
  input  logic [SLOT_INDEX_WIDTH-1:0]                       write_moving_slot,
  input  logic [ID_WIDTH-1:0]                               write_moving_id,
  input  logic [LINE_ADDRESS_WIDTH-1:0]                     write_moving_address,
  input  logic [SNOOP_SLOTS-1:0][2:0]                       slot_command,
  input  logic [SNOOP_SLOTS-1:0][SOURCE_WIDTH-1:0]          slot_source,
  input  logic [SNOOP_SLOTS-1:0][2:0]                       slot_index,
  input  logic [SNOOP_SLOTS-1:0]                            slot_tail,
  input  logic [SNOOP_SLOTS-1:0]                            slot_linked,
  input  logic [SNOOP_SLOTS-1:0][SLOT_INDEX_WIDTH-1:0]      slot_successor,

  // successor links from stage 4
  input  logic [TRACKER_DEPTH-1:0]                          link_entry,
  input  logic [SLOT_INDEX_WIDTH-1:0]                       link_successor,

  // memory port, registered from the pins
  input  logic                                              beat_done_valid,
  input  logic [ID_WIDTH-1:0]                               beat_done_id,
  input  logic                                              write_done_valid,
  input  logic [ID_WIDTH-1:0]                               write_done_id,
  input  logic [1:0]                                        write_done_resp,

  // match and events
  output logic [TRACKER_DEPTH-1:0]                          entry_match,
  output logic [TRACKER_DEPTH-1:0][LINE_ADDRESS_WIDTH-1:0]  entry_address,
  output logic [TRACKER_DEPTH-1:0]                          entry_completing,
  output logic                                              entry_move_valid,
  output logic [ID_WIDTH-1:0]                               entry_move_id,
  output logic [ROW_WIDTH-1:0]                              entry_move_row,
  output logic                                              entry_move_tail,
  output logic                                              entry_move_linked,
  output logic [SLOT_INDEX_WIDTH-1:0]                       entry_move_successor,
  output logic [TRACKER_DEPTH-1:0][ROW_WIDTH-1:0]           entry_row,
  output logic [SNOOP_SLOTS-1:0]                            wake,

  // DMA write lines acknowledged by memory
  output logic                                              write_event_valid,
  output logic [2:0]                                        write_event_port,
  output logic [2:0]                                        write_event_index,
  output logic [1:0]                                        write_event_resp
);

  function automatic logic [TRACKER_DEPTH-1:0] decode(input logic enable, input logic [ID_WIDTH-1:0] index);
    decode = '0;
    if (enable) begin
      decode[index] = 1'b1;
    end
  endfunction

  // entry state
  logic [TRACKER_DEPTH-1:0]                        valid;
  logic [TRACKER_DEPTH-1:0]                        tail;
  logic [TRACKER_DEPTH-1:0]                        linked;
  logic [TRACKER_DEPTH-1:0][SLOT_INDEX_WIDTH-1:0]  successor;
  logic [TRACKER_DEPTH-1:0]                        core_read;
  logic [TRACKER_DEPTH-1:0]                        dma_write;
  logic [TRACKER_DEPTH-1:0][2:0]                   port;
  logic [TRACKER_DEPTH-1:0][2:0]                   line_index;

  // writes of this cycle
  logic [TRACKER_DEPTH-1:0] read_write;
  logic [TRACKER_DEPTH-1:0] write_write;
  logic [2:0]               read_command;
  logic [2:0]               write_command;

  assign read_write = decode(read_moving, read_moving_id);
  assign write_write = decode(write_moving, write_moving_id);
  assign read_command = slot_command[read_moving_slot];
  assign write_command = slot_command[write_moving_slot];

  // beats and responses of this cycle
  logic [TRACKER_DEPTH-1:0] beat_hit;
  logic [TRACKER_DEPTH-1:0] response_hit;

  assign beat_hit = decode(beat_done_valid, beat_done_id);
  assign response_hit = decode(write_done_valid, write_done_id);

  assign entry_move_valid = beat_done_valid && core_read[beat_done_id];
  assign entry_move_id = beat_done_id;
  assign entry_move_row = entry_row[beat_done_id];
  assign entry_move_tail = tail[beat_done_id];
  assign entry_move_linked = linked[beat_done_id];
  assign entry_move_successor = successor[beat_done_id];

  always_comb begin
    wake = '0;
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      entry_completing[entry] = (beat_hit[entry] && !core_read[entry]) || response_hit[entry];
      entry_match[entry] = valid[entry] && tail[entry];
      if (entry_completing[entry] && linked[entry]) begin
        wake[successor[entry]] = 1'b1;
      end
    end
  end

  // line address and row, behind one clock gate per entry
  for (genvar entry = 0; entry < TRACKER_DEPTH; entry++) begin : g_field
    logic                          field_clock;
    logic [LINE_ADDRESS_WIDTH-1:0] stored_address;
    logic [ROW_WIDTH-1:0]          stored_row;

    iocu_clock_gate u_field_gate (
      .clk       (clk),
      .enable    (read_write[entry] || write_write[entry]),
      .scan_en   (scan_en),
      .gated_clk (field_clock)
    );

    always_ff @(posedge field_clock) begin
      if (read_write[entry]) begin
        stored_address <= read_moving_address;
      end else begin
        stored_address <= write_moving_address;
      end
      stored_row <= read_moving_row;
    end

    assign entry_address[entry] = stored_address;
    assign entry_row[entry] = stored_row;
  end

  // An ID freed at the pins may be written again in the cycle in which its
  // old transaction leaves, so the write of a new entry wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      tail <= '0;
      linked <= '0;
      successor <= '0;
      core_read <= '0;
      dma_write <= '0;
      port <= '0;
      line_index <= '0;
    end else begin
      for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
        if (beat_hit[entry] || response_hit[entry]) begin
          valid[entry] <= 1'b0;
          tail[entry] <= 1'b0;
          linked[entry] <= 1'b0;
        end

        if (read_write[entry]) begin
          valid[entry] <= 1'b1;
          tail[entry] <= slot_tail[read_moving_slot];
          linked[entry] <= slot_linked[read_moving_slot];
          successor[entry] <= slot_successor[read_moving_slot];
          core_read[entry] <= (read_command == COMMAND_RD) || (read_command == COMMAND_RDX);
          dma_write[entry] <= 1'b0;
        end

        if (write_write[entry]) begin
          valid[entry] <= 1'b1;
          tail[entry] <= slot_tail[write_moving_slot];
          linked[entry] <= slot_linked[write_moving_slot];
          successor[entry] <= slot_successor[write_moving_slot];
          core_read[entry] <= 1'b0;
          dma_write[entry] <= write_command == COMMAND_DMA_WR;
          port[entry] <= slot_source[write_moving_slot][2:0];
          line_index[entry] <= slot_index[write_moving_slot];
        end

        if (link_entry[entry]) begin
          tail[entry] <= 1'b0;
          linked[entry] <= 1'b1;
          successor[entry] <= link_successor;
        end
      end
    end
  end

  // write responses of DMA lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_event_valid <= 1'b0;
      write_event_port <= '0;
      write_event_index <= '0;
      write_event_resp <= '0;
    end else begin
      write_event_valid <= write_done_valid && dma_write[write_done_id];
      write_event_port <= port[write_done_id];
      write_event_index <= line_index[write_done_id];
      write_event_resp <= write_done_resp;
    end
  end

endmodule
