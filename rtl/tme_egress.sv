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

  // Events
  input  logic         event_enqueue,
  input  logic [63:0]  event_word,
  output logic         cpl_valid,
  output logic [63:0]  cpl_data,
  input  logic         cpl_ready,
  output logic [3:0]   event_count
);

  // ====================================================================
  // DMA queue
  // ====================================================================

  // Eight entries and the output register match the ingress credits
  localparam int DMA_DEPTH = 8;

  logic [127:0] dma_queue [DMA_DEPTH];
  logic [2:0]   dma_head;
  logic [2:0]   dma_tail;
  logic [3:0]   dma_queued;
  logic [3:0]   dma_total;
  logic         dma_load;
  logic         dma_from_queue;
  logic         dma_direct;

  assign dma_sent       = dma_valid && dma_ready;
  assign dma_load       = !dma_valid || dma_ready;
  assign dma_from_queue = dma_load && dma_queued != 4'd0;
  assign dma_direct     = dma_load && dma_queued == 4'd0 && dma_enqueue;

  always_ff @(posedge clk) begin
    if (dma_enqueue && !dma_direct) begin
      dma_queue[dma_tail] <= dma_word;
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
      dma_head   <= dma_head + 3'(dma_from_queue);
      dma_tail   <= dma_tail + 3'(dma_enqueue && !dma_direct);
      dma_queued <= dma_queued + 4'(dma_enqueue && !dma_direct) - 4'(dma_from_queue);
      dma_total  <= dma_total + 4'(dma_enqueue) - 4'(dma_sent);
      if (dma_load) begin
        dma_valid <= dma_from_queue || dma_direct;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dma_from_queue) begin
      dma_data <= dma_queue[dma_head];
    end else if (dma_direct) begin
      dma_data <= dma_word;
    end
  end

  // ====================================================================
  // Event queue
  // ====================================================================

  // Each event counts the DMA writes queued ahead of it and leaves only
  // when that count is zero, so it never passes an earlier write.
  localparam int EVENT_DEPTH = 8;

  logic [63:0] event_queue [EVENT_DEPTH];
  logic [3:0]  event_ahead [EVENT_DEPTH];
  logic [2:0]  event_head;
  logic [2:0]  event_tail;
  logic        event_load;
  logic        event_leave;

  assign event_load  = !cpl_valid || cpl_ready;
  assign event_leave = event_load && event_count != 4'd0 && event_ahead[event_head] == 4'd0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      if (event_enqueue && event_tail == 3'(i)) begin
        event_queue[i] <= event_word;
        event_ahead[i] <= dma_total - 4'(dma_sent);
      end else if (dma_sent && event_ahead[i] != 4'd0) begin
        event_ahead[i] <= event_ahead[i] - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_clear) begin
      event_head  <= '0;
      event_tail  <= '0;
      event_count <= '0;
      cpl_valid   <= 1'b0;
    end else begin
      event_head  <= event_head + 3'(event_leave);
      event_tail  <= event_tail + 3'(event_enqueue);
      event_count <= event_count + 4'(event_enqueue) - 4'(event_leave);
      if (event_load) begin
        cpl_valid <= event_leave;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_leave) begin
      cpl_data <= event_queue[event_head];
    end
  end

endmodule
