// Snoop combiner. The snoop's tag, command and requester ride a delay line to
// the cycle after the eight responses are registered, the responses are combined
// in one cycle, and the result is registered once more before it leaves, so the
// combined response is at the pins SNOOP_WINDOW + RESPONSE_DELAY cycles after its
// snoop. The last cycle also claims an intervention slot for a pulled line that
// goes to memory, and turns the response into an uncounted retry if none is free.

module iocu_snoop_combiner
  import iocu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // snoop at the pins
  input  logic                          snoop_valid,
  input  logic [TAG_WIDTH-1:0]          snoop_tag,
  input  logic [2:0]                    snoop_command,
  input  logic [SOURCE_WIDTH-1:0]       snoop_source,

  // core answers
  input  logic [CORES-1:0][1:0]         core_snoop_response,

  // retry limit and intervention slots
  input  logic [SNOOP_SLOTS-1:0]        retry_exhausted,
  input  logic                          slot_available,
  input  logic [SLOT_WIDTH-1:0]         free_slot,
  output logic                          slot_allocate,

  // combined response
  output logic                          response_valid,
  output logic [TAG_WIDTH-1:0]          response_tag,
  output logic [2:0]                    response_kind,
  output logic                          response_shared,
  output logic [2:0]                    response_core,
  output logic [SLOT_WIDTH-1:0]         response_slot,
  output logic                          response_convert,
  output logic                          response_counted,

  // statistics
  output logic                          retry_event,
  output logic                          fail_event
);

  // snoop delay line, stage k holds the snoop in cycle t + 1 + k
  logic [SNOOP_WINDOW:0]                    window_valid;
  logic [SNOOP_WINDOW:0][TAG_WIDTH-1:0]     window_tag;
  logic [SNOOP_WINDOW:0][2:0]               window_command;
  logic [SNOOP_WINDOW:0][SOURCE_WIDTH-1:0]  window_source;
  logic                                     window_exhausted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= '0;
    end else begin
      window_valid <= {window_valid[SNOOP_WINDOW-1:0], snoop_valid};
    end
  end

  always_ff @(posedge clk) begin
    window_tag <= {window_tag[SNOOP_WINDOW-1:0], snoop_tag};
    window_command <= {window_command[SNOOP_WINDOW-1:0], snoop_command};
    window_source <= {window_source[SNOOP_WINDOW-1:0], snoop_source};
    window_exhausted <= retry_exhausted[window_tag[SNOOP_WINDOW-1][SLOT_INDEX_WIDTH-1:0]];
  end

  // responses registered at the end of cycle t + SNOOP_WINDOW
  logic [CORES-1:0][1:0] sampled_response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled_response <= '0;
    end else begin
      sampled_response <= core_snoop_response;
    end
  end

  // combine
  logic [2:0]              command;
  logic [SOURCE_WIDTH-1:0] source;
  logic                    requester_is_core;
  logic [CORES-1:0]        is_requester;
  logic [1:0]              requester_response;
  logic                    any_retry;
  logic                    convert;
  logic [CORES-1:0]        dirty;
  logic [2:0]              dirty_core;
  logic                    clean_other;
  logic                    done;
  logic [2:0]              kind;
  logic                    counted;

  assign command = window_command[SNOOP_WINDOW];
  assign source = window_source[SNOOP_WINDOW];
  assign requester_is_core = !source[3];
  assign requester_response = requester_is_core ? sampled_response[source[2:0]] : SNOOP_MISS;

  always_comb begin
    any_retry = 1'b0;
    clean_other = 1'b0;
    dirty_core = '0;
    for (int core = 0; core < CORES; core++) begin
      is_requester[core] = requester_is_core && (source[2:0] == 3'(core));
      any_retry = any_retry || (sampled_response[core] == SNOOP_RETRY);
      clean_other = clean_other || ((sampled_response[core] == SNOOP_CLEAN) && !is_requester[core]);
      if (command == COMMAND_WB) begin
        dirty[core] = (sampled_response[core] == SNOOP_DIRTY) && is_requester[core];
      end else begin
        dirty[core] = (sampled_response[core] == SNOOP_DIRTY) && !is_requester[core];
      end
    end
    for (int core = CORES - 1; core >= 0; core--) begin
      if (dirty[core]) begin
        dirty_core = 3'(core);
      end
    end
  end

  assign convert = requester_is_core && (command == COMMAND_UPG) && (requester_response == SNOOP_MISS);
  assign done = requester_is_core && (((command == COMMAND_WB) && (requester_response == SNOOP_MISS))
                                   || ((command == COMMAND_UPG) && (requester_response == SNOOP_CLEAN)));

  always_comb begin
    counted = 1'b0;
    if (any_retry) begin
      kind = window_exhausted ? RESULT_FAILED : RESULT_RETRY;
      counted = !window_exhausted;
    end else if (convert) begin
      kind = RESULT_RETRY;
    end else if (|dirty) begin
      kind = RESULT_INTERVENTION;
    end else if (done) begin
      kind = RESULT_DONE;
    end else begin
      kind = RESULT_MEMORY;
    end
  end

  // combined register, cycle t + SNOOP_WINDOW + 2
  logic                 combined_valid;
  logic [TAG_WIDTH-1:0] combined_tag;
  logic [2:0]           combined_command;
  logic [2:0]           combined_kind;
  logic                 combined_shared;
  logic [2:0]           combined_core;
  logic                 combined_convert;
  logic                 combined_counted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combined_valid <= 1'b0;
    end else begin
      combined_valid <= window_valid[SNOOP_WINDOW];
    end
  end

  always_ff @(posedge clk) begin
    combined_tag <= window_tag[SNOOP_WINDOW];
    combined_command <= command;
    combined_kind <= kind;
    combined_shared <= clean_other;
    combined_core <= dirty_core;
    combined_convert <= convert && !any_retry;
    combined_counted <= counted;
  end

  // intervention slot for a line that goes to memory
  // A pulled line of a writeback or DMA write needs a slot until memory has
  // taken it. Without one the transaction is retried, and the retry is not
  // counted against the limit because no core caused it.
  logic needs_slot;
  logic slot_missing;

  assign needs_slot = (combined_kind == RESULT_INTERVENTION) && ((combined_command == COMMAND_WB) || (combined_command == COMMAND_DMA_WR));
  assign slot_missing = needs_slot && !slot_available;
  assign slot_allocate = combined_valid && needs_slot && slot_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_tag <= '0;
      response_kind <= '0;
      response_shared <= 1'b0;
      response_core <= '0;
      response_slot <= '0;
      response_convert <= 1'b0;
      response_counted <= 1'b0;
    end else begin
      response_valid <= combined_valid;
      response_tag <= combined_tag;
      response_kind <= slot_missing ? RESULT_RETRY : combined_kind;
      response_shared <= combined_shared;
      response_core <= combined_core;
      response_slot <= free_slot;
      response_convert <= combined_convert;
      response_counted <= combined_counted;
    end
  end

  assign retry_event = response_valid && (response_kind == RESULT_RETRY);
  assign fail_event = response_valid && (response_kind == RESULT_FAILED);

endmodule
