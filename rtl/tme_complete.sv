// ======================================================================
// tme_complete.sv    Partition pointers and completion events
// ======================================================================

module tme_complete
  import tme_pkg::*;
(
  input  logic         clk,
  input  logic         core_clear,
  input  logic         scan_en,

  // Pointer read, one cycle ahead of the update
  input  logic         read_valid,
  input  logic [6:0]   read_handle,

  // Update
  input  logic         update_valid,
  input  logic [1:0]   update_op,
  input  logic [63:0]  update_word,
  input  logic [255:0] arrived_map,
  output logic         release_valid,
  output logic [6:0]   release_handle,

  // Event, registered
  output logic         event_valid,
  output logic [63:0]  event_data
);

  map_request_t request;
  logic         is_install;
  logic         is_complete;
  logic         sets_bit;
  logic [8:0]   pointer_old;
  logic [8:0]   pointer_new;
  logic [255:0] beyond_count;
  logic         write_pointer;
  logic         advance;
  logic         done;
  logic [8:0]   read_pointer;
  logic [8:0]   update_pointer;
  logic [8:0]   pointer_value [128];

  assign request     = map_request_t'(update_word);
  assign is_install  = update_op == OP_INSTALL;
  assign is_complete = (update_op == OP_COMPLETE) || (update_op == OP_MISS);
  assign sets_bit    = is_complete || (is_install && request.own);

  // ====================================================================
  // Pointer store
  // ====================================================================

  // The store is written one cycle after the update, so the new pointer
  // drives nine flops here rather than every entry.
  logic       store_valid;
  logic [6:0] store_handle;
  logic [8:0] store_pointer;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= write_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (write_pointer) begin
      store_handle  <= request.handle;
      store_pointer <= pointer_new;
    end
  end

  for (genvar i = 0; i < 128; i++) begin : g_entry
    logic       gate_enable;
    logic       gated_clk;
    logic [8:0] pointer;

    assign gate_enable = core_clear || (store_valid && store_handle == 7'(i));

    tme_clock_gate u_gate (
      .clk     (clk),
      .enable  (gate_enable),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (core_clear) begin
        pointer <= '0;
      end else begin
        pointer <= store_pointer;
      end
    end

    assign pointer_value[i] = pointer;
  end

  // Read ahead, with the update of this cycle and the pending store forwarded
  always_comb begin
    read_pointer = pointer_value[read_handle];
    if (store_valid && store_handle == read_handle) begin
      read_pointer = store_pointer;
    end
    if (write_pointer && request.handle == read_handle) begin
      read_pointer = pointer_new;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      update_pointer <= read_pointer;
    end
  end

  // ====================================================================
  // Advance
  // ====================================================================

  assign pointer_old = is_install ? 9'd0 : update_pointer;

  // The arrival unit has already set the partition's bit. No mask below
  // the pointer is needed. A map starts from zero at its bind and only
  // gains bits, and each pointer is the first zero of its map, so every
  // bit below the pointer is already set. An install starts from
  // pointer 0 whatever a freed handle left in its entry.
  tme_first_zero #(.WIDTH(256)) u_first_zero (
    .bits  (arrived_map),
    .index (pointer_new)
  );

  // Advance and done are taken from the map, beside the search rather
  // than behind it. The pointer moves exactly when the partition at the
  // pointer arrives, and it reaches the count when every partition below
  // the count has arrived, because no bit at or above the count is set.
  always_comb begin
    for (int k = 0; k < 256; k++) begin
      beyond_count[k] = 8'(k) > request.last;
    end
  end

  assign write_pointer = update_valid && (is_install || is_complete);
  assign advance       = sets_bit && {1'b0, request.partition} == pointer_old;
  assign done          = &(arrived_map | beyond_count);

  // The handle is freed at the edge that ends the update cycle, five
  // edges after the fragment was accepted when the completion queue is
  // empty.
  assign release_valid  = write_pointer && advance && done;
  assign release_handle = request.handle;

  // ====================================================================
  // Event
  // ====================================================================

  logic        event_next_valid;
  logic [63:0] event_next;

  always_comb begin
    event_next_valid = 1'b0;
    event_next       = update_word;
    if (update_valid) begin
      if (update_op == OP_EVENT) begin
        event_next_valid = 1'b1;
      end else if (is_install && request.range_error) begin
        event_next_valid = 1'b1;
        event_next       = error_event(CAUSE_PARTITION_RANGE, 7'd0, request.partition, request.payload);
      end else if (advance) begin
        event_next_valid = 1'b1;
        event_next       = {done ? EVENT_TEMPLATE_DONE : EVENT_PARTITIONS_READY,
                            request.handle, pointer_old, pointer_new, 35'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_clear) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= event_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      event_data <= event_next;
    end
  end

endmodule
