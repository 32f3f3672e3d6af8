// Snoop slots: stages 3 and 4 of the request pipeline, the slot table and the
// snoop register. Stage 3 matches a new request against the tail element of its
// line in the slots, the tracker entries and the return rows, and stage 4 gives
// it a slot that is snooped at once or waits as the successor of that element.
// A slot then follows its combined response through the pull and hands the
// transaction on to a tracker entry at its memory access, to a return row when
// a core read's pull is done, or completes.

module iocu_snoop_slots
  import iocu_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             scan_en,

  // stage 2
  input  logic                                             granted_valid,
  input  logic                                             granted_reentry,
  input  logic [TAG_WIDTH-1:0]                             granted_tag,
  input  logic [LINE_ADDRESS_WIDTH-1:0]                    granted_address,
  input  logic [2:0]                                       granted_command,
  input  logic [SOURCE_WIDTH-1:0]                          granted_source,
  input  logic [2:0]                                       granted_index,
  output logic [CORES:0]                                   requester_allowed,

  // snoop
  output logic                                             snoop_valid,
  output logic [LINE_ADDRESS_WIDTH-1:0]                    snoop_address,
  output logic [2:0]                                       snoop_command,
  output logic [TAG_WIDTH-1:0]                             snoop_tag,
  output logic [SOURCE_WIDTH-1:0]                          snoop_source,

  // retry scheduler
  output logic                                             allocate_valid,
  output logic                                             allocate_waiting,
  output logic [TAG_WIDTH-1:0]                             allocate_tag,
  output logic [SNOOP_SLOTS-1:0]                           held,

  // combined response
  input  logic                                             response_valid,
  input  logic [TAG_WIDTH-1:0]                             response_tag,
  input  logic [2:0]                                       response_kind,
  input  logic [2:0]                                       response_core,
  input  logic [SLOT_WIDTH-1:0]                            response_slot,
  input  logic                                             response_convert,

  // tracker entries and return rows in the match
  input  logic [TRACKER_DEPTH-1:0]                         entry_match,
  input  logic [TRACKER_DEPTH-1:0][LINE_ADDRESS_WIDTH-1:0] entry_address,
  input  logic [TRACKER_DEPTH-1:0]                         entry_completing,
  input  logic                                             entry_move_valid,
  input  logic [ID_WIDTH-1:0]                              entry_move_id,
  input  logic [ROW_WIDTH-1:0]                             entry_move_row,
  input  logic [RETURN_ROWS-1:0]                           row_match,
  input  logic [RETURN_ROWS-1:0][LINE_ADDRESS_WIDTH-1:0]   row_address,
  input  logic [RETURN_ROWS-1:0]                           row_completing,
  input  logic [SNOOP_SLOTS-1:0]                           wake,

  // successor links written into the entries and rows
  output logic [TRACKER_DEPTH-1:0]                         link_entry,
  output logic [RETURN_ROWS-1:0]                           link_row,
  output logic [SLOT_INDEX_WIDTH-1:0]                      link_successor,

  // slot fields for the tables that take a transaction over
  output logic [SNOOP_SLOTS-1:0][LINE_ADDRESS_WIDTH-1:0]   slot_address,
  output logic [SNOOP_SLOTS-1:0][2:0]                      slot_command,
  output logic [SNOOP_SLOTS-1:0][SOURCE_WIDTH-1:0]         slot_source,
  output logic [SNOOP_SLOTS-1:0][2:0]                      slot_index,
  output logic [SNOOP_SLOTS-1:0]                           slot_tail,
  output logic [SNOOP_SLOTS-1:0]                           slot_linked,
  output logic [SNOOP_SLOTS-1:0][SLOT_INDEX_WIDTH-1:0]     slot_successor,

  // memory reads
  output logic                                             read_request_valid,
  output logic [SLOT_INDEX_WIDTH-1:0]                      read_request_slot,
  output logic [LINE_ADDRESS_WIDTH-1:0]                    read_request_address,

  // moves to a tracker entry, one cycle after the AR or AW register was loaded
  input  logic                                             read_moving,
  input  logic [SLOT_INDEX_WIDTH-1:0]                      read_moving_slot,
  input  logic [ID_WIDTH-1:0]                              read_moving_id,
  input  logic                                             write_moving,
  input  logic [SLOT_INDEX_WIDTH-1:0]                      write_moving_slot,
  input  logic [ID_WIDTH-1:0]                              write_moving_id,

  // memory writes
  output logic                                             write_request_valid,
  output logic [SLOT_INDEX_WIDTH-1:0]                      write_request_slot,
  output logic [LINE_ADDRESS_WIDTH-1:0]                    write_request_address,
  output logic                                             write_command_use_slot,
  output logic [SLOT_WIDTH-1:0]                            write_command_slot,
  output logic                                             write_command_use_buffer,
  output logic [WRITE_ROW_WIDTH-1:0]                       write_command_row,

  // pulls
  output logic                                             pull_valid,
  output logic [2:0]                                       pull_core,
  output logic [TAG_WIDTH-1:0]                             pull_tag,
  output logic                                             pull_issue_valid,
  output logic [SLOT_INDEX_WIDTH-1:0]                      pull_issue_tag,
  output logic                                             pull_issue_to_slot,
  output logic [SLOT_WIDTH-1:0]                            pull_issue_slot,
  output logic [ROW_WIDTH-1:0]                             pull_issue_row,
  input  logic                                             return_pull_allowed,
  output logic                                             row_pull_waiting,
  input  logic                                             pull_row_available,
  input  logic [ROW_WIDTH-1:0]                             pull_row,
  input  logic                                             pull_done_valid,
  input  logic [TAG_WIDTH-1:0]                             pull_done_tag,
  output logic                                             pull_moving,
  output logic [SLOT_INDEX_WIDTH-1:0]                      pull_moving_slot,
  output logic [ROW_WIDTH-1:0]                             pull_moving_row,

  // fills still to come, by tag and core
  input  logic                                             fill_done_valid,
  input  logic [TAG_WIDTH-1:0]                             fill_done_tag,
  input  logic [2:0]                                       fill_done_core,

  // failed DMA lines
  output logic                                             fail_valid,
  output logic [2:0]                                       fail_port,
  output logic                                             fail_write,
  output logic [2:0]                                       fail_index
);

  function automatic logic [SLOT_INDEX_WIDTH-1:0] lowest_slot(input logic [SNOOP_SLOTS-1:0] vector);
    lowest_slot = '0;
    for (int index = SNOOP_SLOTS - 1; index >= 0; index--) begin
      if (vector[index]) begin
        lowest_slot = SLOT_INDEX_WIDTH'(index);
      end
    end
  endfunction

  function automatic logic [SLOT_INDEX_WIDTH-1:0] pick_round_robin(input logic [SNOOP_SLOTS-1:0] request, input logic [SLOT_INDEX_WIDTH-1:0] start);
    logic [SNOOP_SLOTS-1:0] upper;
    upper = request & ({SNOOP_SLOTS{1'b1}} << start);
    if (|upper) begin
      pick_round_robin = lowest_slot(upper);
    end else begin
      pick_round_robin = lowest_slot(request);
    end
  endfunction

  function automatic logic [SNOOP_SLOTS-1:0] decode_slot(input logic enable, input logic [SLOT_INDEX_WIDTH-1:0] index);
    decode_slot = '0;
    if (enable) begin
      decode_slot[index] = 1'b1;
    end
  endfunction

  function automatic logic [TRACKER_DEPTH-1:0] decode_entry(input logic enable, input logic [ID_WIDTH-1:0] index);
    decode_entry = '0;
    if (enable) begin
      decode_entry[index] = 1'b1;
    end
  endfunction

  function automatic logic [RETURN_ROWS-1:0] decode_row(input logic enable, input logic [ROW_WIDTH-1:0] index);
    decode_row = '0;
    if (enable) begin
      decode_row[index] = 1'b1;
    end
  endfunction

  function automatic logic [4:0] count_slots(input logic [SNOOP_SLOTS-1:0] vector);
    count_slots = '0;
    for (int index = 0; index < SNOOP_SLOTS; index++) begin
      count_slots = count_slots + 5'(vector[index]);
    end
  endfunction

  function automatic logic is_read(input logic [2:0] command);
    is_read = (command == COMMAND_RD) || (command == COMMAND_RDX) || (command == COMMAND_DMA_RD);
  endfunction

  function automatic logic is_core_read(input logic [2:0] command);
    is_core_read = (command == COMMAND_RD) || (command == COMMAND_RDX);
  endfunction

  // slot state
  logic [SNOOP_SLOTS-1:0]                        valid;
  logic [SNOOP_SLOTS-1:0]                        tail;
  logic [SNOOP_SLOTS-1:0]                        linked;
  logic [SNOOP_SLOTS-1:0][SLOT_INDEX_WIDTH-1:0]  successor;
  logic [SNOOP_SLOTS-1:0][2:0]                   command;
  logic [SNOOP_SLOTS-1:0]                        pulled;
  logic [SNOOP_SLOTS-1:0][2:0]                   dirty_core;
  logic [SNOOP_SLOTS-1:0][SLOT_WIDTH-1:0]        intervention;
  logic [SNOOP_SLOTS-1:0][ROW_WIDTH-1:0]         row;
  logic [SNOOP_SLOTS-1:0]                        read_ready;
  logic [SNOOP_SLOTS-1:0]                        write_ready;
  logic [SNOOP_SLOTS-1:0][CORES-1:0]             fill_pending;

  // fields written once at allocation
  logic [SNOOP_SLOTS-1:0][SOURCE_WIDTH-1:0]      source;
  logic [SNOOP_SLOTS-1:0][2:0]                   line_index;

  // stage 3 register
  logic                          match_valid;
  logic                          match_new;
  logic [SLOT_INDEX_WIDTH-1:0]   match_tag;
  logic [LINE_ADDRESS_WIDTH-1:0] match_address;
  logic [2:0]                    match_command;
  logic [SOURCE_WIDTH-1:0]       match_source;
  logic [2:0]                    match_index;
  logic                          match_bypass;
  logic [SNOOP_SLOTS-1:0]        match_slot_hit;
  logic [TRACKER_DEPTH-1:0]      match_entry_hit;
  logic [RETURN_ROWS-1:0]        match_row_hit;
  logic [SLOT_INDEX_WIDTH-1:0]   last_allocated;

  // events of this cycle
  logic [SNOOP_SLOTS-1:0] response_hit;
  logic [SNOOP_SLOTS-1:0] pull_done_hit;
  logic [SNOOP_SLOTS-1:0] read_moving_hit;
  logic [SNOOP_SLOTS-1:0] write_moving_hit;
  logic [SNOOP_SLOTS-1:0] pull_moving_hit;
  logic [SNOOP_SLOTS-1:0] completing;
  logic [SNOOP_SLOTS-1:0] leaving;
  logic                   response_completes;

  assign response_hit = decode_slot(response_valid, response_tag[SLOT_INDEX_WIDTH-1:0]);
  assign pull_done_hit = decode_slot(pull_done_valid, pull_done_tag[SLOT_INDEX_WIDTH-1:0]);
  assign read_moving_hit = decode_slot(read_moving, read_moving_slot);
  assign write_moving_hit = decode_slot(write_moving, write_moving_slot);

  // A pulled core read moves to its row, a pulled DMA read is complete there.
  assign pull_moving = pull_done_valid && is_core_read(command[pull_done_tag[SLOT_INDEX_WIDTH-1:0]]);
  assign pull_moving_slot = pull_done_tag[SLOT_INDEX_WIDTH-1:0];
  assign pull_moving_row = row[pull_done_tag[SLOT_INDEX_WIDTH-1:0]];
  assign pull_moving_hit = decode_slot(pull_moving, pull_moving_slot);

  always_comb begin
    response_completes = 1'b0;
    case (response_kind)
      RESULT_DONE: response_completes = 1'b1;
      RESULT_FAILED: response_completes = 1'b1;
      RESULT_MEMORY: response_completes = !is_read(command[response_tag[SLOT_INDEX_WIDTH-1:0]])
                                        && (command[response_tag[SLOT_INDEX_WIDTH-1:0]] != COMMAND_DMA_WR);
      default: response_completes = 1'b0;
    endcase
  end

  always_comb begin
    for (int slot = 0; slot < SNOOP_SLOTS; slot++) begin
      completing[slot] = (response_hit[slot] && response_completes)
                      || (pull_done_hit[slot] && (command[slot] == COMMAND_DMA_RD));
    end
  end

  assign leaving = completing | read_moving_hit | write_moving_hit | pull_moving_hit;

  // stage 3: match against the tail element of the line in all three tables
  logic                     granted_new;
  logic [SNOOP_SLOTS-1:0]   slot_hit;
  logic [TRACKER_DEPTH-1:0] entry_hit;
  logic [RETURN_ROWS-1:0]   row_hit;
  logic                     bypass;
  logic [SNOOP_SLOTS-1:0]   slot_hit_next;
  logic [TRACKER_DEPTH-1:0] entry_hit_next;
  logic [RETURN_ROWS-1:0]   row_hit_next;

  assign granted_new = granted_valid && !granted_reentry;

  always_comb begin
    for (int slot = 0; slot < SNOOP_SLOTS; slot++) begin
      slot_hit[slot] = valid[slot] && tail[slot] && (slot_address[slot] == granted_address);
    end
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      entry_hit[entry] = entry_match[entry] && (entry_address[entry] == granted_address);
    end
    for (int line = 0; line < RETURN_ROWS; line++) begin
      row_hit[line] = row_match[line] && (row_address[line] == granted_address);
    end
  end

  assign bypass = match_valid && match_new && (match_address == granted_address);

  // An element that completes now is not hit, and one that moves now is hit
  // at the place it moves to.
  always_comb begin
    slot_hit_next = slot_hit & ~leaving;
    entry_hit_next = (entry_hit & ~entry_completing & ~decode_entry(entry_move_valid, entry_move_id))
                   | decode_entry(|(slot_hit & read_moving_hit), read_moving_id)
                   | decode_entry(|(slot_hit & write_moving_hit), write_moving_id);
    row_hit_next = (row_hit & ~row_completing)
                 | decode_row(entry_move_valid && entry_hit[entry_move_id], entry_move_row)
                 | decode_row(|(slot_hit & pull_moving_hit), pull_moving_row);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      match_new <= 1'b0;
      match_bypass <= 1'b0;
      match_slot_hit <= '0;
      match_entry_hit <= '0;
      match_row_hit <= '0;
    end else begin
      match_valid <= granted_valid;
      match_new <= granted_new;
      match_bypass <= granted_new && bypass;
      match_slot_hit <= (granted_new && !bypass) ? slot_hit_next : '0;
      match_entry_hit <= (granted_new && !bypass) ? entry_hit_next : '0;
      match_row_hit <= (granted_new && !bypass) ? row_hit_next : '0;
    end
  end

  always_ff @(posedge clk) begin
    match_tag <= granted_tag[SLOT_INDEX_WIDTH-1:0];
    match_index <= granted_index;
    if (granted_reentry) begin
      match_address <= slot_address[granted_tag[SLOT_INDEX_WIDTH-1:0]];
      match_command <= command[granted_tag[SLOT_INDEX_WIDTH-1:0]];
      match_source <= source[granted_tag[SLOT_INDEX_WIDTH-1:0]];
    end else begin
      match_address <= granted_address;
      match_command <= granted_command;
      match_source <= granted_source;
    end
  end

  // stage 4: allocate, then snoop or wait
  logic [SNOOP_SLOTS-1:0]      usable;
  logic [SLOT_INDEX_WIDTH-1:0] free_index;
  logic                        linked_now;
  logic                        predecessor_completes;
  logic                        wait_now;
  logic                        allocating;
  logic                        snooping;
  logic [SNOOP_SLOTS-1:0]      allocate_onehot;
  logic [SNOOP_SLOTS-1:0]      target_slot;
  logic [SNOOP_SLOTS-1:0]      link_slot;

  always_comb begin
    for (int slot = 0; slot < SNOOP_SLOTS; slot++) begin
      usable[slot] = !valid[slot] && (match_source[3] || !fill_pending[slot][match_source[2:0]]);
    end
  end

  assign free_index = lowest_slot(usable);
  assign target_slot = match_bypass ? decode_slot(1'b1, last_allocated) : match_slot_hit;
  assign linked_now = (|target_slot) || (|match_entry_hit) || (|match_row_hit);
  assign predecessor_completes = (|(match_slot_hit & completing))
                              || (|(match_entry_hit & entry_completing))
                              || (|(match_row_hit & row_completing));
  assign wait_now = linked_now && !predecessor_completes;
  assign allocating = match_valid && match_new;
  assign snooping = match_valid && !(match_new && wait_now);
  assign allocate_onehot = decode_slot(allocating, free_index);

  // The link goes where the predecessor is at the end of this cycle.
  logic link_now;

  assign link_now = allocating && wait_now;
  assign link_successor = free_index;

  always_comb begin
    link_slot = link_now ? (target_slot & ~leaving) : '0;
    link_entry = link_now ? (match_entry_hit & ~decode_entry(entry_move_valid, entry_move_id)) : '0;
    link_row = link_now ? match_row_hit : '0;
    if (link_now) begin
      link_entry = link_entry
                 | decode_entry(|(target_slot & read_moving_hit), read_moving_id)
                 | decode_entry(|(target_slot & write_moving_hit), write_moving_id);
      link_row = link_row
               | decode_row(|(match_entry_hit & decode_entry(entry_move_valid, entry_move_id)), entry_move_row)
               | decode_row(|(target_slot & pull_moving_hit), pull_moving_row);
    end
  end

  assign allocate_valid = allocating;
  assign allocate_waiting = wait_now;
  assign allocate_tag = TAG_WIDTH'(free_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_valid <= 1'b0;
      snoop_address <= '0;
      snoop_command <= '0;
      snoop_tag <= '0;
      snoop_source <= '0;
      last_allocated <= '0;
    end else begin
      snoop_valid <= snooping;
      if (snooping) begin
        snoop_address <= match_address;
        snoop_command <= match_command;
        snoop_tag <= TAG_WIDTH'(match_new ? free_index : match_tag);
        snoop_source <= match_source;
      end
      if (allocating) begin
        last_allocated <= free_index;
      end
    end
  end

  // fields written at allocation, behind one clock gate per slot
  for (genvar slot = 0; slot < SNOOP_SLOTS; slot++) begin : g_field
    logic                          field_clock;
    logic [LINE_ADDRESS_WIDTH-1:0] stored_address;
    logic [SOURCE_WIDTH-1:0]       stored_source;
    logic [2:0]                    stored_index;

    iocu_clock_gate u_field_gate (
      .clk       (clk),
      .enable    (allocate_onehot[slot]),
      .scan_en   (scan_en),
      .gated_clk (field_clock)
    );

    always_ff @(posedge field_clock) begin
      stored_address <= match_address;
      stored_source <= match_source;
      stored_index <= match_index;
    end

    assign slot_address[slot] = stored_address;
    assign source[slot] = stored_source;
    assign line_index[slot] = stored_index;
  end

  assign slot_command = command;
  assign slot_source = source;
  assign slot_index = line_index;
  assign slot_tail = tail;
  assign slot_linked = linked;
  assign slot_successor = successor;

  // pull queue in combined-response order
  localparam int PULL_QUEUE_DEPTH = SNOOP_SLOTS;

  logic [PULL_QUEUE_DEPTH-1:0][SLOT_INDEX_WIDTH-1:0] pull_queue;
  logic [SLOT_INDEX_WIDTH-1:0]                       pull_head;
  logic [SLOT_INDEX_WIDTH-1:0]                       pull_tail;
  logic [SLOT_INDEX_WIDTH:0]                         pull_count;
  logic [1:0]                                        pull_spacing;
  logic                                              pull_push;
  logic [SLOT_INDEX_WIDTH-1:0]                       pull_head_tag;
  logic                                              pull_head_to_slot;
  logic                                              pull_pop;
  logic [SNOOP_SLOTS-1:0]                            pull_row_take;

  assign pull_push = response_valid && (response_kind == RESULT_INTERVENTION);
  assign pull_head_tag = pull_queue[pull_head];
  assign pull_head_to_slot = (command[pull_head_tag] == COMMAND_WB) || (command[pull_head_tag] == COMMAND_DMA_WR);

  // Pulls into a return row wait for a free row and for the data path's
  // memory beat queue to drain, because memory beats and pulled beats share
  // that SRAM's write port. Reads to memory stop meanwhile, so that the queue
  // drains within a round trip and the rows that come free stay free.
  assign pull_pop = (pull_count != '0) && (pull_spacing == 2'd0)
                 && (pull_head_to_slot || (return_pull_allowed && pull_row_available));
  assign row_pull_waiting = (pull_count != '0) && !pull_head_to_slot;

  assign pull_issue_valid = pull_pop;
  assign pull_issue_tag = pull_head_tag;
  assign pull_issue_to_slot = pull_head_to_slot;
  assign pull_issue_slot = intervention[pull_head_tag];
  assign pull_issue_row = pull_row;
  assign pull_row_take = decode_slot(pull_pop && !pull_head_to_slot, pull_head_tag);

  always_ff @(posedge clk) begin
    if (pull_push) begin
      pull_queue[pull_tail] <= response_tag[SLOT_INDEX_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_head <= '0;
      pull_tail <= '0;
      pull_count <= '0;
      pull_spacing <= '0;
      pull_valid <= 1'b0;
      pull_core <= '0;
      pull_tag <= '0;
    end else begin
      if (pull_push) begin
        pull_tail <= pull_tail + 1'b1;
      end
      if (pull_pop) begin
        pull_head <= pull_head + 1'b1;
      end
      pull_count <= pull_count + (SLOT_INDEX_WIDTH + 1)'(pull_push) - (SLOT_INDEX_WIDTH + 1)'(pull_pop);
      if (pull_pop) begin
        pull_spacing <= 2'd3;
      end else if (pull_spacing != 2'd0) begin
        pull_spacing <= pull_spacing - 1'b1;
      end
      pull_valid <= pull_pop;
      if (pull_pop) begin
        pull_core <= dirty_core[pull_head_tag];
        pull_tag <= TAG_WIDTH'(pull_head_tag);
      end
    end
  end

  // memory reads and writes, round-robin among the ready slots
  logic [SLOT_INDEX_WIDTH-1:0] read_pointer;
  logic [SLOT_INDEX_WIDTH-1:0] write_pointer;
  logic [SLOT_INDEX_WIDTH-1:0] read_pick;
  logic [SLOT_INDEX_WIDTH-1:0] write_pick;
  logic [SNOOP_SLOTS-1:0]      read_candidates;
  logic [SNOOP_SLOTS-1:0]      write_candidates;

  // A slot whose AR or AW register was loaded in the last cycle moves on in
  // this one, so it is no longer offered. Its ready bit clears as it leaves,
  // which keeps the memory port's pins out of this logic.
  assign read_candidates = read_ready & ~read_moving_hit;
  assign read_pick = pick_round_robin(read_candidates, read_pointer);
  assign read_request_valid = |read_candidates;
  assign read_request_slot = read_pick;
  assign read_request_address = slot_address[read_pick];

  assign write_candidates = write_ready & ~write_moving_hit;
  assign write_pick = pick_round_robin(write_candidates, write_pointer);
  assign write_request_valid = |write_candidates;
  assign write_request_slot = write_pick;
  assign write_request_address = slot_address[write_pick];

  // the write engine takes the line as its slot moves to the tracker
  assign write_command_use_slot = pulled[write_moving_slot];
  assign write_command_slot = intervention[write_moving_slot];
  assign write_command_use_buffer = command[write_moving_slot] == COMMAND_DMA_WR;
  assign write_command_row = WRITE_ROW_WIDTH'(source[write_moving_slot][2:0]) * WRITE_ROW_WIDTH'(WRITE_SLOTS) + WRITE_ROW_WIDTH'(line_index[write_moving_slot]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      if (read_moving) begin
        read_pointer <= read_moving_slot + 1'b1;
      end
      if (write_moving) begin
        write_pointer <= write_moving_slot + 1'b1;
      end
    end
  end

  // failed DMA lines go back to their ports
  logic [SLOT_INDEX_WIDTH-1:0] response_index;

  assign response_index = response_tag[SLOT_INDEX_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_valid <= 1'b0;
      fail_port <= '0;
      fail_write <= 1'b0;
      fail_index <= '0;
    end else begin
      fail_valid <= response_valid && (response_kind == RESULT_FAILED) && source[response_index][3];
      fail_port <= source[response_index][2:0];
      fail_write <= command[response_index] == COMMAND_DMA_WR;
      fail_index <= line_index[response_index];
    end
  end

  // wake-ups, from the slots and from the other tables
  logic [SNOOP_SLOTS-1:0] wake_all;

  always_comb begin
    wake_all = wake;
    for (int slot = 0; slot < SNOOP_SLOTS; slot++) begin
      if (completing[slot] && linked[slot]) begin
        wake_all = wake_all | decode_slot(1'b1, successor[slot]);
      end
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      tail <= '0;
      linked <= '0;
      successor <= '0;
      held <= '0;
      command <= '0;
      pulled <= '0;
      dirty_core <= '0;
      intervention <= '0;
      row <= '0;
      read_ready <= '0;
      write_ready <= '0;
      fill_pending <= '0;
    end else begin
      for (int slot = 0; slot < SNOOP_SLOTS; slot++) begin
        if (wake_all[slot]) begin
          held[slot] <= 1'b0;
        end

        if (read_moving_hit[slot]) begin
          read_ready[slot] <= 1'b0;
        end
        if (write_moving_hit[slot]) begin
          write_ready[slot] <= 1'b0;
        end
        if (pull_row_take[slot]) begin
          row[slot] <= pull_row;
        end

        // combined response
        if (response_hit[slot]) begin
          case (response_kind)
            RESULT_RETRY: begin
              if (response_convert) begin
                command[slot] <= COMMAND_RDX;
              end
            end
            RESULT_MEMORY: begin
              if (is_read(command[slot])) begin
                read_ready[slot] <= 1'b1;
              end
              if (command[slot] == COMMAND_DMA_WR) begin
                write_ready[slot] <= 1'b1;
              end
            end
            RESULT_INTERVENTION: begin
              pulled[slot] <= 1'b1;
              dirty_core[slot] <= response_core;
              intervention[slot] <= response_slot;
              if (command[slot] == COMMAND_UPG) begin
                command[slot] <= COMMAND_RDX;
              end
            end
            default: begin
            end
          endcase
        end

        if (pull_done_hit[slot] && ((command[slot] == COMMAND_WB) || (command[slot] == COMMAND_DMA_WR))) begin
          write_ready[slot] <= 1'b1;
        end

        // A core read that leaves its slot holds its tag for that core until
        // its fill has left.
        if ((read_moving_hit[slot] || pull_moving_hit[slot]) && is_core_read(command[slot])) begin
          fill_pending[slot][source[slot][2:0]] <= 1'b1;
        end
        if (fill_done_valid && (fill_done_tag[SLOT_INDEX_WIDTH-1:0] == SLOT_INDEX_WIDTH'(slot))) begin
          fill_pending[slot][fill_done_core] <= 1'b0;
        end

        if (leaving[slot]) begin
          valid[slot] <= 1'b0;
          linked[slot] <= 1'b0;
          tail[slot] <= 1'b0;
        end

        if (link_slot[slot]) begin
          tail[slot] <= 1'b0;
          linked[slot] <= 1'b1;
          successor[slot] <= link_successor;
        end

        // new slot
        if (allocate_onehot[slot]) begin
          valid[slot] <= 1'b1;
          tail[slot] <= 1'b1;
          linked[slot] <= 1'b0;
          held[slot] <= wait_now;
          command[slot] <= match_command;
          pulled[slot] <= 1'b0;
          read_ready[slot] <= 1'b0;
          write_ready[slot] <= 1'b0;
        end
      end
    end
  end

  // admission, registered one cycle ahead of the grant that uses it
  logic [CORES-1:0][SNOOP_SLOTS-1:0] core_usable;

  always_comb begin
    for (int core = 0; core < CORES; core++) begin
      for (int slot = 0; slot < SNOOP_SLOTS; slot++) begin
        core_usable[core][slot] = !valid[slot] && !fill_pending[slot][core];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requester_allowed <= '0;
    end else begin
      for (int core = 0; core < CORES; core++) begin
        requester_allowed[core] <= count_slots(core_usable[core]) >= 5'(GRANT_SLOTS);
      end
      requester_allowed[CORES] <= count_slots(~valid) >= 5'(GRANT_SLOTS);
    end
  end

endmodule
