// DMA queue. Line requests of the six ports are taken round-robin into a queue
// of two slots, whose head is the DMA requester of the arbiter. A granted slot
// keeps its contents through the next cycle for the tracker's address mux,
// because a slot freed by a grant is refilled one cycle later at the earliest.

module iocu_dma_queue
  import iocu_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  // port line requests
  input  logic [DMA_PORTS-1:0]                        line_valid,
  output logic [DMA_PORTS-1:0]                        line_ready,
  input  logic [DMA_PORTS-1:0]                        line_write,
  input  logic [DMA_PORTS-1:0][LINE_ADDRESS_WIDTH-1:0] line_address,
  input  logic [DMA_PORTS-1:0][2:0]                   line_slot,

  // arbiter
  output logic                                        request_valid,
  input  logic                                        grant,
  output logic [LINE_ADDRESS_WIDTH-1:0]               granted_address,
  output logic                                        granted_write,
  output logic [2:0]                                  granted_port,
  output logic [2:0]                                  granted_slot
);

  localparam int QUEUE_DEPTH = 2;

  logic [QUEUE_DEPTH-1:0][LINE_ADDRESS_WIDTH-1:0] queue_address;
  logic [QUEUE_DEPTH-1:0]                         queue_write;
  logic [QUEUE_DEPTH-1:0][2:0]                    queue_port;
  logic [QUEUE_DEPTH-1:0][2:0]                    queue_slot;
  logic                                           queue_head;
  logic                                           queue_tail;
  logic [1:0]                                     queue_count;
  logic                                           granted_index;

  // port selection, round-robin after the last port taken
  logic [2:0] last_port;
  logic [2:0] chosen_port;
  logic       chosen_valid;
  logic       room;
  logic       take;

  always_comb begin
    logic found;
    found = 1'b0;
    chosen_port = '0;
    for (int port = 0; port < DMA_PORTS; port++) begin
      if (!found && line_valid[port] && (3'(port) > last_port)) begin
        chosen_port = 3'(port);
        found = 1'b1;
      end
    end
    for (int port = 0; port < DMA_PORTS; port++) begin
      if (!found && line_valid[port]) begin
        chosen_port = 3'(port);
        found = 1'b1;
      end
    end
    chosen_valid = found;
  end

  assign room = queue_count != 2'(QUEUE_DEPTH);
  assign take = room && chosen_valid;

  always_comb begin
    for (int port = 0; port < DMA_PORTS; port++) begin
      line_ready[port] = room && (chosen_port == 3'(port));
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      queue_address[queue_tail] <= line_address[chosen_port];
      queue_write[queue_tail] <= line_write[chosen_port];
      queue_port[queue_tail] <= chosen_port;
      queue_slot[queue_tail] <= line_slot[chosen_port];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= '0;
      last_port <= 3'(DMA_PORTS - 1);
      granted_index <= 1'b0;
    end else begin
      if (take) begin
        queue_tail <= !queue_tail;
        last_port <= chosen_port;
      end
      if (grant) begin
        queue_head <= !queue_head;
        granted_index <= queue_head;
      end
      queue_count <= queue_count + 2'(take) - 2'(grant);
    end
  end

  assign request_valid = queue_count != '0;
  assign granted_address = queue_address[granted_index];
  assign granted_write = queue_write[granted_index];
  assign granted_port = queue_port[granted_index];
  assign granted_slot = queue_slot[granted_index];

endmodule
