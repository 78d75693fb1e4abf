// ======================================================================
// tme_arrival.sv    Completion queue, map cache and arrival banks
// ======================================================================

module tme_arrival
  import tme_pkg::*;
(
  input  logic               clk,
  input  logic               core_clear,

  // Entries from the posting unit and the stage-2 registers
  input  logic               post_entry_valid,
  input  queue_entry_t       post_entry,
  input  logic [2:0]         bind_entry_valid,
  input  queue_entry_t [2:0] bind_entry,
  input  logic               fragment_entry_valid,
  input  queue_entry_t       fragment_entry,
  output logic [3:0]         queue_count,

  // Event queue occupancy and the completion unit's event register
  input  logic [3:0]         event_count,
  input  logic               event_waiting,

  // Arrival banks
  output logic [3:0]         bank_ce,
  output logic [3:0]         bank_we,
  output logic [6:0]         bank_addr,
  output logic [3:0][63:0]   bank_wdata,
  input  logic [3:0][63:0]   bank_rdata,

  // Completion unit
  output logic               read_valid,
  output logic [6:0]         read_handle,
  output logic               update_valid,
  output logic [1:0]         update_op,
  output logic [63:0]        update_word,
  output logic [255:0]       arrived_map,
  input  logic               release_valid
);

  // ====================================================================
  // Completion queue
  // ====================================================================

  localparam int DEPTH = 8;

  queue_entry_t queue [DEPTH];
  logic [2:0]   queue_head;
  logic [2:0]   queue_tail;

  queue_entry_t push_entry [4];
  logic [3:0]   push_valid;
  logic [2:0]   push_rank [4];
  logic [2:0]   push_count;
  logic [1:0]   push_first;
  logic         queue_empty;
  logic         bypass;

  logic         head_valid;
  queue_entry_t head_entry;
  logic         take;

  // Postings first, then the descriptor in stage 2
  always_comb begin
    push_valid[0] = post_entry_valid;
    push_entry[0] = post_entry;
    push_valid[1] = bind_entry_valid[0] || fragment_entry_valid;
    push_entry[1] = bind_entry_valid[0] ? bind_entry[0] : fragment_entry;
    push_valid[2] = bind_entry_valid[1];
    push_entry[2] = bind_entry[1];
    push_valid[3] = bind_entry_valid[2];
    push_entry[3] = bind_entry[2];
  end

  always_comb begin
    push_count = '0;
    for (int k = 0; k < 4; k++) begin
      push_rank[k] = push_count;
      push_count   = push_count + 3'(push_valid[k]);
    end
    push_first = 2'd3;
    for (int k = 3; k >= 0; k--) begin
      if (push_valid[k]) begin
        push_first = 2'(k);
      end
    end
  end

  assign queue_empty = queue_count == 4'd0;
  assign head_valid  = !queue_empty || (push_valid != 4'd0);
  assign head_entry  = queue_empty ? push_entry[push_first] : queue[queue_head];

  // An empty queue hands the oldest new entry straight to stage A
  assign bypass = queue_empty && take;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (push_valid[k] && !(bypass && push_rank[k] == 3'd0)) begin
        queue[3'(queue_tail + push_rank[k] - 3'(bypass))] <= push_entry[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_clear) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head + 3'(take && !queue_empty);
      queue_tail  <= queue_tail + push_count - 3'(bypass);
      queue_count <= queue_count + 4'(push_count) - 4'(take);
    end
  end

  // ====================================================================
  // Map cache
  // ====================================================================

  logic [3:0]   slot_valid;
  logic [6:0]   slot_handle [4];
  logic [255:0] slot_map [4];
  logic [1:0]   slot_age [4];

  // ====================================================================
  // Stage A: look-up, allocation and victim write-back
  // ====================================================================

  map_request_t head_request;
  logic [3:0]   hit;
  logic [1:0]   hit_slot;
  logic [1:0]   victim;
  logic         allocate;
  logic         write_back;
  logic         banks_reading;
  logic         event_room;
  logic [1:0]   touched;

  logic         stage_r_valid;
  logic [1:0]   stage_r_op;
  map_request_t stage_r_word;
  logic [1:0]   stage_r_slot;

  logic         stage_b_valid;
  logic [1:0]   stage_b_op;
  map_request_t stage_b_word;
  logic [1:0]   stage_b_slot;
  logic [255:0] stage_b_map;

  assign head_request = map_request_t'(head_entry.word);

  always_comb begin
    hit      = '0;
    hit_slot = '0;
    for (int s = 0; s < 4; s++) begin
      hit[s] = slot_valid[s] && slot_handle[s] == head_request.handle;
    end
    for (int s = 3; s >= 0; s--) begin
      if (hit[s]) begin
        hit_slot = 2'(s);
      end
    end
  end

  // Least recently used, or the first empty slot
  always_comb begin
    victim = '0;
    for (int s = 3; s >= 0; s--) begin
      if (slot_age[s] == 2'd3) begin
        victim = 2'(s);
      end
    end
    for (int s = 3; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        victim = 2'(s);
      end
    end
  end

  // Every valid slot differs from its bank word, because each install
  // or update sets a bit, so a valid victim is always written back.
  assign allocate      = (head_entry.op == OP_INSTALL) || (head_entry.op == OP_COMPLETE && hit == 4'd0);
  assign write_back    = allocate && slot_valid[victim];
  assign banks_reading = stage_r_valid && stage_r_op == OP_MISS;
  assign event_room    = ({1'b0, event_count} + 5'(stage_r_valid) + 5'(stage_b_valid) + 5'(event_waiting)) < 5'd8;

  // The banks are read in stage R, so a write-back waits one cycle
  // behind a miss. That gives one miss per two cycles.
  assign take    = head_valid && !core_clear && event_room && !(write_back && banks_reading);
  assign touched = allocate ? victim : hit_slot;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      stage_r_valid <= 1'b0;
    end else begin
      stage_r_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stage_r_word <= head_entry.word;
      stage_r_slot <= touched;
      if (head_entry.op == OP_COMPLETE && hit == 4'd0) begin
        stage_r_op <= OP_MISS;
      end else begin
        stage_r_op <= head_entry.op;
      end
    end
  end

  // ====================================================================
  // Stage R: bank read of a miss, map of a hit
  // ====================================================================

  always_comb begin
    bank_ce    = '0;
    bank_we    = '0;
    bank_addr  = stage_r_word[6:0];
    bank_wdata = '0;
    if (banks_reading) begin
      bank_ce = 4'hf;
    end else if (take && write_back) begin
      bank_ce   = 4'hf;
      bank_we   = 4'hf;
      bank_addr = slot_handle[victim];
    end
    for (int b = 0; b < 4; b++) begin
      for (int q = 0; q < 64; q++) begin
        bank_wdata[b][q] = slot_map[victim][4*q + b];
      end
    end
  end

  assign read_valid  = stage_r_valid;
  assign read_handle = stage_r_word[6:0];

  always_ff @(posedge clk) begin
    if (core_clear) begin
      stage_b_valid <= 1'b0;
    end else begin
      stage_b_valid <= stage_r_valid;
    end
  end

  // A hit takes its map at the edge into stage B, with its own bit
  // already set. The map that stage B writes at the same edge is
  // forwarded, because back-to-back completions of one template must
  // see each other's bits.
  logic         stage_b_writes;
  logic [255:0] stage_r_bit;
  logic [255:0] stage_r_map;

  assign stage_b_writes = stage_b_valid && stage_b_op != OP_EVENT;

  // Bit that a completion, or an install with its own partition, sets
  always_comb begin
    stage_r_bit = '0;
    if (stage_r_op == OP_COMPLETE || stage_r_op == OP_MISS || (stage_r_op == OP_INSTALL && stage_r_word.own)) begin
      stage_r_bit[stage_r_word.partition] = 1'b1;
    end
  end

  always_comb begin
    if (stage_r_op != OP_COMPLETE) begin
      stage_r_map = stage_r_bit;
    end else if (stage_b_writes && stage_b_slot == stage_r_slot) begin
      stage_r_map = arrived_map | stage_r_bit;
    end else begin
      stage_r_map = slot_map[stage_r_slot] | stage_r_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_r_valid) begin
      stage_b_op   <= stage_r_op;
      stage_b_word <= stage_r_word;
      stage_b_slot <= stage_r_slot;
      stage_b_map  <= stage_r_map;
    end
  end

  // ====================================================================
  // Stage B: map to the completion unit
  // ====================================================================

  // The registered map of a miss holds just its own bit, and word T of
  // the four banks is gathered onto it
  always_comb begin
    arrived_map = stage_b_map;
    if (stage_b_op == OP_MISS) begin
      for (int b = 0; b < 4; b++) begin
        for (int q = 0; q < 64; q++) begin
          arrived_map[4*q + b] = stage_b_map[4*q + b] || bank_rdata[b][q];
        end
      end
    end
  end

  assign update_valid = stage_b_valid;
  assign update_op    = stage_b_op;
  assign update_word  = stage_b_word;

  // ====================================================================
  // Cache state
  // ====================================================================

  always_ff @(posedge clk) begin
    if (core_clear) begin
      slot_valid <= '0;
      for (int s = 0; s < 4; s++) begin
        slot_age[s] <= 2'(s);
      end
    end else begin
      if (stage_b_valid && release_valid) begin
        slot_valid[stage_b_slot] <= 1'b0;
      end
      if (take && head_entry.op != OP_EVENT) begin
        for (int s = 0; s < 4; s++) begin
          if (2'(s) == touched) begin
            slot_age[s] <= 2'd0;
          end else if (slot_age[s] < slot_age[touched]) begin
            slot_age[s] <= slot_age[s] + 2'd1;
          end
        end
        if (allocate) begin
          slot_valid[victim] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && allocate) begin
      slot_handle[victim] <= head_request.handle;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_b_writes) begin
      slot_map[stage_b_slot] <= arrived_map;
    end
  end

endmodule
