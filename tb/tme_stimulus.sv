// ====================================================================
// tme_stimulus.sv    Posted receives and their fragments for tests
// ====================================================================

package tme_stimulus;

  import tme_ref::*;

  // One receive and the message that binds it. The key fields are the
  // message's; a wildcard receive posts other values in the fields it
  // ignores.
  class tme_message;
    static int unsigned bases    = 0;
    static int unsigned payloads = 0;

    logic [15:0] context_id;
    logic [23:0] rank;
    logic [23:0] tag;
    logic        any_rank;
    logic        any_tag;
    logic [39:0] base;
    logic [10:0] size;
    logic [7:0]  count;
    logic [3:0]  fragments;
    int          handle;
    int          left [256];

    function new(int partitions, int fragments_each);
      context_id = 16'($urandom);
      rank       = 24'($urandom);
      tag        = 24'($urandom);
      any_rank   = 1'b0;
      any_tag    = 1'b0;
      bases++;
      base       = {8'($urandom), 32'(bases)};
      size       = 11'($urandom_range(2047, 1));
      count      = 8'(partitions - 1);
      fragments  = 4'(fragments_each);
      handle     = -1;
      foreach (left[i]) left[i] = 0;
    endfunction

    function int partitions();
      return int'(count) + 1;
    endfunction

    function void aim(logic [5:0] bin, logic [5:0] seed);
      tag[5:0] = tag[5:0] ^ bin_of(context_id, rank, tag, seed) ^ bin;
    endfunction

    function void same_key(tme_message other);
      context_id = other.context_id;
      rank       = other.rank;
      tag        = other.tag;
    endfunction

    function bit complete();
      foreach (left[i])
        if (left[i] > 0) return 0;
      return 1;
    endfunction

    function logic [127:0] post_data();
      return posting(2'b01, any_rank, any_tag, context_id, any_rank ? ~rank : rank, any_tag ? ~tag : tag,
                     base, size, count);
    endfunction

    function logic [127:0] cancel_data();
      return posting(2'b10, any_rank, any_tag, context_id, any_rank ? 24'($urandom) : rank,
                     any_tag ? 24'($urandom) : tag, base, 11'($urandom), 8'($urandom));
    endfunction

    // Counts are set as if the fragment binds this receive.
    function logic [127:0] first_data(int partition);
      payloads++;
      for (int p = 0; p < 256; p++)
        left[p] = p < partitions() ? int'(fragments) : 0;
      if (partition < partitions() && left[partition] > 0)
        left[partition]--;
      return first_fragment(context_id, rank, tag, fragments, 8'(partition), 17'($urandom), 20'(payloads),
                            13'($urandom));
    endfunction

    function logic [127:0] later_data(int partition);
      payloads++;
      if (left[partition] > 0)
        left[partition]--;
      return later_fragment(7'(handle), 8'(partition), 17'($urandom), 20'(payloads), 13'($urandom),
                            context_id, rank);
    endfunction

  endclass

endpackage
