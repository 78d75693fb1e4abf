// ======================================================================
// tme_egress.sv    DMA and event queues to the east ports
// ======================================================================

module tme_egress (
  input  logic         clk,
  input  logic         core_clear,

  // DMA writes
  input  logic         dma_enqueue,
  input  logic [127:0] dma_word,
  output logic         dma_valid,
  output logic [127:0] dma_data,
  input  logic         dma_ready,
  output logic         dma_sent,

  // Events, registered by the completion unit
  input  logic         event_enqueue,
  input  logic [63:0]  event_word,
  output logic         cpl_valid,
  output logic [63:0]  cpl_data,
  input  logic         cpl_ready,
  output logic [3:0]   event_count
);

  // The ready inputs arrive late, so each drives only the load select of
  // its output register and the queue pointers. A new word is written at
  // the tail even when it passes straight to the output.

  // ====================================================================
  // DMA queue
  // ====================================================================

  // Eight entries and the output register match the ingress credits
  localparam int DMA_DEPTH = 8;

  // Bits 30:0 of a DMA write are reserved and driven as zero, so neither
  // the queue nor the output register holds them. Registers that only
  // load zero are removed in synthesis and would lose their RTL partner.
  localparam int DMA_LOW = 31;

  // The queue is a packed array so that it is never inferred as a memory
  logic [DMA_DEPTH-1:0][127:DMA_LOW] dma_queue;
  logic [127:DMA_LOW]                dma_next;
  logic [127:DMA_LOW]                dma_held;
  logic [2:0]                        dma_head;
  logic [2:0]                        dma_tail;
  logic [3:0]                        dma_queued;
  logic [3:0]                        dma_total;
  logic                              dma_load;
  logic                              dma_pop;
  logic                              dma_keep;
  logic                              dma_next_valid;

  assign dma_sent       = dma_valid && dma_ready;
  assign dma_load       = !dma_valid || dma_ready;
  assign dma_next_valid = dma_queued != 4'd0 || dma_enqueue;
  assign dma_next       = dma_queued != 4'd0 ? dma_queue[dma_head] : dma_word[127:DMA_LOW];
  assign dma_pop        = dma_load && dma_queued != 4'd0;
  assign dma_keep       = dma_enqueue && !(dma_load && dma_queued == 4'd0);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DMA_DEPTH; i++) begin
      if (dma_enqueue && dma_tail == 3'(i)) begin
        dma_queue[i] <= dma_word[127:DMA_LOW];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_clear) begin
      dma_head   <= '0;
      dma_tail   <= '0;
      dma_queued <= '0;
      dma_total  <= '0;
      dma_valid  <= 1'b0;
    end else begin
      dma_head   <= dma_head + 3'(dma_pop);
      dma_tail   <= dma_tail + 3'(dma_keep);
      dma_queued <= dma_queued + 4'(dma_keep) - 4'(dma_pop);
      dma_total  <= dma_total + 4'(dma_enqueue) - 4'(dma_sent);
      if (dma_load) begin
        dma_valid <= dma_next_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dma_load) begin
      dma_held <= dma_next;
    end
  end

  assign dma_data = {dma_held, DMA_LOW'(0)};

  // ====================================================================
  // Event queue
  // ====================================================================

  // Each event counts the DMA writes queued ahead of it and leaves only
  // when that count is zero, so it never passes an earlier write. An
  // event arrives one cycle after it was made, so it takes the count
  // left at the end of that cycle (dma_left).
  localparam int EVENT_DEPTH = 8;

  logic [63:0] event_queue [EVENT_DEPTH];
  logic [3:0]  event_ahead [EVENT_DEPTH];
  logic [2:0]  event_head;
  logic [2:0]  event_tail;
  logic [3:0]  dma_left;
  logic [3:0]  ahead_new;
  logic        event_load;
  logic        event_pass;
  logic        event_pop;
  logic        event_keep;
  logic        event_next_valid;
  logic [63:0] event_next;

  assign event_load       = !cpl_valid || cpl_ready;
  assign event_pass       = event_count == 4'd0 && event_enqueue && dma_left == 4'd0;
  assign event_pop        = event_count != 4'd0 && event_ahead[event_head] == 4'd0;
  assign event_next_valid = event_pop || event_pass;
  assign event_next       = event_count != 4'd0 ? event_queue[event_head] : event_word;
  assign event_keep       = event_enqueue && !(event_load && event_pass);
  assign ahead_new        = (dma_sent && dma_left != 4'd0) ? dma_left - 4'd1 : dma_left;

  always_ff @(posedge clk) begin
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      if (event_enqueue && event_tail == 3'(i)) begin
        event_queue[i] <= event_word;
        event_ahead[i] <= ahead_new;
      end else if (dma_sent && event_ahead[i] != 4'd0) begin
        event_ahead[i] <= event_ahead[i] - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_clear) begin
      dma_left    <= '0;
      event_head  <= '0;
      event_tail  <= '0;
      event_count <= '0;
      cpl_valid   <= 1'b0;
    end else begin
      dma_left    <= dma_total - 4'(dma_sent);
      event_head  <= event_head + 3'(event_load && event_pop);
      event_tail  <= event_tail + 3'(event_keep);
      event_count <= event_count + 4'(event_keep) - 4'(event_load && event_pop);
      if (event_load) begin
        cpl_valid <= event_next_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_load) begin
      cpl_data <= event_next;
    end
  end

endmodule
