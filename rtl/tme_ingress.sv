// ======================================================================
// tme_ingress.sv    Descriptor capture, skid buffer and issue
// ======================================================================

module tme_ingress (
  input  logic         clk,
  input  logic         core_clear,
  input  logic         enable,
  input  logic         clearing,

  // Parser port
  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  output logic         desc_ready,

  // Bucket store arbitration with the posting unit
  input  logic         post_request,
  output logic         post_search,
  output logic         post_grant,

  // Credits
  input  logic [3:0]   queue_count,
  input  logic         dma_sent,
  input  logic         dma_skip,

  // Issue (cycle 1) and the stage registers behind it
  output logic         issue_valid,
  output logic         issue_first,
  output logic [127:0] issue_desc,
  output logic         s1_valid,
  output logic         s1_first,
  output logic [127:0] s1_desc,
  output logic         s2_valid,
  output logic         s2_first,
  output logic [127:0] s2_desc
);

  // ====================================================================
  // Capture register
  // ====================================================================

  // desc_data goes straight to flop D pins because the parser leaves
  // too little of the cycle for any logic in front of them.
  logic [127:0] capture_data;
  logic         capture_valid;
  logic         capture_after_post;

  always_ff @(posedge clk) begin
    capture_data <= desc_data;
  end

  always_ff @(posedge clk) begin
    if (core_clear) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= desc_valid && desc_ready;
    end
  end

  // A descriptor accepted while a posting waits must not bind ahead of it
  always_ff @(posedge clk) begin
    capture_after_post <= post_request && !post_grant;
  end

  // ====================================================================
  // Skid buffer and head
  // ====================================================================

  logic [127:0] skid_data [2];
  logic [1:0]   skid_after_post;
  logic [1:0]   skid_count;
  logic [1:0]   skid_next;
  logic         use_skid;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_after_post;
  logic         head_first;
  logic [1:0]   head_bank;
  logic         pop;
  logic         push;
  logic [1:0]   write_index;

  assign use_skid        = skid_count != 2'd0;
  assign head_valid      = use_skid || capture_valid;
  assign head_data       = use_skid ? skid_data[0] : capture_data;
  assign head_after_post = use_skid ? skid_after_post[0] : capture_after_post;
  assign head_first      = head_data[127];
  assign head_bank       = head_first ? head_data[52:51] : head_data[113:112];

  assign pop         = issue_valid && use_skid;
  assign push        = capture_valid && !(issue_valid && !use_skid);
  assign skid_next   = skid_count - 2'(pop) + 2'(push);
  assign write_index = skid_count - 2'(pop);

  always_ff @(posedge clk) begin
    if (core_clear) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (push && write_index == 2'(i)) begin
        skid_data[i]       <= capture_data;
        skid_after_post[i] <= capture_after_post && !post_grant;
      end else if (pop && i == 0) begin
        skid_data[0]       <= skid_data[1];
        skid_after_post[0] <= skid_after_post[1] && !post_grant;
      end else begin
        skid_after_post[i] <= skid_after_post[i] && !post_grant;
      end
    end
  end

  // Ready allows for a descriptor in the capture register that may not
  // issue, and for one more accepted at this edge.
  always_ff @(posedge clk) begin
    if (core_clear) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= enable && !clearing && (3'(skid_next) + 3'(desc_ready)) <= 3'd1;
    end
  end

  // ====================================================================
  // Resources held for the next cycle
  // ====================================================================

  // A later fragment writes its counter bank back in the cycle after its
  // read. A bind writes all four banks and the template store then, and
  // a bind or posting writes its bin then.
  logic [3:0] bank_busy;
  logic       bucket_busy;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      bank_busy   <= '0;
      bucket_busy <= 1'b0;
    end else begin
      bank_busy   <= issue_valid ? (issue_first ? 4'hf : (4'b0001 << head_bank)) : 4'h0;
      bucket_busy <= (issue_valid && issue_first) || post_grant;
    end
  end

  // ====================================================================
  // Credits
  // ====================================================================

  // Completion queue entries are reserved from issue until the stage-2
  // push: three for a first fragment, one otherwise.
  logic       post_stage1;
  logic       post_stage2;
  logic [3:0] dma_credit;
  logic [4:0] queue_reserved;
  logic [4:0] queue_room;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      post_stage1 <= 1'b0;
      post_stage2 <= 1'b0;
      dma_credit  <= 4'd9;
    end else begin
      post_stage1 <= post_grant;
      post_stage2 <= post_stage1;
      dma_credit  <= dma_credit - 4'(issue_valid) + 4'(dma_sent) + 4'(dma_skip);
    end
  end

  assign queue_reserved = 5'(queue_count)
                        + (s1_valid ? (s1_first ? 5'd3 : 5'd1) : 5'd0)
                        + (s2_valid ? (s2_first ? 5'd3 : 5'd1) : 5'd0)
                        + 5'(post_stage1)
                        + 5'(post_stage2);
  assign queue_room     = 5'd8 - queue_reserved;

  // ====================================================================
  // Issue
  // ====================================================================

  logic older_first;
  logic later_ok;
  logic first_ok;

  // A first fragment accepted no later than the waiting posting goes first
  assign older_first = (capture_valid && capture_data[127] && !capture_after_post)
                    || (skid_count >= 2'd1 && skid_data[0][127] && !skid_after_post[0])
                    || (skid_count == 2'd2 && skid_data[1][127] && !skid_after_post[1]);

  assign later_ok = !head_first
                 && !bank_busy[head_bank]
                 && dma_credit != 4'd0
                 && queue_room >= 5'd2;

  assign first_ok = head_first
                 && bank_busy == 4'h0
                 && !bucket_busy
                 && dma_credit != 4'd0
                 && queue_room >= 5'd4
                 && !(post_request && head_after_post);

  assign issue_valid = head_valid && !core_clear && (later_ok || first_ok);
  assign issue_first = head_first;
  assign issue_desc  = head_data;

  // A bind issues only while post_search is low, so the posting unit's
  // list search and hash can serve both.
  assign post_search = post_request && !older_first;

  assign post_grant = post_search
                   && !core_clear
                   && !clearing
                   && !bucket_busy
                   && !(issue_valid && issue_first)
                   && queue_room >= 5'd4;

  // ====================================================================
  // Stage registers
  // ====================================================================

  always_ff @(posedge clk) begin
    if (core_clear) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      s1_first <= issue_first;
      s1_desc  <= issue_desc;
    end
    if (s1_valid) begin
      s2_first <= s1_first;
      s2_desc  <= s1_desc;
    end
  end

endmodule
