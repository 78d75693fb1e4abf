// ====================================================================
// tme_ref.sv    Transaction-level reference model of tme
// ====================================================================

package tme_ref;

  // ==================================================================
  // Codes and records
  // ==================================================================

  localparam logic [3:0] EVENT_BIND        = 4'd1;
  localparam logic [3:0] EVENT_SOURCE      = 4'd2;
  localparam logic [3:0] EVENT_READY       = 4'd3;
  localparam logic [3:0] EVENT_DONE        = 4'd4;
  localparam logic [3:0] EVENT_UNEXPECTED  = 4'd5;
  localparam logic [3:0] EVENT_ERROR       = 4'd6;
  localparam logic [3:0] EVENT_CANCELLED   = 4'd7;
  localparam logic [3:0] EVENT_REJECTED    = 4'd8;

  localparam logic [3:0] CAUSE_NO_TEMPLATE     = 4'd1;
  localparam logic [3:0] CAUSE_BAD_HANDLE      = 4'd2;
  localparam logic [3:0] CAUSE_PARTITION_RANGE = 4'd3;
  localparam logic [3:0] CAUSE_EXTRA_FRAGMENT  = 4'd4;
  localparam logic [3:0] CAUSE_SOURCE_MISMATCH = 4'd5;
  localparam logic [3:0] CAUSE_BAD_COUNT       = 4'd6;
  localparam logic [3:0] CAUSE_BAD_OPCODE      = 4'd7;

  localparam int TEMPLATES = 128;
  localparam int BINS      = 64;
  localparam int WAYS      = 4;

  typedef struct packed {
    logic [31:0] age;
    logic        any_rank;
    logic        any_tag;
    logic [15:0] context_id;
    logic [23:0] rank;
    logic [23:0] tag;
    logic [39:0] base;
    logic [10:0] size;
    logic [7:0]  count;
  } receive_t;

  typedef struct packed {
    logic        valid;
    logic [39:0] base;
    logic [10:0] size;
    logic [7:0]  count;
    logic [3:0]  fragments;
    logic [15:0] context_id;
    logic [23:0] rank;
    logic [23:0] tag;
    logic [8:0]  pointer;
  } template_t;

  // An expected event and the streams that order it. Requests are first
  // fragments and postings, owner is the bind that made a template, and
  // fragments are the errors of later fragments.
  typedef struct packed {
    logic [63:0] data;
    logic        in_requests;
    logic        in_fragments;
    logic [31:0] owner;
    logic [31:0] dma_after;
    logic        leads;
  } expected_t;

  localparam logic [31:0] NO_OWNER = '1;

  // Edges after a template's last fragment in which its handle may still look bound
  localparam int FREE_WINDOW = 5;

  // ==================================================================
  // Formats
  // ==================================================================

  function automatic logic [5:0] bin_of(logic [15:0] context_id, logic [23:0] rank, logic [23:0] tag, logic [5:0] seed);
    logic [23:0] x;
    x = {8'h00, context_id} ^ rank ^ tag;
    return x[5:0] ^ x[11:6] ^ x[17:12] ^ x[23:18] ^ seed;
  endfunction

  function automatic logic [127:0] first_fragment(logic [15:0] context_id, logic [23:0] rank, logic [23:0] tag,
                                                  logic [3:0] fragments, logic [7:0] partition, logic [16:0] offset,
                                                  logic [19:0] payload, logic [12:0] length);
    return {1'b1, context_id, rank, tag, fragments, partition, offset, payload, length, 1'b0};
  endfunction

  function automatic logic [127:0] later_fragment(logic [6:0] handle, logic [7:0] partition, logic [16:0] offset,
                                                  logic [19:0] payload, logic [12:0] length,
                                                  logic [15:0] context_id, logic [23:0] rank);
    return {1'b0, handle, partition, offset, payload, length, context_id, rank, 22'd0};
  endfunction

  function automatic logic [127:0] posting(logic [1:0] opcode, logic any_rank, logic any_tag, logic [15:0] context_id,
                                           logic [23:0] rank, logic [23:0] tag, logic [39:0] base,
                                           logic [10:0] size, logic [7:0] count);
    return {opcode, any_rank, any_tag, context_id, rank, tag, base, size, count, 1'b0};
  endfunction

  function automatic logic [63:0] bind_event(logic [6:0] handle, logic [39:0] base);
    return {EVENT_BIND, handle, base, 13'd0};
  endfunction

  function automatic logic [63:0] source_event(logic [6:0] handle, logic [23:0] rank, logic [23:0] tag);
    return {EVENT_SOURCE, handle, rank, tag, 5'd0};
  endfunction

  function automatic logic [63:0] advance_event(logic done, logic [6:0] handle, logic [8:0] first, logic [8:0] pointer);
    return {done ? EVENT_DONE : EVENT_READY, handle, first, pointer, 35'd0};
  endfunction

  function automatic logic [63:0] unexpected_event(logic [19:0] payload, logic [23:0] rank, logic [7:0] partition,
                                                   logic [3:0] fragments);
    return {EVENT_UNEXPECTED, payload, rank, partition, fragments, 4'd0};
  endfunction

  function automatic logic [63:0] error_event(logic [3:0] cause, logic [6:0] handle, logic [7:0] partition,
                                              logic [19:0] payload);
    return {EVENT_ERROR, cause, handle, partition, payload, 21'd0};
  endfunction

  function automatic logic [63:0] cancelled_event(logic removed, logic [39:0] base);
    return {EVENT_CANCELLED, removed, base, 19'd0};
  endfunction

  function automatic logic [63:0] rejected_event(logic [39:0] base);
    return {EVENT_REJECTED, 1'b0, base, 19'd0};
  endfunction

  function automatic string describe_event(logic [63:0] data);
    case (data[63:60])
      EVENT_BIND:       return $sformatf("BIND handle %0d base %h", data[59:53], data[52:13]);
      EVENT_SOURCE:     return $sformatf("SOURCE handle %0d rank %h tag %h", data[59:53], data[52:29], data[28:5]);
      EVENT_READY:      return $sformatf("PARTITIONS_READY handle %0d %0d->%0d", data[59:53], data[52:44], data[43:35]);
      EVENT_DONE:       return $sformatf("TEMPLATE_DONE handle %0d %0d->%0d", data[59:53], data[52:44], data[43:35]);
      EVENT_UNEXPECTED: return $sformatf("UNEXPECTED payload %h rank %h partition %0d fragments %0d",
                                         data[59:40], data[39:16], data[15:8], data[7:4]);
      EVENT_ERROR:      return $sformatf("ERROR cause %0d handle %0d partition %0d payload %h",
                                         data[59:56], data[55:49], data[48:41], data[40:21]);
      EVENT_CANCELLED:  return $sformatf("CANCELLED removed %0d base %h", data[59], data[58:19]);
      EVENT_REJECTED:   return $sformatf("REJECTED base %h", data[58:19]);
      default:          return $sformatf("event %h", data);
    endcase
  endfunction

  function automatic string describe_dma(logic [127:0] data);
    return $sformatf("DMA address %h payload %h length %0d handle %0d partition %0d first %0d",
                     data[127:80], data[79:60], data[59:47], data[46:40], data[39:32], data[31]);
  endfunction

  // ==================================================================
  // Engine state and expected outputs
  // ==================================================================

  class tme_model;
    int unsigned    list_depth;
    logic [5:0]     seed;
    receive_t       way [BINS][WAYS];
    logic           way_valid [BINS][WAYS];
    receive_t       list [$];
    template_t      slot [TEMPLATES];
    logic [1023:0]  outstanding [TEMPLATES];
    logic [31:0]    owner [TEMPLATES];
    logic [31:0]    binds;
    logic [31:0]    age;

    // Handles freed at most FREE_WINDOW edges ago
    int unsigned    edge_now;
    int unsigned    freed_edge [TEMPLATES];
    bit             bind_open [TEMPLATES];
    bit             fragment_open [TEMPLATES];

    logic [127:0]   dma_queue [$];
    expected_t      expected [$];
    bit             glued;
    int unsigned    dma_made;
    int unsigned    dma_taken;
    tme_model       spawned [$];
    string          note;

    function new(int unsigned depth);
      list_depth = depth;
      seed = 6'd0;
      edge_now = 0;
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < BINS; b++)
        for (int w = 0; w < WAYS; w++) begin
          way[b][w] = '0;
          way_valid[b][w] = 1'b0;
        end
      list.delete();
      for (int h = 0; h < TEMPLATES; h++) begin
        slot[h] = '0;
        outstanding[h] = '0;
        owner[h] = NO_OWNER;
        freed_edge[h] = 0;
        bind_open[h] = 1'b0;
        fragment_open[h] = 1'b0;
      end
      binds = 0;
      age = 0;
      dma_queue.delete();
      expected.delete();
      glued = 1'b0;
      dma_made = 0;
      dma_taken = 0;
      spawned.delete();
      note = "";
    endfunction

    function tme_model copy();
      tme_model other = new(list_depth);
      other.seed = seed;
      other.way = way;
      other.way_valid = way_valid;
      other.list = list;
      other.slot = slot;
      other.outstanding = outstanding;
      other.owner = owner;
      other.binds = binds;
      other.age = age;
      other.edge_now = edge_now;
      other.freed_edge = freed_edge;
      other.bind_open = bind_open;
      other.fragment_open = fragment_open;
      other.dma_queue = dma_queue;
      other.expected = expected;
      other.glued = glued;
      other.dma_made = dma_made;
      other.dma_taken = dma_taken;
      return other;
    endfunction

    function bit same(tme_model other);
      if (list_depth != other.list_depth || seed != other.seed || age != other.age || binds != other.binds ||
          dma_made != other.dma_made || dma_taken != other.dma_taken || glued != other.glued)
        return 0;
      if (list.size() != other.list.size() || dma_queue.size() != other.dma_queue.size() ||
          expected.size() != other.expected.size())
        return 0;
      foreach (list[i])
        if (list[i] != other.list[i]) return 0;
      foreach (dma_queue[i])
        if (dma_queue[i] != other.dma_queue[i]) return 0;
      foreach (expected[i])
        if (expected[i] != other.expected[i]) return 0;
      for (int b = 0; b < BINS; b++)
        for (int w = 0; w < WAYS; w++) begin
          if (way_valid[b][w] != other.way_valid[b][w]) return 0;
          if (way_valid[b][w] && way[b][w] != other.way[b][w]) return 0;
        end
      for (int h = 0; h < TEMPLATES; h++) begin
        if (slot[h].valid != other.slot[h].valid) return 0;
        if (slot[h].valid && (slot[h] != other.slot[h] || outstanding[h] != other.outstanding[h] ||
                              owner[h] != other.owner[h]))
          return 0;
        if (bind_open[h] != other.bind_open[h] || fragment_open[h] != other.fragment_open[h]) return 0;
        if ((bind_open[h] || fragment_open[h]) && freed_edge[h] != other.freed_edge[h]) return 0;
      end
      return 1;
    endfunction

    // ----------------------------------------------------------------
    // Queries
    // ----------------------------------------------------------------

    function int free_templates();
      int n = 0;
      for (int h = 0; h < TEMPLATES; h++)
        if (!slot[h].valid) n++;
      return n;
    endfunction

    function int lowest_free();
      for (int h = 0; h < TEMPLATES; h++)
        if (!slot[h].valid) return h;
      return -1;
    endfunction

    function int handle_of(logic [39:0] base);
      for (int h = 0; h < TEMPLATES; h++)
        if (slot[h].valid && slot[h].base == base) return h;
      return -1;
    endfunction

    function int list_used();
      return list.size();
    endfunction

    function bit idle();
      return dma_queue.size() == 0 && expected.size() == 0;
    endfunction

    function string pending();
      if (dma_queue.size() > 0)
        return $sformatf("%0d DMA writes, the first %s", dma_queue.size(), describe_dma(dma_queue[0]));
      if (expected.size() > 0)
        return $sformatf("%0d events, the first %s", expected.size(), describe_event(expected[0].data));
      return "nothing";
    endfunction

    // ----------------------------------------------------------------
    // Freed handles
    // ----------------------------------------------------------------

    // Requests taken at this edge see a handle freed more than FREE_WINDOW edges ago as free.
    function void at_edge(int unsigned clock_edge);
      edge_now = clock_edge;
      for (int h = 0; h < TEMPLATES; h++)
        if ((bind_open[h] || fragment_open[h]) && clock_edge > freed_edge[h] + FREE_WINDOW) begin
          bind_open[h] = 1'b0;
          fragment_open[h] = 1'b0;
        end
    endfunction

    function void close_all();
      for (int h = 0; h < TEMPLATES; h++) begin
        bind_open[h] = 1'b0;
        fragment_open[h] = 1'b0;
      end
    endfunction

    // ----------------------------------------------------------------
    // Outputs
    // ----------------------------------------------------------------

    function void push_event(logic [63:0] data, bit in_requests, bit in_fragments, logic [31:0] owner_id,
                             logic [31:0] dma_after, bit leads);
      expected_t item;
      item.data         = data;
      item.in_requests  = in_requests;
      item.in_fragments = in_fragments;
      item.owner        = owner_id;
      item.dma_after    = dma_after;
      item.leads        = leads;
      expected.push_back(item);
    endfunction

    function void request_event(logic [63:0] data);
      push_event(data, 1'b1, 1'b0, NO_OWNER, 0, 1'b0);
    endfunction

    function void fragment_event(logic [63:0] data);
      push_event(data, 1'b0, 1'b1, NO_OWNER, 0, 1'b0);
    endfunction

    function bit take_dma(logic [127:0] data);
      if (dma_queue.size() == 0) begin
        note = $sformatf("unexpected %s", describe_dma(data));
        return 0;
      end
      if (dma_queue[0] != data) begin
        note = $sformatf("%s, expected %s", describe_dma(data), describe_dma(dma_queue[0]));
        return 0;
      end
      void'(dma_queue.pop_front());
      dma_taken++;
      return 1;
    endfunction

    // Events that head every stream they belong to. After a BIND or SOURCE
    // that leads, only the next event of the request stream may follow.
    function void heads(output int index [$]);
      bit request_seen  = 1'b0;
      bit fragment_seen = 1'b0;
      bit owner_seen [logic [31:0]];
      index.delete();
      foreach (expected[i]) begin
        bit head = !(expected[i].in_requests && request_seen) && !(expected[i].in_fragments && fragment_seen) &&
                   !(expected[i].owner != NO_OWNER && owner_seen.exists(expected[i].owner));
        if (glued && (!expected[i].in_requests || request_seen)) head = 1'b0;
        if (head) index.push_back(i);
        if (expected[i].in_requests) request_seen = 1'b1;
        if (expected[i].in_fragments) fragment_seen = 1'b1;
        if (expected[i].owner != NO_OWNER) owner_seen[expected[i].owner] = 1'b1;
      end
    endfunction

    function string expectation(int index [$]);
      string text = "";
      if (index.size() == 0) return "no event expected";
      foreach (index[k]) begin
        if (k == 6) return {text, "; ..."};
        text = {text, k == 0 ? "expected " : "; or ", describe_event(expected[index[k]].data)};
      end
      return text;
    endfunction

    function void consume(int i);
      glued = expected[i].leads;
      expected.delete(i);
    endfunction

    // An event of reported partitions must follow their DMA writes, on an earlier edge.
    function bit take_event(logic [63:0] data);
      int index [$];
      int match [$];
      int held = -1;

      heads(index);
      foreach (index[k])
        if (expected[index[k]].data == data) begin
          if (expected[index[k]].dma_after > dma_taken) held = index[k];
          else match.push_back(index[k]);
        end

      if (match.size() == 0) begin
        if (held >= 0)
          note = $sformatf("%s left after %0d DMA writes, before DMA write %0d of the partitions it reports (%s)",
                           describe_event(data), dma_taken, expected[held].dma_after,
                           dma_queue.size() > 0 ? describe_dma(dma_queue[0]) : "none queued");
        else
          note = $sformatf("unexpected %s, %s", describe_event(data), expectation(index));
        return 0;
      end

      // Equal events of two templates with one handle
      for (int k = 1; k < match.size(); k++) begin
        tme_model other = copy();
        other.consume(match[k]);
        spawned.push_back(other);
      end
      consume(match[0]);
      return 1;
    endfunction

    // ----------------------------------------------------------------
    // Postings
    // ----------------------------------------------------------------

    function bit could_match(receive_t entry, logic [15:0] context_id, logic [23:0] rank, logic [23:0] tag);
      return entry.context_id == context_id && (entry.any_rank || entry.rank == rank) && (entry.any_tag || entry.tag == tag);
    endfunction

    function bit names(receive_t entry, receive_t cancel);
      return entry.any_rank == cancel.any_rank && entry.any_tag == cancel.any_tag && entry.context_id == cancel.context_id &&
             (cancel.any_rank || entry.rank == cancel.rank) && (cancel.any_tag || entry.tag == cancel.tag) &&
             entry.base == cancel.base;
    endfunction

    function void post(logic [127:0] data);
      receive_t entry;
      entry.age        = age;
      entry.any_rank   = data[125];
      entry.any_tag    = data[124];
      entry.context_id = data[123:108];
      entry.rank       = data[107:84];
      entry.tag        = data[83:60];
      entry.base       = data[59:20];
      entry.size       = data[19:9];
      entry.count      = data[8:1];
      case (data[127:126])
        2'b01:   store(entry);
        2'b10:   cancel(entry);
        default: request_event(error_event(CAUSE_BAD_OPCODE, 7'd0, 8'd0, 20'd0));
      endcase
    endfunction

    function void store(receive_t entry);
      bit to_list = 0;
      int free_way = -1;
      logic [5:0] bin = bin_of(entry.context_id, entry.rank, entry.tag, seed);

      if (entry.any_rank || entry.any_tag)
        to_list = 1;
      else begin
        foreach (list[i])
          if (could_match(list[i], entry.context_id, entry.rank, entry.tag)) to_list = 1;
        for (int w = WAYS - 1; w >= 0; w--)
          if (!way_valid[bin][w]) free_way = w;
        if (free_way < 0) to_list = 1;
      end

      if (to_list && list.size() >= list_depth) begin
        request_event(rejected_event(entry.base));
        return;
      end
      entry.age = age;
      age++;
      if (to_list)
        list.push_back(entry);
      else begin
        way[bin][free_way] = entry;
        way_valid[bin][free_way] = 1'b1;
      end
    endfunction

    function void cancel(receive_t entry);
      logic [31:0] oldest = '1;
      int found_bin = -1;
      int found_way = -1;
      int found_item = -1;
      logic [5:0] bin = bin_of(entry.context_id, entry.rank, entry.tag, seed);

      if (!entry.any_rank && !entry.any_tag)
        for (int w = 0; w < WAYS; w++)
          if (way_valid[bin][w] && names(way[bin][w], entry) && way[bin][w].age < oldest) begin
            oldest = way[bin][w].age;
            found_bin = bin;
            found_way = w;
          end
      foreach (list[i])
        if (names(list[i], entry) && list[i].age < oldest) begin
          oldest = list[i].age;
          found_item = i;
          found_bin = -1;
        end

      if (found_item >= 0)
        list.delete(found_item);
      else if (found_bin >= 0)
        way_valid[found_bin][found_way] = 1'b0;
      request_event(cancelled_event(found_item >= 0 || found_bin >= 0, entry.base));
    endfunction

    // ----------------------------------------------------------------
    // Descriptors
    // ----------------------------------------------------------------

    function void descriptor(logic [127:0] data);
      if (data[127])
        first(data);
      else
        later(data);
    endfunction

    function void first(logic [127:0] data);
      logic [15:0] context_id = data[126:111];
      logic [23:0] rank       = data[110:87];
      logic [23:0] tag        = data[86:63];
      logic [3:0]  fragments  = data[62:59];
      logic [7:0]  partition  = data[58:51];
      logic [19:0] payload    = data[33:14];
      logic [5:0]  bin        = bin_of(context_id, rank, tag, seed);
      logic [31:0] oldest     = '1;
      int          found_way  = -1;
      int          found_item = -1;
      int          lowest     = -1;
      int          choice [$];

      if (fragments == 0) begin
        request_event(error_event(CAUSE_BAD_COUNT, 7'd0, partition, payload));
        return;
      end

      // Oldest match, bin first
      for (int w = 0; w < WAYS; w++)
        if (way_valid[bin][w] && way[bin][w].context_id == context_id && way[bin][w].rank == rank &&
            way[bin][w].tag == tag && way[bin][w].age < oldest) begin
          oldest = way[bin][w].age;
          found_way = w;
        end
      if (found_way < 0)
        foreach (list[i])
          if (found_item < 0 && could_match(list[i], context_id, rank, tag)) found_item = i;
      if (found_way < 0 && found_item < 0) begin
        request_event(unexpected_event(payload, rank, partition, fragments));
        return;
      end

      // The lowest handle free for certain, or a lower one freed in the window
      for (int h = TEMPLATES - 1; h >= 0; h--)
        if (!slot[h].valid && !bind_open[h]) lowest = h;
      for (int h = 0; h < (lowest < 0 ? TEMPLATES : lowest); h++)
        if (!slot[h].valid && bind_open[h]) choice.push_back(h);
      choice.push_back(lowest);
      for (int k = 1; k < choice.size(); k++) begin
        tme_model other = copy();
        other.bind_receive(data, found_way, found_item, choice[k]);
        spawned.push_back(other);
      end
      bind_receive(data, found_way, found_item, choice[0]);
    endfunction

    function void bind_receive(logic [127:0] data, int found_way, int found_item, int handle);
      logic [15:0] context_id = data[126:111];
      logic [23:0] rank       = data[110:87];
      logic [23:0] tag        = data[86:63];
      logic [3:0]  fragments  = data[62:59];
      logic [7:0]  partition  = data[58:51];
      logic [16:0] offset     = data[50:34];
      logic [19:0] payload    = data[33:14];
      logic [12:0] length     = data[13:1];
      logic [5:0]  bin        = bin_of(context_id, rank, tag, seed);
      bit          any_source;
      bit          out_of_range;
      receive_t    entry;

      if (handle < 0) begin
        request_event(error_event(CAUSE_NO_TEMPLATE, 7'd0, partition, payload));
        return;
      end

      if (found_way >= 0) begin
        entry = way[bin][found_way];
        way_valid[bin][found_way] = 1'b0;
      end else begin
        entry = list[found_item];
        list.delete(found_item);
      end

      binds++;
      owner[handle]           = binds;
      bind_open[handle]       = 1'b0;
      fragment_open[handle]   = 1'b0;
      slot[handle].valid      = 1'b1;
      slot[handle].base       = entry.base;
      slot[handle].size       = entry.size;
      slot[handle].count      = entry.count;
      slot[handle].fragments  = fragments;
      slot[handle].context_id = context_id;
      slot[handle].rank       = rank;
      slot[handle].tag        = tag;
      slot[handle].pointer    = 9'd0;
      outstanding[handle]     = {256{fragments}};

      any_source = entry.any_rank || entry.any_tag;
      out_of_range = partition > slot[handle].count;
      push_event(bind_event(7'(handle), entry.base), 1'b1, 1'b0, binds, 0, any_source || out_of_range);
      if (any_source)
        push_event(source_event(7'(handle), rank, tag), 1'b1, 1'b0, NO_OWNER, 0, out_of_range);
      if (out_of_range) begin
        request_event(error_event(CAUSE_PARTITION_RANGE, 7'd0, partition, payload));
        return;
      end
      count_fragment(handle, partition, offset, payload, length, 1'b1);
    endfunction

    function void later(logic [127:0] data);
      logic [6:0]  handle     = data[126:120];
      logic [7:0]  partition  = data[119:112];
      logic [16:0] offset     = data[111:95];
      logic [19:0] payload    = data[94:75];
      logic [12:0] length     = data[74:62];
      logic [15:0] context_id = data[61:46];
      logic [23:0] rank       = data[45:22];

      // Cause order 2, 5, 3, 4
      if (!slot[handle].valid) begin
        // A handle freed in the window may still refuse the fragment as extra
        if (fragment_open[handle]) begin
          tme_model other = copy();
          other.fragment_event(error_event(CAUSE_EXTRA_FRAGMENT, handle, partition, payload));
          spawned.push_back(other);
          fragment_open[handle] = 1'b0;
        end
        fragment_event(error_event(CAUSE_BAD_HANDLE, handle, partition, payload));
      end else if (context_id != slot[handle].context_id || rank != slot[handle].rank)
        fragment_event(error_event(CAUSE_SOURCE_MISMATCH, handle, partition, payload));
      else if (partition > slot[handle].count)
        fragment_event(error_event(CAUSE_PARTITION_RANGE, handle, partition, payload));
      else if (outstanding[handle][partition * 4 +: 4] == 4'd0)
        fragment_event(error_event(CAUSE_EXTRA_FRAGMENT, handle, partition, payload));
      else
        count_fragment(handle, partition, offset, payload, length, 1'b0);
    endfunction

    function void count_fragment(int handle, logic [7:0] partition, logic [16:0] offset, logic [19:0] payload,
                                 logic [12:0] length, logic first_flag);
      logic [3:0]  left;
      logic [63:0] address;
      int          parts;
      int          next;
      logic [8:0]  earlier;

      left = outstanding[handle][partition * 4 +: 4] - 4'd1;
      outstanding[handle][partition * 4 +: 4] = left;

      address = 64'd64 * (64'(slot[handle].base) + 64'(partition) * 64'(slot[handle].size)) + 64'(offset);
      dma_queue.push_back({address[47:0], payload, length, 7'(handle), partition, first_flag, 31'd0});
      dma_made++;

      if (left != 0 || 9'(partition) != slot[handle].pointer)
        return;

      // Pointer advance over the run of arrived partitions. This fragment's
      // DMA write is the last of every partition reported.
      parts = int'(slot[handle].count) + 1;
      earlier = slot[handle].pointer;
      next = int'(partition) + 1;
      while (next < parts && outstanding[handle][next * 4 +: 4] == 4'd0)
        next++;
      slot[handle].pointer = 9'(next);
      push_event(advance_event(next == parts, 7'(handle), earlier, 9'(next)), 1'b0, 1'b0, owner[handle], dma_made,
                 1'b0);
      if (next == parts) begin
        slot[handle].valid    = 1'b0;
        freed_edge[handle]    = edge_now;
        bind_open[handle]     = 1'b1;
        fragment_open[handle] = 1'b1;
      end
    endfunction

  endclass

endpackage
