// ======================================================================
// tme_bind.sv    Bind matcher and bucket store port
// ======================================================================

module tme_bind
  import tme_pkg::*;
#(
  parameter int WILDCARD_ENTRIES = 8,
  localparam int INDEX_BITS = $clog2(WILDCARD_ENTRIES)
) (
  input  logic                              clk,
  input  logic                              core_clear,

  // Cycle 1
  input  logic                              issue_valid,
  input  logic                              issue_first,
  input  logic [127:0]                      issue_desc,
  input  logic [6:0]                        free_handle,
  input  logic                              free_any,

  // Cycle 2
  input  logic                              s1_valid,
  input  logic                              s1_first,
  input  logic [127:0]                      s1_desc,

  // Searches in the posting unit
  output key_t                              issue_key,
  input  logic [WILDCARD_ENTRIES-1:0]       list_match,
  input  logic [5:0]                        issue_bin,

  // Wildcard list
  input  receive_t [WILDCARD_ENTRIES-1:0]   list_entry,
  output logic                              list_remove,
  output logic [INDEX_BITS-1:0]             list_remove_index,

  // Posting unit access
  input  logic                              post_ce,
  input  logic                              post_we,
  input  logic [5:0]                        post_addr,
  input  logic [255:0]                      post_wdata_low,
  input  logic [255:0]                      post_wdata_high,

  // Bucket macros, ways 0 and 1 low, 2 and 3 high
  output logic                              bucket_ce,
  output logic                              bucket_we,
  output logic [5:0]                        bucket_addr,
  output logic [255:0]                      bucket_wdata_low,
  output logic [255:0]                      bucket_wdata_high,
  input  logic [255:0]                      bucket_rdata_low,
  input  logic [255:0]                      bucket_rdata_high,
  output logic                              clearing,

  // Handle and template of a bind
  output logic [6:0]                        bind_handle,
  output logic                              bind_handle_ok,
  output logic                              template_write,
  output template_low_t                     template_low,
  output template_high_t                    template_high,

  // Stage 2
  output logic [2:0]                        entry_valid,
  output queue_entry_t [2:0]                entry,
  output logic                              dma_go,
  output logic [39:0]                       s2_base,
  output logic [10:0]                       s2_size,
  output logic [6:0]                        s2_handle
);

  first_fragment_t issue_bind;
  first_fragment_t s1_bind;
  key_t            s1_key;

  assign issue_bind = first_fragment_t'(issue_desc);
  assign s1_bind    = first_fragment_t'(s1_desc);
  assign issue_key  = '{context_id: issue_bind.context_id, rank: issue_bind.rank, tag: issue_bind.tag};
  assign s1_key     = '{context_id: s1_bind.context_id, rank: s1_bind.rank, tag: s1_bind.tag};

  // ====================================================================
  // Cycle 1: wildcard list result
  // ====================================================================

  logic                  bind_read;
  logic                  list_hit;
  logic [INDEX_BITS-1:0] list_index;

  logic [5:0]            bin;
  logic                  bind_list_hit;
  logic [INDEX_BITS-1:0] bind_list_index;
  receive_t              bind_list_entry;

  assign bind_read = issue_valid && issue_first;

  always_comb begin
    list_hit   = list_match != '0;
    list_index = '0;
    for (int i = WILDCARD_ENTRIES - 1; i >= 0; i--) begin
      if (list_match[i]) begin
        list_index = INDEX_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bind_read) begin
      bin             <= issue_bin;
      bind_list_hit   <= list_hit;
      bind_list_index <= list_index;
      bind_handle     <= free_handle;
      bind_handle_ok  <= free_any;
    end
  end

  // The list changes only in cycle 2 of a posting or a bind, and neither
  // shares a cycle with the cycle 1 of a bind, so the entry found in
  // cycle 1 is still at its index.
  assign bind_list_entry = list_entry[bind_list_index];

  // ====================================================================
  // Cycle 2: way compare and oldest match
  // ====================================================================

  way_t        ways [4];
  logic [3:0]  way_match;
  logic [3:0]  way_oldest;
  logic [1:0]  way_chosen;
  logic        way_hit;
  logic        matched;
  logic        bad_count;
  logic        bind_ok;
  logic        from_list;
  logic        wildcard_bind;
  logic        range_error;
  logic [39:0] chosen_base;
  logic [10:0] chosen_size;
  logic [7:0]  chosen_last;
  logic        bin_write;
  way_t        ways_new [4];

  assign ways[0] = way_t'(bucket_rdata_low[127:0]);
  assign ways[1] = way_t'(bucket_rdata_low[255:128]);
  assign ways[2] = way_t'(bucket_rdata_high[127:0]);
  assign ways[3] = way_t'(bucket_rdata_high[255:128]);

  // The bind's own way comparators, on the key of its stage-1 register
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_match[w] = ways[w].valid && ways[w].key == s1_key;
    end
    for (int w = 0; w < 4; w++) begin
      way_oldest[w] = way_match[w] && (ways[w].older & way_match) == 4'd0;
    end
    way_chosen = '0;
    for (int w = 3; w >= 0; w--) begin
      if (way_oldest[w]) begin
        way_chosen = 2'(w);
      end
    end
  end

  assign way_hit     = way_match != 4'd0;
  assign matched     = way_hit || bind_list_hit;
  assign bad_count   = s1_bind.fragments == 4'd0;
  assign bind_ok     = s1_valid && s1_first && !bad_count && matched && bind_handle_ok;
  assign from_list   = !way_hit;
  assign wildcard_bind    = from_list && (bind_list_entry.any_rank || bind_list_entry.any_tag);
  assign chosen_base = from_list ? bind_list_entry.base : ways[way_chosen].base;
  assign chosen_size = from_list ? bind_list_entry.size : ways[way_chosen].size;
  assign chosen_last = from_list ? bind_list_entry.last : ways[way_chosen].last;
  assign range_error = s1_bind.partition > chosen_last;
  assign bin_write   = bind_ok && !from_list;

  // Bound way leaves the bin and every older mask
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      ways_new[w]       = ways[w];
      ways_new[w].older = ways[w].older & ~(4'b0001 << way_chosen);
      if (2'(w) == way_chosen) begin
        ways_new[w].valid = 1'b0;
      end
    end
  end

  assign list_remove       = bind_ok && from_list;
  assign list_remove_index = bind_list_index;

  assign template_write = bind_ok;
  always_comb begin
    template_low           = '0;
    template_low.base      = chosen_base;
    template_low.size      = chosen_size;
    template_low.last      = chosen_last;
    template_low.fragments = s1_bind.fragments;
    template_high          = s1_key;
  end

  // ====================================================================
  // Bucket port
  // ====================================================================

  logic [5:0] clear_index;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 6'd1;
      if (clear_index == 6'd63) begin
        clearing <= 1'b0;
      end
    end
  end

  always_comb begin
    if (clearing) begin
      bucket_ce         = !core_clear;
      bucket_we         = 1'b1;
      bucket_addr       = clear_index;
      bucket_wdata_low  = '0;
      bucket_wdata_high = '0;
    end else if (s1_valid && s1_first) begin
      bucket_ce         = bin_write;
      bucket_we         = 1'b1;
      bucket_addr       = bin;
      bucket_wdata_low  = {ways_new[1], ways_new[0]};
      bucket_wdata_high = {ways_new[3], ways_new[2]};
    end else if (bind_read) begin
      bucket_ce         = 1'b1;
      bucket_we         = 1'b0;
      bucket_addr       = issue_bin;
      bucket_wdata_low  = post_wdata_low;
      bucket_wdata_high = post_wdata_high;
    end else begin
      bucket_ce         = post_ce;
      bucket_we         = post_we;
      bucket_addr       = post_addr;
      bucket_wdata_low  = post_wdata_low;
      bucket_wdata_high = post_wdata_high;
    end
  end

  // ====================================================================
  // Stage 2
  // ====================================================================

  // Only the fields that can change are registered. The opcodes, the
  // source event code, the top bit of the other event codes and the zero
  // pads are driven as constants, because synthesis removes constant
  // registers and the netlist would then lack their RTL partners.
  map_request_t install;
  logic [63:0]  event_next;
  logic [62:4]  event_held;
  logic [54:0]  source_held;
  logic [44:0]  install_held;

  always_comb begin
    install             = '0;
    install.handle      = bind_handle;
    install.partition   = s1_bind.partition;
    install.last        = chosen_last;
    install.own         = s1_bind.fragments == 4'd1 && !range_error;
    install.range_error = range_error;
    install.payload     = s1_bind.payload;
  end

  always_comb begin
    if (bad_count) begin
      event_next = error_event(CAUSE_BAD_COUNT, 7'd0, s1_bind.partition, s1_bind.payload);
    end else if (!matched) begin
      event_next = {EVENT_UNEXPECTED, s1_bind.payload, s1_bind.rank, s1_bind.partition, s1_bind.fragments, 4'd0};
    end else if (!bind_handle_ok) begin
      event_next = error_event(CAUSE_NO_TEMPLATE, 7'd0, s1_bind.partition, s1_bind.payload);
    end else begin
      event_next = {EVENT_BIND, bind_handle, chosen_base, 13'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (core_clear) begin
      entry_valid <= '0;
      dma_go      <= 1'b0;
    end else begin
      entry_valid[0] <= s1_valid && s1_first;
      entry_valid[1] <= bind_ok && wildcard_bind;
      entry_valid[2] <= bind_ok;
      dma_go         <= bind_ok && !range_error;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid && s1_first) begin
      event_held   <= event_next[62:4];
      source_held  <= {bind_handle, s1_bind.rank, s1_bind.tag};
      install_held <= install[44:0];
      s2_base      <= chosen_base;
      s2_size      <= chosen_size;
      s2_handle    <= bind_handle;
    end
  end

  // Entries
  always_comb begin
    entry[0].op   = OP_EVENT;
    entry[0].word = {1'b0, event_held, 4'd0};
    entry[1].op   = OP_EVENT;
    entry[1].word = {EVENT_SOURCE, source_held, 5'd0};
    entry[2].op   = OP_INSTALL;
    entry[2].word = 64'(install_held);
  end

endmodule
