// ======================================================================
// tme_post.sv    Posting intake, bin insert, wildcard list, cancel
// ======================================================================

module tme_post
  import tme_pkg::*;
#(
  parameter int WILDCARD_ENTRIES = 8,
  localparam int INDEX_BITS = $clog2(WILDCARD_ENTRIES),
  localparam int COUNT_BITS = $clog2(WILDCARD_ENTRIES + 1)
) (
  input  logic                              clk,
  input  logic                              core_clear,
  input  logic                              enable,
  input  logic                              clearing,
  input  logic [5:0]                        hash_seed,

  // Host port
  input  logic                              post_valid,
  input  logic [127:0]                      post_data,
  output logic                              post_ready,

  // Bucket store arbitration
  output logic                              post_request,
  input  logic                              post_search,
  input  logic                              post_grant,

  // Bucket macros through the bind matcher
  output logic                              bucket_ce,
  output logic                              bucket_we,
  output logic [5:0]                        bucket_addr,
  output logic [255:0]                      bucket_wdata_low,
  output logic [255:0]                      bucket_wdata_high,
  input  logic [255:0]                      bucket_rdata_low,
  input  logic [255:0]                      bucket_rdata_high,

  // Searches shared with the bind matcher
  input  key_t                              issue_key,
  output logic [WILDCARD_ENTRIES-1:0]       list_match,
  output logic [5:0]                        search_bin,

  // Wildcard list
  output receive_t [WILDCARD_ENTRIES-1:0]   list_entry,
  output logic [COUNT_BITS-1:0]             list_count,
  input  logic                              bind_remove,
  input  logic [INDEX_BITS-1:0]             bind_remove_index,

  // Stage 2
  output logic                              entry_valid,
  output queue_entry_t                      entry
);

  // ====================================================================
  // Holding register
  // ====================================================================

  posting_t held;
  logic     held_valid;
  logic     accept;

  assign accept       = post_valid && post_ready;
  assign post_request = held_valid;

  always_ff @(posedge clk) begin
    if (accept) begin
      held <= posting_t'(post_data);
    end
  end

  always_ff @(posedge clk) begin
    if (core_clear) begin
      held_valid <= 1'b0;
      post_ready <= 1'b0;
    end else begin
      held_valid <= (held_valid && !post_grant) || accept;
      post_ready <= enable && !clearing && !((held_valid && !post_grant) || accept);
    end
  end

  // ====================================================================
  // Cycle 1: bin read and list search
  // ====================================================================

  // A posting and a bind never read the bucket store in the same cycle,
  // so one set of list comparators and one bin hash serve both. The held
  // posting's key is searched whenever the posting may be granted.
  key_t                        held_key;
  key_t                        search_key;
  logic [WILDCARD_ENTRIES-1:0] list_valid;
  logic [WILDCARD_ENTRIES-1:0] same_receive;
  logic [INDEX_BITS-1:0]       same_index;

  posting_t                    posting;
  logic                        posting_valid;
  logic [5:0]                  posting_bin;
  logic                        list_could_match;
  logic                        list_same;
  logic [INDEX_BITS-1:0]       list_same_index;

  assign held_key   = '{context_id: held.context_id, rank: held.rank, tag: held.tag};
  assign search_key = post_search ? held_key : issue_key;
  assign search_bin = bin_of(search_key, hash_seed);

  always_comb begin
    for (int i = 0; i < WILDCARD_ENTRIES; i++) begin
      list_match[i]   = list_valid[i]
                     && list_entry[i].key.context_id == search_key.context_id
                     && (list_entry[i].any_rank || list_entry[i].key.rank == search_key.rank)
                     && (list_entry[i].any_tag || list_entry[i].key.tag == search_key.tag);
      same_receive[i] = list_valid[i]
                     && list_entry[i].any_rank == held.any_rank
                     && list_entry[i].any_tag == held.any_tag
                     && list_entry[i].key.context_id == search_key.context_id
                     && (held.any_rank || list_entry[i].key.rank == search_key.rank)
                     && (held.any_tag || list_entry[i].key.tag == search_key.tag)
                     && list_entry[i].base == held.base;
    end
    same_index = '0;
    for (int i = WILDCARD_ENTRIES - 1; i >= 0; i--) begin
      if (same_receive[i]) begin
        same_index = INDEX_BITS'(i);
      end
    end
  end

  // The opcode is decoded a cycle early, so the insert and cancel
  // decisions in cycle 2 do not wait on posting_valid's wide fan-out
  // (r08: posting_valid into the bucket and template write data was the
  // worst setup path at SS).
  logic posting_post;
  logic posting_cancel;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      posting_valid  <= 1'b0;
      posting_post   <= 1'b0;
      posting_cancel <= 1'b0;
    end else begin
      posting_valid  <= post_grant;
      posting_post   <= post_grant && held.opcode == OPCODE_POST;
      posting_cancel <= post_grant && held.opcode == OPCODE_CANCEL;
    end
  end

  always_ff @(posedge clk) begin
    if (post_grant) begin
      posting          <= held;
      posting_bin      <= search_bin;
      list_could_match <= list_match != '0;
      list_same        <= same_receive != '0;
      list_same_index  <= same_index;
    end
  end

  // ====================================================================
  // Cycle 2: insert or remove
  // ====================================================================

  key_t       posting_key;
  logic [3:0] way_key_match;
  receive_t   posting_receive;
  way_t       ways [4];
  way_t       ways_new [4];
  logic [3:0] way_valid;
  logic [3:0] way_same;
  logic [3:0] way_oldest;
  logic [1:0] free_way;
  logic [1:0] same_way;
  logic       specific;
  logic       is_post;
  logic       is_cancel;
  logic       bin_full;
  logic       to_list;
  logic       list_full;
  logic       append;
  logic       rejected;
  logic       bin_insert;
  logic       bin_remove;
  logic       list_cancel;

  assign posting_key = '{context_id: posting.context_id, rank: posting.rank, tag: posting.tag};

  always_comb begin
    posting_receive          = '0;
    posting_receive.any_rank = posting.any_rank;
    posting_receive.any_tag  = posting.any_tag;
    posting_receive.key      = posting_key;
    posting_receive.base     = posting.base;
    posting_receive.size     = posting.size;
    posting_receive.last     = posting.last;
  end

  assign ways[0] = way_t'(bucket_rdata_low[127:0]);
  assign ways[1] = way_t'(bucket_rdata_low[255:128]);
  assign ways[2] = way_t'(bucket_rdata_high[127:0]);
  assign ways[3] = way_t'(bucket_rdata_high[255:128]);

  assign specific  = !posting.any_rank && !posting.any_tag;
  assign is_post   = posting_post;
  assign is_cancel = posting_cancel;

  // The posting compares the way keys with its own registered key. The
  // bind matcher has comparators of its own for its cycle 2 (r19, r20:
  // a key selected by posting_valid ahead of one shared compare put
  // posting_valid's fan-out and the select on the bind's template write,
  // the worst setup path at SS).
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_key_match[w] = ways[w].key == posting_key;
      way_valid[w]     = ways[w].valid;
      way_same[w]      = ways[w].valid && specific && way_key_match[w] && ways[w].base == posting.base;
    end
    for (int w = 0; w < 4; w++) begin
      way_oldest[w] = way_same[w] && (ways[w].older & way_same) == 4'd0;
    end
    free_way = '0;
    same_way = '0;
    for (int w = 3; w >= 0; w--) begin
      if (!way_valid[w]) begin
        free_way = 2'(w);
      end
      if (way_oldest[w]) begin
        same_way = 2'(w);
      end
    end
  end

  assign bin_full    = way_valid == 4'hf;
  assign to_list     = !specific || list_could_match || bin_full;
  assign list_full   = list_count == COUNT_BITS'(WILDCARD_ENTRIES);
  assign append      = is_post && to_list && !list_full;
  assign rejected    = is_post && to_list && list_full;
  assign bin_insert  = is_post && !to_list;
  assign bin_remove  = is_cancel && way_same != 4'd0;
  assign list_cancel = is_cancel && way_same == 4'd0 && list_same;

  // New way is younger than every valid way. A removed way leaves the
  // older masks of the others.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      ways_new[w] = ways[w];
      if (bin_insert && 2'(w) == free_way) begin
        ways_new[w].valid = 1'b1;
        ways_new[w].older = way_valid;
        ways_new[w].key   = posting_key;
        ways_new[w].base  = posting.base;
        ways_new[w].size  = posting.size;
        ways_new[w].last  = posting.last;
      end
      if (bin_remove) begin
        ways_new[w].older = ways[w].older & ~(4'b0001 << same_way);
        if (2'(w) == same_way) begin
          ways_new[w].valid = 1'b0;
        end
      end
    end
  end

  always_comb begin
    if (posting_valid) begin
      bucket_ce = bin_insert || bin_remove;
      bucket_we = 1'b1;
      bucket_addr = posting_bin;
    end else begin
      bucket_ce = post_grant;
      bucket_we = 1'b0;
      bucket_addr = search_bin;
    end
    bucket_wdata_low  = {ways_new[1], ways_new[0]};
    bucket_wdata_high = {ways_new[3], ways_new[2]};
  end

  // ====================================================================
  // Wildcard list, oldest first
  // ====================================================================

  logic                  remove;

  logic [WILDCARD_ENTRIES-1:0] cancel_shift;
  logic [WILDCARD_ENTRIES-1:0] bind_shift;
  logic [WILDCARD_ENTRIES-1:0] shifted;

  // The cancel decision waits for the bucket read and the way compare,
  // so both shift masks come from registers and the late cancel only
  // selects between them (r09: bucket read to list_entry was the worst
  // setup path at SS).
  assign remove       = list_cancel || bind_remove;
  assign cancel_shift = ~((WILDCARD_ENTRIES'(1) << list_same_index) - WILDCARD_ENTRIES'(1));
  assign bind_shift   = {WILDCARD_ENTRIES{bind_remove}} & ~((WILDCARD_ENTRIES'(1) << bind_remove_index) - WILDCARD_ENTRIES'(1));
  assign shifted      = list_cancel ? cancel_shift : bind_shift;

  always_comb begin
    for (int i = 0; i < WILDCARD_ENTRIES; i++) begin
      list_valid[i] = COUNT_BITS'(i) < list_count;
    end
  end

  always_ff @(posedge clk) begin
    if (core_clear) begin
      list_count <= '0;
    end else if (append) begin
      list_count <= list_count + COUNT_BITS'(1);
    end else if (remove) begin
      list_count <= list_count - COUNT_BITS'(1);
    end
  end

  for (genvar i = 0; i < WILDCARD_ENTRIES; i++) begin : g_list
    receive_t next_entry;

    if (i < WILDCARD_ENTRIES - 1) begin : g_shift
      assign next_entry = list_entry[i + 1];
    end else begin : g_last
      assign next_entry = '0;
    end

    always_ff @(posedge clk) begin
      if (append && COUNT_BITS'(i) == list_count) begin
        list_entry[i] <= posting_receive;
      end else if (shifted[i]) begin
        list_entry[i] <= next_entry;
      end
    end
  end

  // ====================================================================
  // Stage 2
  // ====================================================================

  always_ff @(posedge clk) begin
    if (core_clear) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= posting_valid && (is_cancel || rejected || !is_post);
    end
  end

  always_ff @(posedge clk) begin
    if (posting_valid) begin
      entry.op <= OP_EVENT;
      if (is_cancel) begin
        entry.word <= {EVENT_CANCELLED, bin_remove || list_cancel, posting.base, 19'd0};
      end else if (is_post) begin
        entry.word <= {EVENT_REJECTED, 1'b0, posting.base, 19'd0};
      end else begin
        entry.word <= error_event(CAUSE_BAD_OPCODE, 7'd0, 8'd0, 20'd0);
      end
    end
  end

endmodule
