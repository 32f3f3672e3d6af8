// Data path: the eight SRAM macros and the beats that move through them. Pulled
// beats come through the core data input registers and one registered 8:1 mux,
// and go to an intervention slot (writebacks and DMA writes) or to a return
// row (reads). Memory read beats share that row's write port, so
// they yield to pulled beats and wait in a short queue. The read-return read
// port serves the fill bus first and the DMA ports otherwise, and the write
// engine reads a line's DMA data, byte mask and pulled data, merges them and
// hands the beats to the memory port.

module iocu_data_path
  import iocu_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  // core data at the pins
  input  logic [CORES-1:0]                             core_data_valid,
  input  logic [CORES-1:0][DATA_WIDTH-1:0]             core_data,

  // pulls
  input  logic                                         pull_issue_valid,
  input  logic [SLOT_INDEX_WIDTH-1:0]                  pull_issue_tag,
  input  logic                                         pull_issue_to_slot,
  input  logic [SLOT_WIDTH-1:0]                        pull_issue_slot,
  input  logic [ROW_WIDTH-1:0]                         pull_issue_row,
  output logic                                         return_pull_allowed,
  output logic                                         pull_done_valid,
  output logic [TAG_WIDTH-1:0]                         pull_done_tag,
  output logic                                         pull_done_row_valid,
  output logic [ROW_WIDTH-1:0]                         pull_done_row,

  // memory read beats
  input  logic                                         read_beat_valid,
  input  logic [ROW_WIDTH-1:0]                         read_beat_row,
  input  logic [1:0]                                   read_beat_index,
  input  logic [DATA_WIDTH-1:0]                        read_beat_data,
  input  logic                                         read_beat_last,
  input  logic [1:0]                                   read_beat_resp,
  output logic                                         read_written_valid,
  output logic [ROW_WIDTH-1:0]                         read_written_row,
  output logic [1:0]                                   read_written_resp,

  // fill
  input  logic                                         fill_command_valid,
  input  logic [ROW_WIDTH-1:0]                         fill_command_row,
  input  logic [SLOT_INDEX_WIDTH-1:0]                  fill_command_tag,
  input  logic [2:0]                                   fill_command_core,
  output logic                                         fill_command_ready,
  output logic                                         fill_valid,
  output logic [2:0]                                   fill_core,
  output logic [TAG_WIDTH-1:0]                         fill_tag,
  output logic [DATA_WIDTH-1:0]                        fill_data,
  output logic                                         fill_last,
  output logic                                         fill_done_valid,
  output logic [ROW_WIDTH-1:0]                         fill_done_row,

  // DMA read-return rows
  input  logic [DMA_PORTS-1:0]                         rr_request,
  input  logic [DMA_PORTS-1:0][6:0]                    rr_address,
  output logic [DMA_PORTS-1:0]                         rr_grant,
  output logic [DATA_WIDTH-1:0]                        rr_data,

  // DMA write-data rows
  input  logic [DMA_PORTS-1:0]                         wd_request,
  input  logic [DMA_PORTS-1:0][6:0]                    wd_address,
  input  logic [DMA_PORTS-1:0][DATA_WIDTH-1:0]         wd_data,
  input  logic [DMA_PORTS-1:0][15:0]                   wd_strobe,
  output logic [DMA_PORTS-1:0]                         wd_grant,

  // memory write
  input  logic                                         write_command_valid,
  input  logic                                         write_command_use_slot,
  input  logic [SLOT_WIDTH-1:0]                        write_command_slot,
  input  logic                                         write_command_use_buffer,
  input  logic [WRITE_ROW_WIDTH-1:0]                   write_command_row,
  output logic                                         write_command_room,
  output logic                                         w_valid,
  output logic [DATA_WIDTH-1:0]                        w_data,
  output logic [15:0]                                  w_strobe,
  output logic                                         w_last,
  input  logic                                         w_ready,

  // intervention slots
  input  logic                                         slot_allocate,
  output logic                                         slot_available,
  output logic [SLOT_WIDTH-1:0]                        free_slot
);

  localparam int PULL_QUEUE_DEPTH = 4;
  localparam int BEAT_QUEUE_DEPTH = 4;
  localparam int WRITE_QUEUE_DEPTH = 4;
  // A place for every tracker entry, so that a freed ID never waits for room
  // while the engine takes one line every four cycles
  localparam int COMMAND_QUEUE_DEPTH = TRACKER_DEPTH;
  localparam int COMMAND_INDEX_WIDTH = $clog2(COMMAND_QUEUE_DEPTH);
  localparam int COMMAND_COUNT_WIDTH = $clog2(COMMAND_QUEUE_DEPTH + 1);

  // SRAM ports
  logic                  return_read_enable;
  logic [6:0]            return_read_address;
  logic [DATA_WIDTH-1:0] return_read_data;
  logic                  return_write_enable;
  logic [6:0]            return_write_address;
  logic [DATA_WIDTH-1:0] return_write_data;

  logic                  buffer_read_enable;
  logic [6:0]            buffer_read_address;
  logic [DATA_WIDTH-1:0] buffer_read_data;
  logic                  buffer_write_enable;
  logic [6:0]            buffer_write_address;
  logic [DATA_WIDTH-1:0] buffer_write_data;

  logic                  slot_read_enable;
  logic [5:0]            slot_read_address;
  logic [DATA_WIDTH-1:0] slot_read_data;
  logic                  slot_write_enable;
  logic [5:0]            slot_write_address;
  logic [DATA_WIDTH-1:0] slot_write_data;

  logic                  mask_read_enable;
  logic [4:0]            mask_read_address;
  logic [91:0]           mask_read_data;
  logic                  mask_write_enable;
  logic [4:0]            mask_write_address;
  logic [91:0]           mask_write_data;
  logic [91:0]           mask_write_mask;

  // core data input registers
  logic [CORES-1:0]                 data_valid_register;
  logic [CORES-1:0][DATA_WIDTH-1:0] data_register;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid_register <= '0;
    end else begin
      data_valid_register <= core_data_valid;
    end
  end

  for (genvar core = 0; core < CORES; core++) begin : g_core_data
    logic                  data_clock;
    logic [DATA_WIDTH-1:0] stored_data;

    iocu_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (core_data_valid[core]),
      .scan_en   (scan_en),
      .gated_clk (data_clock)
    );

    always_ff @(posedge data_clock) begin
      stored_data <= core_data[core];
    end

    assign data_register[core] = stored_data;
  end

  // pulled data mux
  // Pulls are spaced so that one core drives data at a time, and its valid
  // bit selects it.
  logic                  pulled_valid;
  logic [DATA_WIDTH-1:0] pulled_data;
  logic [DATA_WIDTH-1:0] selected_data;
  logic                  mux_clock;

  always_comb begin
    selected_data = '0;
    for (int core = 0; core < CORES; core++) begin
      selected_data = selected_data | (data_register[core] & {DATA_WIDTH{data_valid_register[core]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulled_valid <= 1'b0;
    end else begin
      pulled_valid <= |data_valid_register;
    end
  end

  iocu_clock_gate u_mux_gate (
    .clk       (clk),
    .enable    (|data_valid_register),
    .scan_en   (scan_en),
    .gated_clk (mux_clock)
  );

  always_ff @(posedge mux_clock) begin
    pulled_data <= selected_data;
  end

  // pulls in flight, in issue order
  logic [PULL_QUEUE_DEPTH-1:0][SLOT_INDEX_WIDTH-1:0] flight_tag;
  logic [PULL_QUEUE_DEPTH-1:0][ROW_WIDTH-1:0]  flight_row;
  logic [PULL_QUEUE_DEPTH-1:0]                 flight_to_slot;
  logic [PULL_QUEUE_DEPTH-1:0][SLOT_WIDTH-1:0] flight_slot;
  logic [1:0]                                  flight_head;
  logic [1:0]                                  flight_tail;
  logic [2:0]                                  flight_count;
  logic [2:0]                                  return_pulls;
  logic [1:0]                                  pulled_beat;
  logic                                        pulled_write;
  logic                                        pulled_to_slot;
  logic                                        pulled_to_return;
  logic                                        flight_pop;

  assign pulled_write = pulled_valid && (flight_count != '0);
  assign pulled_to_slot = pulled_write && flight_to_slot[flight_head];
  assign pulled_to_return = pulled_write && !flight_to_slot[flight_head];
  assign flight_pop = pulled_write && (pulled_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (pull_issue_valid) begin
      flight_tag[flight_tail] <= pull_issue_tag;
      flight_row[flight_tail] <= pull_issue_row;
      flight_to_slot[flight_tail] <= pull_issue_to_slot;
      flight_slot[flight_tail] <= pull_issue_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_head <= '0;
      flight_tail <= '0;
      flight_count <= '0;
      return_pulls <= '0;
      pulled_beat <= '0;
      pull_done_valid <= 1'b0;
      pull_done_tag <= '0;
      pull_done_row_valid <= 1'b0;
      pull_done_row <= '0;
    end else begin
      if (pull_issue_valid) begin
        flight_tail <= flight_tail + 1'b1;
      end
      if (flight_pop) begin
        flight_head <= flight_head + 1'b1;
      end
      flight_count <= flight_count + 3'(pull_issue_valid) - 3'(flight_pop);
      return_pulls <= return_pulls + 3'(pull_issue_valid && !pull_issue_to_slot) - 3'(flight_pop && !flight_to_slot[flight_head]);
      if (pulled_write) begin
        pulled_beat <= pulled_beat + 1'b1;
      end
      pull_done_valid <= flight_pop;
      pull_done_tag <= TAG_WIDTH'(flight_tag[flight_head]);
      pull_done_row_valid <= flight_pop && !flight_to_slot[flight_head];
      pull_done_row <= flight_row[flight_head];
    end
  end

  assign slot_write_enable = pulled_to_slot;
  assign slot_write_address = {flight_slot[flight_head], pulled_beat};
  assign slot_write_data = pulled_data;

  // memory read beats
  logic                                         incoming_keep;
  logic                                         return_port_free;
  logic [BEAT_QUEUE_DEPTH-1:0][ROW_WIDTH-1:0]   beat_queue_row;
  logic [BEAT_QUEUE_DEPTH-1:0][1:0]             beat_queue_index;
  logic [BEAT_QUEUE_DEPTH-1:0]                  beat_queue_last;
  logic [BEAT_QUEUE_DEPTH-1:0][1:0]             beat_queue_resp;
  logic [BEAT_QUEUE_DEPTH-1:0][DATA_WIDTH-1:0]  beat_queue_data;
  logic [1:0]                                   beat_head;
  logic [1:0]                                   beat_tail;
  logic [2:0]                                   beat_count;
  logic                                         beat_from_queue;
  logic                                         beat_bypass;
  logic                                         beat_push;

  assign incoming_keep = read_beat_valid;
  assign return_port_free = !pulled_to_return;
  assign beat_from_queue = return_port_free && (beat_count != '0);
  assign beat_bypass = return_port_free && (beat_count == '0) && incoming_keep;
  assign beat_push = incoming_keep && !beat_bypass;

  always_ff @(posedge clk) begin
    if (beat_push) begin
      beat_queue_row[beat_tail] <= read_beat_row;
      beat_queue_index[beat_tail] <= read_beat_index;
      beat_queue_last[beat_tail] <= read_beat_last;
      beat_queue_resp[beat_tail] <= read_beat_resp;
    end
  end

  for (genvar entry = 0; entry < BEAT_QUEUE_DEPTH; entry++) begin : g_beat_queue
    logic                  beat_clock;
    logic [DATA_WIDTH-1:0] stored_data;

    iocu_clock_gate u_beat_gate (
      .clk       (clk),
      .enable    (beat_push && (beat_tail == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      stored_data <= read_beat_data;
    end

    assign beat_queue_data[entry] = stored_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_head <= '0;
      beat_tail <= '0;
      beat_count <= '0;
      read_written_valid <= 1'b0;
      read_written_row <= '0;
      read_written_resp <= '0;
    end else begin
      if (beat_push) begin
        beat_tail <= beat_tail + 1'b1;
      end
      if (beat_from_queue) begin
        beat_head <= beat_head + 1'b1;
      end
      beat_count <= beat_count + 3'(beat_push) - 3'(beat_from_queue);
      if (beat_from_queue) begin
        read_written_valid <= beat_queue_last[beat_head];
        read_written_row <= beat_queue_row[beat_head];
        read_written_resp <= beat_queue_resp[beat_head];
      end else begin
        read_written_valid <= beat_bypass && read_beat_last;
        read_written_row <= read_beat_row;
        read_written_resp <= read_beat_resp;
      end
    end
  end

  // A pull into a read-return row starts only with the beat queue empty and no
  // other such pull in flight, so at most one line of memory beats queues
  // behind it.
  assign return_pull_allowed = (beat_count == '0) && (return_pulls == '0);

  // read-return write port
  always_comb begin
    return_write_enable = pulled_to_return || beat_from_queue || beat_bypass;
    if (pulled_to_return) begin
      return_write_address = {flight_row[flight_head], pulled_beat};
      return_write_data = pulled_data;
    end else if (beat_from_queue) begin
      return_write_address = {beat_queue_row[beat_head], beat_queue_index[beat_head]};
      return_write_data = beat_queue_data[beat_head];
    end else begin
      return_write_address = {read_beat_row, read_beat_index};
      return_write_data = read_beat_data;
    end
  end

  // fill engine
  logic                 fill_active;
  logic [ROW_WIDTH-1:0] fill_read_row;
  logic [TAG_WIDTH-1:0] fill_read_tag;
  logic [ROW_WIDTH-1:0] fill_stage_row;
  logic [ROW_WIDTH-1:0] fill_row;
  logic [2:0]           fill_read_core;
  logic [1:0]           fill_beat;
  logic                 fill_stage_valid;
  logic [TAG_WIDTH-1:0] fill_stage_tag;
  logic [2:0]           fill_stage_core;
  logic                 fill_stage_last;
  logic                 fill_accept;
  logic                 fill_clock;

  assign fill_command_ready = !fill_active || (fill_beat == 2'd3);
  assign fill_accept = fill_command_valid && fill_command_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_read_row <= '0;
      fill_read_tag <= '0;
      fill_stage_row <= '0;
      fill_read_core <= '0;
      fill_beat <= '0;
      fill_stage_valid <= 1'b0;
      fill_stage_tag <= '0;
      fill_stage_core <= '0;
      fill_stage_last <= 1'b0;
      fill_valid <= 1'b0;
      fill_core <= '0;
      fill_tag <= '0;
      fill_row <= '0;
      fill_last <= 1'b0;
    end else begin
      if (fill_accept) begin
        fill_active <= 1'b1;
        fill_read_row <= fill_command_row;
        fill_read_tag <= TAG_WIDTH'(fill_command_tag);
        fill_read_core <= fill_command_core;
      end else if (fill_beat == 2'd3) begin
        fill_active <= 1'b0;
      end
      if (fill_active) begin
        fill_beat <= fill_beat + 1'b1;
      end
      fill_stage_valid <= fill_active;
      fill_stage_tag <= fill_read_tag;
      fill_stage_row <= fill_read_row;
      fill_stage_core <= fill_read_core;
      fill_stage_last <= fill_beat == 2'd3;
      fill_valid <= fill_stage_valid;
      fill_core <= fill_stage_core;
      fill_tag <= fill_stage_tag;
      fill_row <= fill_stage_row;
      fill_last <= fill_stage_valid && fill_stage_last;
    end
  end

  iocu_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_stage_valid),
    .scan_en   (scan_en),
    .gated_clk (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_data <= return_read_data;
  end

  assign fill_done_valid = fill_valid && fill_last;
  assign fill_done_row = fill_row;

  // read-return read port, fill first, then the ports round-robin
  logic [2:0] read_last_port;
  logic [2:0] read_port;
  logic       read_port_valid;

  always_comb begin
    logic found;
    found = 1'b0;
    read_port = '0;
    for (int port = 0; port < DMA_PORTS; port++) begin
      if (!found && rr_request[port] && (3'(port) > read_last_port)) begin
        read_port = 3'(port);
        found = 1'b1;
      end
    end
    for (int port = 0; port < DMA_PORTS; port++) begin
      if (!found && rr_request[port]) begin
        read_port = 3'(port);
        found = 1'b1;
      end
    end
    read_port_valid = found && !fill_active;
  end

  always_comb begin
    for (int port = 0; port < DMA_PORTS; port++) begin
      rr_grant[port] = read_port_valid && (read_port == 3'(port));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last_port <= 3'(DMA_PORTS - 1);
    end else if (read_port_valid) begin
      read_last_port <= read_port;
    end
  end

  assign return_read_enable = fill_active || read_port_valid;
  assign return_read_address = fill_active ? {fill_read_row, fill_beat} : rr_address[read_port];
  assign rr_data = return_read_data;

  // write-data and byte-mask write port, ports round-robin
  logic [2:0]  buffer_last_port;
  logic [2:0]  buffer_port;
  logic        buffer_port_valid;
  logic [63:0] strobe_line;
  logic [63:0] strobe_enable;

  always_comb begin
    logic found;
    found = 1'b0;
    buffer_port = '0;
    for (int port = 0; port < DMA_PORTS; port++) begin
      if (!found && wd_request[port] && (3'(port) > buffer_last_port)) begin
        buffer_port = 3'(port);
        found = 1'b1;
      end
    end
    for (int port = 0; port < DMA_PORTS; port++) begin
      if (!found && wd_request[port]) begin
        buffer_port = 3'(port);
        found = 1'b1;
      end
    end
    buffer_port_valid = found;
  end

  always_comb begin
    for (int port = 0; port < DMA_PORTS; port++) begin
      wd_grant[port] = buffer_port_valid && (buffer_port == 3'(port));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_last_port <= 3'(DMA_PORTS - 1);
    end else if (buffer_port_valid) begin
      buffer_last_port <= buffer_port;
    end
  end

  assign buffer_write_enable = buffer_port_valid;
  assign buffer_write_address = wd_address[buffer_port];
  assign buffer_write_data = wd_data[buffer_port];

  // The mask row holds the 64 byte strobes of a write slot. Each beat writes
  // its own 16 bits, and the attribute bits above them are left alone.
  assign strobe_line = 64'(wd_strobe[buffer_port]) << {wd_address[buffer_port][1:0], 4'd0};
  assign strobe_enable = 64'hFFFF << {wd_address[buffer_port][1:0], 4'd0};
  assign mask_write_enable = buffer_port_valid;
  assign mask_write_address = wd_address[buffer_port][6:2];
  assign mask_write_data = {28'd0, strobe_line};
  assign mask_write_mask = {28'd0, strobe_enable};

  // write engine
  logic                       engine_active;
  logic [WRITE_ROW_WIDTH-1:0] engine_row;
  logic [SLOT_WIDTH-1:0]      engine_slot;
  logic                       engine_use_slot;
  logic                       engine_use_buffer;
  logic [1:0]                 engine_beat;
  logic                       engine_issue;
  logic                       engine_accept;
  logic                       stage_valid;
  logic [1:0]                 stage_beat;
  logic                       stage_use_slot;
  logic                       stage_use_buffer;
  logic [47:0]                mask_hold;
  logic [2:0]                 write_queue_count;
  logic                       slot_release;

  // Lines wait here in the order of their AW, which is the order their W
  // beats must follow.
  logic [COMMAND_QUEUE_DEPTH-1:0][WRITE_ROW_WIDTH-1:0] command_row;
  logic [COMMAND_QUEUE_DEPTH-1:0][SLOT_WIDTH-1:0]      command_slot;
  logic [COMMAND_QUEUE_DEPTH-1:0]                      command_use_slot;
  logic [COMMAND_QUEUE_DEPTH-1:0]                      command_use_buffer;
  logic [COMMAND_INDEX_WIDTH-1:0]                      command_head;
  logic [COMMAND_INDEX_WIDTH-1:0]                      command_tail;
  logic [COMMAND_COUNT_WIDTH-1:0]                      command_count;

  function automatic logic [COMMAND_INDEX_WIDTH-1:0] next_command(input logic [COMMAND_INDEX_WIDTH-1:0] index);
    if (index == COMMAND_INDEX_WIDTH'(COMMAND_QUEUE_DEPTH - 1)) begin
      next_command = '0;
    end else begin
      next_command = index + 1'b1;
    end
  endfunction

  // A line offered to the AW register now is pushed in the next cycle, after
  // the one that may be pushed in this cycle.
  assign write_command_room = (command_count + COMMAND_COUNT_WIDTH'(write_command_valid)) < COMMAND_COUNT_WIDTH'(COMMAND_QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (write_command_valid) begin
      command_row[command_tail] <= write_command_row;
      command_slot[command_tail] <= write_command_slot;
      command_use_slot[command_tail] <= write_command_use_slot;
      command_use_buffer[command_tail] <= write_command_use_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_head <= '0;
      command_tail <= '0;
      command_count <= '0;
    end else begin
      if (write_command_valid) begin
        command_tail <= next_command(command_tail);
      end
      if (engine_accept) begin
        command_head <= next_command(command_head);
      end
      command_count <= command_count + COMMAND_COUNT_WIDTH'(write_command_valid) - COMMAND_COUNT_WIDTH'(engine_accept);
    end
  end

  assign engine_issue = engine_active && ((write_queue_count + 3'(stage_valid)) < 3'(WRITE_QUEUE_DEPTH));
  assign engine_accept = (command_count != '0) && (!engine_active || (engine_issue && (engine_beat == 2'd3)));
  assign slot_release = engine_issue && (engine_beat == 2'd3) && engine_use_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_active <= 1'b0;
      engine_row <= '0;
      engine_slot <= '0;
      engine_use_slot <= 1'b0;
      engine_use_buffer <= 1'b0;
      engine_beat <= '0;
      stage_valid <= 1'b0;
      stage_beat <= '0;
      stage_use_slot <= 1'b0;
      stage_use_buffer <= 1'b0;
    end else begin
      if (engine_accept) begin
        engine_active <= 1'b1;
        engine_row <= command_row[command_head];
        engine_slot <= command_slot[command_head];
        engine_use_slot <= command_use_slot[command_head];
        engine_use_buffer <= command_use_buffer[command_head];
      end else if (engine_issue && (engine_beat == 2'd3)) begin
        engine_active <= 1'b0;
      end
      if (engine_issue) begin
        engine_beat <= engine_beat + 1'b1;
      end
      stage_valid <= engine_issue;
      stage_beat <= engine_beat;
      stage_use_slot <= engine_use_slot;
      stage_use_buffer <= engine_use_buffer;
    end
  end

  assign buffer_read_enable = engine_issue && engine_use_buffer;
  assign buffer_read_address = {engine_row, engine_beat};
  assign slot_read_enable = engine_issue && engine_use_slot;
  assign slot_read_address = {engine_slot, engine_beat};
  assign mask_read_enable = engine_issue && engine_use_buffer && (engine_beat == 2'd0);
  assign mask_read_address = engine_row;

  // merge
  logic [15:0]           beat_mask;
  logic [DATA_WIDTH-1:0] merged_data;
  logic [15:0]           merged_strobe;

  assign beat_mask = (stage_beat == 2'd0) ? mask_read_data[15:0] : mask_hold[16*(stage_beat - 2'd1) +: 16];

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (stage_use_buffer && (beat_mask[lane] || !stage_use_slot)) begin
        merged_data[8*lane +: 8] = buffer_read_data[8*lane +: 8];
      end else begin
        merged_data[8*lane +: 8] = slot_read_data[8*lane +: 8];
      end
    end
    merged_strobe = stage_use_slot ? 16'hFFFF : beat_mask;
  end

  always_ff @(posedge clk) begin
    if (stage_valid && (stage_beat == 2'd0)) begin
      mask_hold <= mask_read_data[63:16];
    end
  end

  // write beat queue
  logic [WRITE_QUEUE_DEPTH-1:0][DATA_WIDTH-1:0] write_queue_data;
  logic [WRITE_QUEUE_DEPTH-1:0][15:0]           write_queue_strobe;
  logic [WRITE_QUEUE_DEPTH-1:0]                 write_queue_last;
  logic [1:0]                                   write_head;
  logic [1:0]                                   write_tail;
  logic                                         write_pop;

  assign w_valid = write_queue_count != '0;
  assign w_data = write_queue_data[write_head];
  assign w_strobe = write_queue_strobe[write_head];
  assign w_last = write_queue_last[write_head];
  assign write_pop = w_valid && w_ready;

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      write_queue_strobe[write_tail] <= merged_strobe;
      write_queue_last[write_tail] <= stage_beat == 2'd3;
    end
  end

  for (genvar entry = 0; entry < WRITE_QUEUE_DEPTH; entry++) begin : g_write_queue
    logic                  write_clock;
    logic [DATA_WIDTH-1:0] stored_data;

    iocu_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (stage_valid && (write_tail == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (write_clock)
    );

    always_ff @(posedge write_clock) begin
      stored_data <= merged_data;
    end

    assign write_queue_data[entry] = stored_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_head <= '0;
      write_tail <= '0;
      write_queue_count <= '0;
    end else begin
      if (stage_valid) begin
        write_tail <= write_tail + 1'b1;
      end
      if (write_pop) begin
        write_head <= write_head + 1'b1;
      end
      write_queue_count <= write_queue_count + 3'(stage_valid) - 3'(write_pop);
    end
  end

  // intervention slots
  logic [INTERVENTION_SLOTS-1:0] slot_busy;

  always_comb begin
    free_slot = '0;
    for (int index = INTERVENTION_SLOTS - 1; index >= 0; index--) begin
      if (!slot_busy[index]) begin
        free_slot = SLOT_WIDTH'(index);
      end
    end
  end

  assign slot_available = !(&slot_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      if (slot_release) begin
        slot_busy[engine_slot] <= 1'b0;
      end
      if (slot_allocate) begin
        slot_busy[free_slot] <= 1'b1;
      end
    end
  end

  // macros
  iocu_sram_128x64 u_return_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (return_read_enable),
    .read_address  (return_read_address),
    .read_data     (return_read_data[63:0]),
    .write_enable  (return_write_enable),
    .write_address (return_write_address),
    .write_data    (return_write_data[63:0])
  );

  iocu_sram_128x64 u_return_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (return_read_enable),
    .read_address  (return_read_address),
    .read_data     (return_read_data[127:64]),
    .write_enable  (return_write_enable),
    .write_address (return_write_address),
    .write_data    (return_write_data[127:64])
  );

  iocu_sram_128x64 u_buffer_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data[63:0]),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[63:0])
  );

  iocu_sram_128x64 u_buffer_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data[127:64]),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[127:64])
  );

  iocu_sram_64x64 u_slot_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (slot_read_enable),
    .read_address  (slot_read_address),
    .read_data     (slot_read_data[63:0]),
    .write_enable  (slot_write_enable),
    .write_address (slot_write_address),
    .write_data    (slot_write_data[63:0])
  );

  iocu_sram_64x64 u_slot_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (slot_read_enable),
    .read_address  (slot_read_address),
    .read_data     (slot_read_data[127:64]),
    .write_enable  (slot_write_enable),
    .write_address (slot_write_address),
    .write_data    (slot_write_data[127:64])
  );

  iocu_sram_32x46 u_mask_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (mask_read_enable),
    .read_address  (mask_read_address),
    .read_data     (mask_read_data[45:0]),
    .write_enable  (mask_write_enable),
    .write_address (mask_write_address),
    .write_data    (mask_write_data[45:0]),
    .write_mask    (mask_write_mask[45:0])
  );

  iocu_sram_32x46 u_mask_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (mask_read_enable),
    .read_address  (mask_read_address),
    .read_data     (mask_read_data[91:46]),
    .write_enable  (mask_write_enable),
    .write_address (mask_write_address),
    .write_data    (mask_write_data[91:46]),
    .write_mask    (mask_write_mask[91:46])
  );

endmodule
