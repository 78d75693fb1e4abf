// ======================================================================
// tme_counter.sv    Outstanding fragment counts in four banks
// ======================================================================

module tme_counter
  import tme_pkg::*;
(
  input  logic               clk,
  input  logic               core_clear,

  // Cycle 1
  input  logic               issue_valid,
  input  logic               issue_first,
  input  logic [127:0]       issue_desc,
  input  logic [6:0]         free_handle,
  input  logic               free_any,

  // Cycle 2
  input  logic               s1_valid,
  input  logic               s1_first,
  input  logic [127:0]       s1_desc,
  input  logic [6:0]         bind_handle,
  input  logic               bind_handle_ok,
  input  logic [3:0]         check_cause,
  input  logic [7:0]         check_last,

  // Counter banks
  output logic [3:0]         bank_ce,
  output logic [3:0]         bank_we,
  output logic [3:0][7:0]    bank_addr,
  output logic [3:0][127:0]  bank_wdata,
  input  logic [3:0][127:0]  bank_rdata,

  // Stage 2
  output logic               entry_valid,
  output queue_entry_t       entry,
  output logic               dma_go
);

  first_fragment_t issue_bind;
  later_fragment_t issue_later;
  first_fragment_t s1_bind;
  later_fragment_t s1_later;

  assign issue_bind  = first_fragment_t'(issue_desc);
  assign issue_later = later_fragment_t'(issue_desc);
  assign s1_bind     = first_fragment_t'(s1_desc);
  assign s1_later    = later_fragment_t'(s1_desc);

  // ====================================================================
  // Decrement in cycle 2
  // ====================================================================

  logic [1:0]   s1_bank;
  logic [4:0]   s1_nibble;
  logic [127:0] read_word;
  logic [3:0]   selected;
  logic         extra;
  logic         arrived;
  logic         later_write;
  logic         bind_write_upper;
  logic         bind_write_lower;

  assign s1_bank   = s1_later.partition[1:0];
  assign s1_nibble = s1_later.partition[6:2];
  assign read_word = bank_rdata[s1_bank];
  assign selected  = read_word[4*s1_nibble +: 4];

  assign extra            = selected == 4'd0;
  assign arrived          = selected == 4'd1;
  assign later_write      = s1_valid && !s1_first && check_cause == 4'd0 && !extra;
  assign bind_write_upper = s1_valid && s1_first && bind_handle_ok;
  assign bind_write_lower = issue_valid && issue_first && free_any;

  // ====================================================================
  // Shared write word
  // ====================================================================

  // At most one bank word is modified per cycle, because the ingress
  // never issues a bind next to a later fragment in cycle 2. A later
  // fragment modifies its read word. A bind writes every count as
  // fragments, and its own count already decremented in its own bank.
  logic         binding;
  logic [3:0]   bind_fragments;
  logic [7:0]   bind_partition;
  logic [127:0] base_word;
  logic [4:0]   nibble;
  logic [3:0]   nibble_value;
  logic [3:0]   own_bank;

  assign binding        = bind_write_upper || bind_write_lower;
  assign bind_fragments = bind_write_upper ? s1_bind.fragments : issue_bind.fragments;
  assign bind_partition = bind_write_upper ? s1_bind.partition : issue_bind.partition;
  assign base_word      = binding ? {32{bind_fragments}} : read_word;
  assign nibble         = binding ? bind_partition[6:2] : s1_nibble;
  assign nibble_value   = binding ? bind_fragments - 4'd1 : selected - 4'd1;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      own_bank[b] = !binding || (bind_partition[1:0] == 2'(b) && bind_partition[7] == bind_write_upper);
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 32; k++) begin
        if (own_bank[b] && nibble == 5'(k)) begin
          bank_wdata[b][4*k +: 4] = nibble_value;
        end else begin
          bank_wdata[b][4*k +: 4] = base_word[4*k +: 4];
        end
      end
    end
  end

  // ====================================================================
  // Bank ports
  // ====================================================================

  // The checks arrive late in cycle 2, so they gate only the enable. A
  // bank held by a later fragment is never read by the issue.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ce[b]   = 1'b0;
      bank_we[b]   = 1'b0;
      bank_addr[b] = {issue_later.handle, issue_later.partition[7]};
      if (bind_write_upper) begin
        bank_ce[b]   = 1'b1;
        bank_we[b]   = 1'b1;
        bank_addr[b] = {bind_handle, 1'b1};
      end else if (s1_valid && !s1_first && s1_bank == 2'(b)) begin
        bank_ce[b]   = later_write;
        bank_we[b]   = 1'b1;
        bank_addr[b] = {s1_later.handle, s1_later.partition[7]};
      end else if (bind_write_lower) begin
        bank_ce[b]   = 1'b1;
        bank_we[b]   = 1'b1;
        bank_addr[b] = {free_handle, 1'b0};
      end else if (issue_valid && !issue_first && issue_later.partition[1:0] == 2'(b)) begin
        bank_ce[b]   = 1'b1;
      end
    end
  end

  // ====================================================================
  // Stage 2 result of a later fragment
  // ====================================================================

  map_request_t request;

  always_comb begin
    request           = '0;
    request.handle    = s1_later.handle;
    request.partition = s1_later.partition;
    request.last      = check_last;
  end

  always_ff @(posedge clk) begin
    if (core_clear) begin
      entry_valid <= 1'b0;
      dma_go      <= 1'b0;
    end else begin
      entry_valid <= s1_valid && !s1_first && (check_cause != 4'd0 || extra || arrived);
      dma_go      <= later_write;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid && !s1_first) begin
      if (check_cause != 4'd0) begin
        entry.op   <= OP_EVENT;
        entry.word <= error_event(check_cause, s1_later.handle, s1_later.partition, s1_later.payload);
      end else if (extra) begin
        entry.op   <= OP_EVENT;
        entry.word <= error_event(CAUSE_EXTRA_FRAGMENT, s1_later.handle, s1_later.partition, s1_later.payload);
      end else begin
        entry.op   <= OP_COMPLETE;
        entry.word <= 64'(request);
      end
    end
  end

endmodule
