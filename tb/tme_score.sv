// ====================================================================
// tme_score.sv    Scoreboard over the open orderings of the model
// ====================================================================

package tme_score;

  import tme_ref::*;

  localparam int MOST_ORDERINGS = 64;

  // Each candidate is one order of events that the specification allows
  // so far. Where it leaves the order free, both are kept until the
  // outputs tell them apart.
  class tme_scoreboard;
    tme_model candidate [$];
    string    failure;
    int       forks;

    // One ordering for each list depth in range, until postings tell the depth
    function new(int unsigned least_depth, int unsigned most_depth);
      for (int unsigned depth = least_depth; depth <= most_depth; depth++) begin
        tme_model one = new(depth);
        candidate.push_back(one);
      end
      failure = "";
      forks = 0;
    endfunction

    function tme_model lead();
      return candidate[0];
    endfunction

    function void clear(bit default_config);
      foreach (candidate[i]) begin
        candidate[i].clear();
        if (default_config) candidate[i].seed = 6'd0;
      end
      merge();
    endfunction

    function void set_seed(logic [5:0] seed);
      foreach (candidate[i]) candidate[i].seed = seed;
      merge();
    endfunction

    // A configuration write that a reset may have lost
    function void maybe_seed(logic [5:0] seed);
      int n = candidate.size();
      for (int i = 0; i < n; i++) begin
        tme_model other = candidate[i].copy();
        other.seed = seed;
        candidate.push_back(other);
      end
      merge();
    endfunction

    function void merge();
      tme_model kept [$];
      foreach (candidate[i]) begin
        bit seen = 0;
        foreach (kept[k])
          if (!seen && kept[k].same(candidate[i])) seen = 1;
        if (!seen) kept.push_back(candidate[i]);
      end
      candidate = kept;
    endfunction

    function void limit();
      merge();
      if (candidate.size() > MOST_ORDERINGS)
        failure = $sformatf("bench limit: more than %0d open orderings", MOST_ORDERINGS);
    endfunction

    // A model and the models it forked while it took one request
    function void run_descriptor(tme_model one, logic [127:0] data, ref tme_model next [$]);
      one.spawned.delete();
      one.descriptor(data);
      next.push_back(one);
      foreach (one.spawned[k]) next.push_back(one.spawned[k]);
      one.spawned.delete();
    endfunction

    // Inputs taken at one edge; a posting and a descriptor at the same edge may go in either order.
    function bit take_inputs(bit desc_fire, logic [127:0] desc_data, bit post_fire, logic [127:0] post_data,
                             int unsigned clock_edge);
      tme_model next [$];
      foreach (candidate[i]) begin
        candidate[i].at_edge(clock_edge);
        if (desc_fire && post_fire) begin
          tme_model posted_first = candidate[i].copy();
          tme_model taken [$];
          posted_first.post(post_data);
          run_descriptor(posted_first, desc_data, next);
          run_descriptor(candidate[i], desc_data, taken);
          foreach (taken[k]) begin
            taken[k].post(post_data);
            next.push_back(taken[k]);
          end
        end else if (desc_fire)
          run_descriptor(candidate[i], desc_data, next);
        else if (post_fire) begin
          candidate[i].post(post_data);
          next.push_back(candidate[i]);
        end else
          next.push_back(candidate[i]);
      end
      if (desc_fire && post_fire) forks++;
      candidate = next;
      limit();
      return failure == "";
    endfunction

    // Outputs that left at one edge
    function bit take_outputs(bit dma_fire, logic [127:0] dma_data, bit cpl_fire, logic [63:0] cpl_data);
      tme_model kept [$];
      string reason = "";
      foreach (candidate[i]) begin
        tme_model group [$];
        if (cpl_fire) begin
          candidate[i].spawned.delete();
          if (candidate[i].take_event(cpl_data))
            group.push_back(candidate[i]);
          else if (reason == "")
            reason = candidate[i].note;
          foreach (candidate[i].spawned[k]) group.push_back(candidate[i].spawned[k]);
          candidate[i].spawned.delete();
        end else
          group.push_back(candidate[i]);
        foreach (group[k])
          if (!dma_fire || group[k].take_dma(dma_data))
            kept.push_back(group[k]);
          else if (reason == "")
            reason = group[k].note;
      end
      if (kept.size() == 0) begin
        failure = reason;
        return 0;
      end
      candidate = kept;
      limit();
      return failure == "";
    endfunction

    function bit idle();
      foreach (candidate[i])
        if (candidate[i].idle()) return 1;
      return 0;
    endfunction

    // Orderings still waiting for outputs that never came are dropped, and
    // every handle freed earlier is free for certain.
    function bit settle();
      tme_model kept [$];
      foreach (candidate[i]) begin
        candidate[i].close_all();
        if (candidate[i].idle()) kept.push_back(candidate[i]);
      end
      if (kept.size() == 0) begin
        failure = $sformatf("outputs never left: %s", candidate[0].pending());
        return 0;
      end
      candidate = kept;
      merge();
      return 1;
    endfunction

  endclass

endpackage
