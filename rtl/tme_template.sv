// ======================================================================
// tme_template.sv    Template store, bound flags and free list
// ======================================================================

module tme_template
  import tme_pkg::*;
(
  input  logic           clk,
  input  logic           core_clear,

  // Cycle 1
  input  logic           issue_valid,
  input  logic           issue_first,
  input  logic [127:0]   issue_desc,

  // Cycle 2
  input  logic           s1_valid,
  input  logic           s1_first,
  input  logic [127:0]   s1_desc,

  // Allocation and release
  output logic [6:0]     free_handle,
  output logic           free_any,
  output logic [7:0]     free_count,
  input  logic           bind_write,
  input  logic [6:0]     bind_handle,
  input  template_low_t  bind_low,
  input  template_high_t bind_high,
  input  logic           release_valid,
  input  logic [6:0]     release_handle,

  // Template macros
  output logic           low_ce,
  output logic           low_we,
  output logic [6:0]     low_addr,
  output logic [63:0]    low_wdata,
  input  logic [63:0]    low_rdata,
  output logic           high_ce,
  output logic           high_we,
  output logic [6:0]     high_addr,
  output logic [63:0]    high_wdata,
  input  logic [63:0]    high_rdata,

  // Checks of a later fragment in cycle 2
  output logic [3:0]     check_cause,
  output logic [7:0]     check_last,

  // Stage 2
  output logic [39:0]    s2_base,
  output logic [10:0]    s2_size
);

  later_fragment_t issue_later;
  later_fragment_t s1_later;
  template_low_t   low;
  template_high_t  high;

  assign issue_later = later_fragment_t'(issue_desc);
  assign s1_later    = later_fragment_t'(s1_desc);
  assign low         = template_low_t'(low_rdata);
  assign high        = template_high_t'(high_rdata);

  // ====================================================================
  // Bound flags and free list
  // ====================================================================

  logic [127:0] bound;
  logic [7:0]   first_free;
  logic         released;

  // The count feeds only the STATUS register, so it takes a release one
  // cycle late to keep the release off its adder.
  always_ff @(posedge clk) begin
    if (core_clear) begin
      bound      <= '0;
      free_count <= 8'd128;
      released   <= 1'b0;
    end else begin
      if (bind_write) begin
        bound[bind_handle] <= 1'b1;
      end
      if (release_valid) begin
        bound[release_handle] <= 1'b0;
      end
      free_count <= free_count - 8'(bind_write) + 8'(released);
      released   <= release_valid;
    end
  end

  tme_first_zero #(.WIDTH(128)) u_first_free (
    .bits  (bound),
    .index (first_free)
  );

  assign free_handle = first_free[6:0];
  assign free_any    = !first_free[7];

  // ====================================================================
  // Macro ports
  // ====================================================================

  // A bind writes in its cycle 2, when no later fragment is issued
  always_comb begin
    low_ce     = bind_write || (issue_valid && !issue_first);
    low_we     = bind_write;
    low_addr   = bind_write ? bind_handle : issue_later.handle;
    low_wdata  = 64'(bind_low);
    high_ce    = low_ce;
    high_we    = bind_write;
    high_addr  = low_addr;
    high_wdata = 64'(bind_high);
  end

  // ====================================================================
  // Checks
  // ====================================================================

  always_comb begin
    if (!bound[s1_later.handle]) begin
      check_cause = CAUSE_BAD_HANDLE;
    end else if (s1_later.context_id != high.context_id || s1_later.rank != high.rank) begin
      check_cause = CAUSE_SOURCE_MISMATCH;
    end else if (s1_later.partition > low.last) begin
      check_cause = CAUSE_PARTITION_RANGE;
    end else begin
      check_cause = 4'd0;
    end
  end

  assign check_last = low.last;

  always_ff @(posedge clk) begin
    if (s1_valid && !s1_first) begin
      s2_base <= low.base;
      s2_size <= low.size;
    end
  end

endmodule
