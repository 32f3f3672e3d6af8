// Arbiter of the coherent bus address. Each core's requests wait in a buffer of
// CORE_CREDITS slots written from the pins, and a grant frees its slot and
// returns the credit. A re-entering transaction wins over new requests, which go
// weighted round-robin over the eight cores and the DMA queue. While the
// requester whose turn it is lacks free snoop slots, no new request is granted,
// so the turn order holds whatever fills a core owes. A granted buffer slot is
// read by stage 3 in the next cycle, before the core can refill it.

module iocu_arbiter
  import iocu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // core requests at the pins
  input  logic [CORES-1:0]                        core_request_valid,
  input  logic [CORES-1:0][LINE_ADDRESS_WIDTH-1:0] core_request_address,
  input  logic [CORES-1:0][1:0]                   core_request_command,
  output logic [CORES-1:0]                        core_credit,

  // DMA queue
  input  logic                                    dma_request_valid,
  output logic                                    dma_grant,
  input  logic [LINE_ADDRESS_WIDTH-1:0]           dma_granted_address,
  input  logic                                    dma_granted_write,
  input  logic [2:0]                              dma_granted_port,
  input  logic [2:0]                              dma_granted_slot,

  // re-entering transaction
  input  logic                                    reentry_valid,
  input  logic [TAG_WIDTH-1:0]                    reentry_tag,

  // weights
  input  logic [31:0]                             core_weight,
  input  logic [3:0]                              dma_weight,

  // requesters that stage 4 will find a slot for
  input  logic [CORES:0]                          requester_allowed,

  // grant register and address mux
  output logic                                    granted_valid,
  output logic                                    granted_reentry,
  output logic [TAG_WIDTH-1:0]                    granted_tag,
  output logic [LINE_ADDRESS_WIDTH-1:0]           granted_address,
  output logic [2:0]                              granted_command,
  output logic [SOURCE_WIDTH-1:0]                 granted_source,
  output logic [2:0]                              granted_write_slot
);

  localparam int REQUESTERS = CORES + 1;
  localparam int DMA_INDEX = CORES;
  localparam int BUFFER_INDEX_WIDTH = (CORE_CREDITS > 1) ? $clog2(CORE_CREDITS) : 1;
  localparam int OCCUPANCY_WIDTH = $clog2(CORE_CREDITS + 1);

  // core request buffers
  logic [CORES-1:0][CORE_CREDITS-1:0][LINE_ADDRESS_WIDTH-1:0] buffer_address;
  logic [CORES-1:0][CORE_CREDITS-1:0][1:0]                    buffer_command;
  logic [CORES-1:0][BUFFER_INDEX_WIDTH-1:0]                   buffer_write;
  logic [CORES-1:0][BUFFER_INDEX_WIDTH-1:0]                   buffer_read;
  logic [CORES-1:0][OCCUPANCY_WIDTH-1:0]                      buffer_occupancy;

  function automatic logic [BUFFER_INDEX_WIDTH-1:0] next_index(input logic [BUFFER_INDEX_WIDTH-1:0] index);
    if (index == BUFFER_INDEX_WIDTH'(CORE_CREDITS - 1)) begin
      next_index = '0;
    end else begin
      next_index = index + 1'b1;
    end
  endfunction

  // requesters
  logic [REQUESTERS-1:0] requesting;

  always_comb begin
    for (int core = 0; core < CORES; core++) begin
      requesting[core] = buffer_occupancy[core] != '0;
    end
    requesting[DMA_INDEX] = dma_request_valid;
  end

  // weighted round-robin
  logic [3:0] turn_owner;
  logic [3:0] turn_count;
  logic       turn_valid;
  logic [3:0] owner_weight;
  logic       keep_turn;
  logic [3:0] next_owner;
  logic [3:0] winner;
  logic       grant_new;
  logic       grant_reentry;

  always_comb begin
    if (turn_owner == 4'(DMA_INDEX)) begin
      owner_weight = dma_weight;
    end else begin
      owner_weight = core_weight[4*turn_owner[2:0] +: 4];
    end
  end

  // next requester after the owner, in core order then the DMA queue
  always_comb begin
    logic found;
    found = 1'b0;
    next_owner = '0;
    for (int index = 0; index < REQUESTERS; index++) begin
      if (!found && requesting[index] && (4'(index) > turn_owner)) begin
        next_owner = 4'(index);
        found = 1'b1;
      end
    end
    for (int index = 0; index < REQUESTERS; index++) begin
      if (!found && requesting[index]) begin
        next_owner = 4'(index);
        found = 1'b1;
      end
    end
  end

  // widened so that an owner code past the last requester reads 0, not X
  logic [15:0] requesting_by_code;
  logic [15:0] allowed_by_code;

  assign requesting_by_code = 16'(requesting);
  assign allowed_by_code = 16'(requester_allowed);
  assign keep_turn = turn_valid && requesting_by_code[turn_owner] && (turn_count < owner_weight);
  assign winner = keep_turn ? turn_owner : next_owner;

  assign grant_reentry = reentry_valid;
  assign grant_new = !reentry_valid && (|requesting) && allowed_by_code[winner];
  assign dma_grant = grant_new && (winner == 4'(DMA_INDEX));

  logic [CORES-1:0] core_grant;

  always_comb begin
    for (int core = 0; core < CORES; core++) begin
      core_grant[core] = grant_new && (winner == 4'(core));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_owner <= 4'(DMA_INDEX);
      turn_count <= '0;
      turn_valid <= 1'b0;
    end else if (grant_new) begin
      turn_owner <= winner;
      turn_valid <= 1'b1;
      if (keep_turn) begin
        turn_count <= turn_count + 1'b1;
      end else begin
        turn_count <= '0;
      end
    end
  end

  // buffers
  always_ff @(posedge clk) begin
    for (int core = 0; core < CORES; core++) begin
      if (core_request_valid[core]) begin
        buffer_address[core][buffer_write[core]] <= core_request_address[core];
        buffer_command[core][buffer_write[core]] <= core_request_command[core];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_occupancy <= '0;
    end else begin
      for (int core = 0; core < CORES; core++) begin
        if (core_request_valid[core]) begin
          buffer_write[core] <= next_index(buffer_write[core]);
        end
        if (core_grant[core]) begin
          buffer_read[core] <= next_index(buffer_read[core]);
        end
        buffer_occupancy[core] <= buffer_occupancy[core] + OCCUPANCY_WIDTH'(core_request_valid[core]) - OCCUPANCY_WIDTH'(core_grant[core]);
      end
    end
  end

  // credits: CORE_CREDITS cycles of credit after reset, then one per grant
  logic [OCCUPANCY_WIDTH-1:0] startup_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup_credits <= OCCUPANCY_WIDTH'(CORE_CREDITS);
      core_credit <= '0;
    end else begin
      core_credit <= core_grant | {CORES{startup_credits != '0}};
      if (startup_credits != '0) begin
        startup_credits <= startup_credits - 1'b1;
      end
    end
  end

  // grant register
  logic                          granted_dma;
  logic [2:0]                    granted_core;
  logic [BUFFER_INDEX_WIDTH-1:0] granted_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_valid <= 1'b0;
      granted_reentry <= 1'b0;
      granted_dma <= 1'b0;
      granted_core <= '0;
      granted_buffer <= '0;
      granted_tag <= '0;
    end else begin
      granted_valid <= grant_reentry || grant_new;
      granted_reentry <= grant_reentry;
      granted_dma <= winner == 4'(DMA_INDEX);
      granted_core <= winner[2:0];
      granted_buffer <= buffer_read[winner[2:0]];
      granted_tag <= reentry_tag;
    end
  end

  // address mux
  always_comb begin
    if (granted_dma) begin
      granted_address = dma_granted_address;
      granted_command = dma_granted_write ? COMMAND_DMA_WR : COMMAND_DMA_RD;
      granted_source = {1'b1, dma_granted_port};
      granted_write_slot = dma_granted_slot;
    end else begin
      granted_address = buffer_address[granted_core][granted_buffer];
      granted_command = {1'b0, buffer_command[granted_core][granted_buffer]};
      granted_source = {1'b0, granted_core};
      granted_write_slot = '0;
    end
  end

endmodule
