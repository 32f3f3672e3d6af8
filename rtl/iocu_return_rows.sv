// Return rows: the 32 lines of the read-return buffer as the table that owns
// them. A row is taken by a read at its AR register load or by the pull of a
// read, fills with the line, and is freed by the last fill beat of a core read
// or by the DMA port once it has sent the line. A core read's row is in the
// address match from its last memory beat or its done pull until that fill.

module iocu_return_rows
  import iocu_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             scan_en,

  // free rows
  output logic                                             read_row_available,
  output logic [ROW_WIDTH-1:0]                             read_row,
  output logic                                             pull_row_available,
  output logic [ROW_WIDTH-1:0]                             pull_row,

  // slot fields
  input  logic [SNOOP_SLOTS-1:0][LINE_ADDRESS_WIDTH-1:0]   slot_address,
  input  logic [SNOOP_SLOTS-1:0][2:0]                      slot_command,
  input  logic [SNOOP_SLOTS-1:0][SOURCE_WIDTH-1:0]         slot_source,
  input  logic [SNOOP_SLOTS-1:0][2:0]                      slot_index,
  input  logic [SNOOP_SLOTS-1:0]                           slot_tail,
  input  logic [SNOOP_SLOTS-1:0]                           slot_linked,
  input  logic [SNOOP_SLOTS-1:0][SLOT_INDEX_WIDTH-1:0]     slot_successor,

  // rows taken
  input  logic                                             read_moving,
  input  logic [SLOT_INDEX_WIDTH-1:0]                      read_moving_slot,
  input  logic [ROW_WIDTH-1:0]                             read_moving_row,
  input  logic [LINE_ADDRESS_WIDTH-1:0]                    read_moving_address,
  input  logic                                             pull_issue_valid,
  input  logic                                             pull_issue_to_slot,
  input  logic [SLOT_INDEX_WIDTH-1:0]                      pull_issue_tag,

  // core reads that move into their rows
  input  logic                                             entry_move_valid,
  input  logic [ROW_WIDTH-1:0]                             entry_move_row,
  input  logic                                             entry_move_tail,
  input  logic                                             entry_move_linked,
  input  logic [SLOT_INDEX_WIDTH-1:0]                      entry_move_successor,
  input  logic                                             pull_moving,
  input  logic [SLOT_INDEX_WIDTH-1:0]                      pull_moving_slot,
  input  logic [ROW_WIDTH-1:0]                             pull_moving_row,
  input  logic [RETURN_ROWS-1:0]                           link_row,
  input  logic [SLOT_INDEX_WIDTH-1:0]                      link_successor,

  // line in its row
  input  logic                                             line_written_valid,
  input  logic [ROW_WIDTH-1:0]                             line_written_row,
  input  logic [1:0]                                       line_written_resp,
  input  logic                                             pull_done_valid,
  input  logic [ROW_WIDTH-1:0]                             pull_done_row,

  // match
  output logic [RETURN_ROWS-1:0]                           row_match,
  output logic [RETURN_ROWS-1:0][LINE_ADDRESS_WIDTH-1:0]   row_address,
  output logic [RETURN_ROWS-1:0]                           row_completing,
  output logic [SNOOP_SLOTS-1:0]                           wake,

  // fill
  output logic                                             fill_command_valid,
  output logic [ROW_WIDTH-1:0]                             fill_command_row,
  output logic [2:0]                                       fill_command_core,
  output logic [SLOT_INDEX_WIDTH-1:0]                      fill_command_tag,
  input  logic                                             fill_command_ready,
  input  logic                                             fill_done_valid,
  input  logic [ROW_WIDTH-1:0]                             fill_done_row,
  output logic                                             fill_released_valid,
  output logic [TAG_WIDTH-1:0]                             fill_released_tag,
  output logic [2:0]                                       fill_released_core,

  // DMA read lines
  output logic                                             line_event_valid,
  output logic [2:0]                                       line_event_port,
  output logic [1:0]                                       line_event_place,
  output logic [ROW_WIDTH-1:0]                             line_event_row,
  output logic [1:0]                                       line_event_resp,
  input  logic [DMA_PORTS-1:0]                             release_valid,
  input  logic [DMA_PORTS-1:0][ROW_WIDTH-1:0]              release_row
);

  function automatic logic [ROW_WIDTH-1:0] lowest_row(input logic [RETURN_ROWS-1:0] vector);
    lowest_row = '0;
    for (int index = RETURN_ROWS - 1; index >= 0; index--) begin
      if (vector[index]) begin
        lowest_row = ROW_WIDTH'(index);
      end
    end
  endfunction

  function automatic logic [RETURN_ROWS-1:0] decode(input logic enable, input logic [ROW_WIDTH-1:0] index);
    decode = '0;
    if (enable) begin
      decode[index] = 1'b1;
    end
  endfunction

  // row state
  logic [RETURN_ROWS-1:0]                        busy;
  logic [RETURN_ROWS-1:0]                        in_match;
  logic [RETURN_ROWS-1:0]                        tail;
  logic [RETURN_ROWS-1:0]                        linked;
  logic [RETURN_ROWS-1:0][SLOT_INDEX_WIDTH-1:0]  successor;
  logic [RETURN_ROWS-1:0]                        core_read;
  logic [RETURN_ROWS-1:0][2:0]                   core;
  logic [RETURN_ROWS-1:0][SLOT_INDEX_WIDTH-1:0]  tag;
  logic [RETURN_ROWS-1:0][1:0]                   place;
  logic [RETURN_ROWS-1:0][1:0]                   code;
  logic [RETURN_ROWS-1:0]                        ready;
  logic [RETURN_ROWS-1:0]                        fill_started;
  logic [RETURN_ROWS-1:0]                        announce;
  logic [RETURN_ROWS-1:0][2:0]                   dma_port;

  // selections
  logic [RETURN_ROWS-1:0] announce_take;
  logic [ROW_WIDTH-1:0]   announce_pick;
  logic [RETURN_ROWS-1:0] fill_wanted;
  logic [RETURN_ROWS-1:0] fill_take;
  logic [ROW_WIDTH-1:0]   fill_pointer;
  logic [ROW_WIDTH-1:0]   fill_pick;
  logic                   fill_load;

  // free rows; a read and a pull never take one in the same cycle, and the
  // row of a read whose AR register was loaded in the last cycle is taken now
  logic [RETURN_ROWS-1:0] free;
  logic [RETURN_ROWS-1:0] read_fields;

  assign read_fields = decode(read_moving, read_moving_row);
  assign free = ~busy & ~read_fields;
  assign read_row_available = |free;
  assign read_row = lowest_row(free);
  assign pull_row_available = |free;
  assign pull_row = read_row;

  // rows taken this cycle
  logic [RETURN_ROWS-1:0]      pull_take;

  assign pull_take = decode(pull_issue_valid && !pull_issue_to_slot, pull_row);

  // moves, completions and fills of this cycle
  logic [RETURN_ROWS-1:0] entry_move_hit;
  logic [RETURN_ROWS-1:0] pull_move_hit;
  logic [RETURN_ROWS-1:0] written_hit;
  logic [RETURN_ROWS-1:0] pulled_hit;
  logic [RETURN_ROWS-1:0] fill_done_hit;
  logic [RETURN_ROWS-1:0] release_hit;

  assign entry_move_hit = decode(entry_move_valid, entry_move_row);
  assign pull_move_hit = decode(pull_moving, pull_moving_row);
  assign written_hit = decode(line_written_valid, line_written_row);
  assign pulled_hit = decode(pull_done_valid, pull_done_row);
  assign fill_done_hit = decode(fill_done_valid, fill_done_row);

  always_comb begin
    release_hit = '0;
    for (int port = 0; port < DMA_PORTS; port++) begin
      release_hit = release_hit | decode(release_valid[port], release_row[port]);
    end
  end

  assign row_completing = fill_done_hit;
  assign fill_released_valid = fill_done_valid;
  assign fill_released_tag = TAG_WIDTH'(tag[fill_done_row]);
  assign fill_released_core = core[fill_done_row];

  always_comb begin
    wake = '0;
    for (int line = 0; line < RETURN_ROWS; line++) begin
      row_match[line] = in_match[line] && tail[line];
      if (fill_done_hit[line] && linked[line]) begin
        wake[successor[line]] = 1'b1;
      end
    end
  end

  // line address, behind one clock gate per row
  for (genvar line = 0; line < RETURN_ROWS; line++) begin : g_field
    logic                          field_clock;
    logic [LINE_ADDRESS_WIDTH-1:0] stored_address;

    iocu_clock_gate u_field_gate (
      .clk       (clk),
      .enable    (read_fields[line] || pull_take[line]),
      .scan_en   (scan_en),
      .gated_clk (field_clock)
    );

    always_ff @(posedge field_clock) begin
      if (read_fields[line]) begin
        stored_address <= read_moving_address;
      end else begin
        stored_address <= slot_address[pull_issue_tag];
      end
    end

    assign row_address[line] = stored_address;
  end

  // row state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      in_match <= '0;
      tail <= '0;
      linked <= '0;
      successor <= '0;
      core_read <= '0;
      core <= '0;
      tag <= '0;
      place <= '0;
      code <= '0;
      ready <= '0;
      fill_started <= '0;
      announce <= '0;
    end else begin
      for (int line = 0; line < RETURN_ROWS; line++) begin
        if (fill_done_hit[line] || release_hit[line]) begin
          busy[line] <= 1'b0;
          in_match[line] <= 1'b0;
          linked[line] <= 1'b0;
          tail[line] <= 1'b0;
        end

        if (read_fields[line] || pull_take[line]) begin
          busy[line] <= 1'b1;
          in_match[line] <= 1'b0;
          ready[line] <= 1'b0;
          fill_started[line] <= 1'b0;
          linked[line] <= 1'b0;
        end

        if (read_fields[line]) begin
          core_read[line] <= (slot_command[read_moving_slot] == COMMAND_RD) || (slot_command[read_moving_slot] == COMMAND_RDX);
          core[line] <= slot_source[read_moving_slot][2:0];
          tag[line] <= read_moving_slot;
          place[line] <= slot_index[read_moving_slot][1:0];
        end

        if (pull_take[line]) begin
          core_read[line] <= (slot_command[pull_issue_tag] == COMMAND_RD) || (slot_command[pull_issue_tag] == COMMAND_RDX);
          core[line] <= slot_source[pull_issue_tag][2:0];
          tag[line] <= pull_issue_tag;
          place[line] <= slot_index[pull_issue_tag][1:0];
        end

        if (entry_move_hit[line]) begin
          in_match[line] <= 1'b1;
          tail[line] <= entry_move_tail;
          linked[line] <= entry_move_linked;
          successor[line] <= entry_move_successor;
        end

        if (pull_move_hit[line]) begin
          in_match[line] <= 1'b1;
          tail[line] <= slot_tail[pull_moving_slot];
          linked[line] <= slot_linked[pull_moving_slot];
          successor[line] <= slot_successor[pull_moving_slot];
        end

        if (link_row[line]) begin
          tail[line] <= 1'b0;
          linked[line] <= 1'b1;
          successor[line] <= link_successor;
        end

        // A DMA line is announced to its port once it is in its row.
        if (written_hit[line]) begin
          ready[line] <= 1'b1;
          code[line] <= line_written_resp;
          announce[line] <= !core_read[line];
        end
        if (pulled_hit[line]) begin
          ready[line] <= 1'b1;
          code[line] <= AXI_RESPONSE_OKAY;
          announce[line] <= !core_read[line];
        end
        if (announce_take[line]) begin
          announce[line] <= 1'b0;
        end

        if (fill_take[line]) begin
          fill_started[line] <= 1'b1;
        end
      end
    end
  end

  // port of each DMA row
  always_ff @(posedge clk) begin
    for (int line = 0; line < RETURN_ROWS; line++) begin
      if (read_fields[line]) begin
        dma_port[line] <= slot_source[read_moving_slot][2:0];
      end
      if (pull_take[line]) begin
        dma_port[line] <= slot_source[pull_issue_tag][2:0];
      end
    end
  end

  // announcements, one a cycle
  assign announce_pick = lowest_row(announce);
  assign announce_take = decode(|announce, announce_pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_event_valid <= 1'b0;
      line_event_port <= '0;
      line_event_place <= '0;
      line_event_row <= '0;
      line_event_resp <= '0;
    end else begin
      line_event_valid <= |announce;
      line_event_port <= dma_port[announce_pick];
      line_event_place <= place[announce_pick];
      line_event_row <= announce_pick;
      line_event_resp <= code[announce_pick];
    end
  end

  // fill selection
  always_comb begin
    logic [RETURN_ROWS-1:0] upper;
    fill_wanted = busy & core_read & in_match & ready & ~fill_started;
    upper = fill_wanted & ({RETURN_ROWS{1'b1}} << fill_pointer);
    fill_pick = (|upper) ? lowest_row(upper) : lowest_row(fill_wanted);
  end

  assign fill_load = (!fill_command_valid || fill_command_ready) && (|fill_wanted);
  assign fill_take = decode(fill_load, fill_pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_command_valid <= 1'b0;
      fill_command_row <= '0;
      fill_command_core <= '0;
      fill_command_tag <= '0;
      fill_pointer <= '0;
    end else begin
      if (fill_load) begin
        fill_command_valid <= 1'b1;
        fill_command_row <= fill_pick;
        fill_command_core <= core[fill_pick];
        fill_command_tag <= tag[fill_pick];
        fill_pointer <= fill_pick + 1'b1;
      end else if (fill_command_ready) begin
        fill_command_valid <= 1'b0;
      end
    end
  end

endmodule
