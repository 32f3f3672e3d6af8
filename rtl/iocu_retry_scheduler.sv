// Retry scheduler. Every snoop slot that must be snooped again, because it was
// retried or because it waited behind another transaction of its line, is
// pending here. A retried slot becomes eligible when its backoff of min(4k,
// BACKOFF_CAP) cycles after the k-th retry has run out, a waiting slot when its
// predecessor has woken it, and one eligible slot a cycle is offered to the
// arbiter.

module iocu_retry_scheduler
  import iocu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // configuration
  input  logic [3:0]                retry_limit,
  input  logic [7:0]                backoff_cap,

  // snoop slots
  input  logic [SNOOP_SLOTS-1:0]  waiting,
  input  logic                      allocate_valid,
  input  logic [TAG_WIDTH-1:0]      allocate_tag,
  input  logic                      allocate_waiting,

  // combined response
  input  logic                      response_valid,
  input  logic [TAG_WIDTH-1:0]      response_tag,
  input  logic [2:0]                response_kind,
  input  logic                      response_counted,

  // arbiter
  output logic                      reentry_valid,
  output logic [TAG_WIDTH-1:0]      reentry_tag,

  // combiner
  output logic [SNOOP_SLOTS-1:0]  retry_exhausted
);

  // Every retry, counted or not, lengthens the backoff, so the wait after the
  // k-th retry holds whichever way k is counted. Only counted retries approach
  // the limit. The total saturates where 4k passes the largest cap.
  localparam int TOTAL_WIDTH = 7;
  localparam logic [TOTAL_WIDTH-1:0] TOTAL_MAXIMUM = 7'd64;

  logic [SNOOP_SLOTS-1:0]                   pending;
  logic [SNOOP_SLOTS-1:0][3:0]              counted_retries;
  logic [SNOOP_SLOTS-1:0][TOTAL_WIDTH-1:0]  total_retries;
  logic [SNOOP_SLOTS-1:0][7:0]              backoff;
  logic [SLOT_INDEX_WIDTH-1:0]                pointer;

  function automatic logic [SLOT_INDEX_WIDTH-1:0] lowest_set(input logic [SNOOP_SLOTS-1:0] vector);
    lowest_set = '0;
    for (int index = SNOOP_SLOTS - 1; index >= 0; index--) begin
      if (vector[index]) begin
        lowest_set = SLOT_INDEX_WIDTH'(index);
      end
    end
  endfunction

  // eligibility
  logic [SNOOP_SLOTS-1:0] eligible;
  logic [SNOOP_SLOTS-1:0] eligible_upper;
  logic [SLOT_INDEX_WIDTH-1:0] pick;
  logic                     pick_valid;

  always_comb begin
    for (int entry = 0; entry < SNOOP_SLOTS; entry++) begin
      eligible[entry] = pending[entry] && !waiting[entry] && (backoff[entry] == 8'd0);
      retry_exhausted[entry] = counted_retries[entry] >= retry_limit;
    end
  end

  assign eligible_upper = eligible & ({SNOOP_SLOTS{1'b1}} << pointer);
  assign pick = (|eligible_upper) ? lowest_set(eligible_upper) : lowest_set(eligible);
  assign pick_valid = |eligible;

  // backoff of the retry now being answered
  logic [TOTAL_WIDTH-1:0] next_total;
  logic [TOTAL_WIDTH+1:0] scaled_backoff;
  logic [7:0]             retry_backoff;
  logic                   retried;

  assign retried = response_valid && (response_kind == RESULT_RETRY);
  assign next_total = (total_retries[response_tag[SLOT_INDEX_WIDTH-1:0]] == TOTAL_MAXIMUM) ? TOTAL_MAXIMUM : total_retries[response_tag[SLOT_INDEX_WIDTH-1:0]] + 1'b1;
  assign scaled_backoff = {next_total, 2'b00};
  assign retry_backoff = (scaled_backoff > (TOTAL_WIDTH + 2)'(backoff_cap)) ? backoff_cap : scaled_backoff[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      counted_retries <= '0;
      total_retries <= '0;
      backoff <= '0;
      pointer <= '0;
      reentry_valid <= 1'b0;
      reentry_tag <= '0;
    end else begin
      for (int entry = 0; entry < SNOOP_SLOTS; entry++) begin
        if (backoff[entry] != 8'd0) begin
          backoff[entry] <= backoff[entry] - 1'b1;
        end
      end

      // The arbiter grants a re-entry in the cycle it is offered, so it
      // leaves the pending set as it is offered.
      reentry_valid <= pick_valid;
      if (pick_valid) begin
        reentry_tag <= TAG_WIDTH'(pick);
        pending[pick] <= 1'b0;
        pointer <= pick + 1'b1;
      end

      if (retried) begin
        pending[response_tag[SLOT_INDEX_WIDTH-1:0]] <= 1'b1;
        total_retries[response_tag[SLOT_INDEX_WIDTH-1:0]] <= next_total;
        backoff[response_tag[SLOT_INDEX_WIDTH-1:0]] <= retry_backoff;
        if (response_counted && (counted_retries[response_tag[SLOT_INDEX_WIDTH-1:0]] != 4'hF)) begin
          counted_retries[response_tag[SLOT_INDEX_WIDTH-1:0]] <= counted_retries[response_tag[SLOT_INDEX_WIDTH-1:0]] + 1'b1;
        end
      end

      if (allocate_valid) begin
        pending[allocate_tag[SLOT_INDEX_WIDTH-1:0]] <= allocate_waiting;
        counted_retries[allocate_tag[SLOT_INDEX_WIDTH-1:0]] <= '0;
        total_retries[allocate_tag[SLOT_INDEX_WIDTH-1:0]] <= '0;
        backoff[allocate_tag[SLOT_INDEX_WIDTH-1:0]] <= '0;
      end
    end
  end

endmodule
