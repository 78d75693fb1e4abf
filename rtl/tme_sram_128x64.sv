// ======================================================================
// tme_sram_128x64.sv    128 by 64 SRAM with BIST collar
// ======================================================================

module tme_sram_128x64 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [6:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [6:0]   bist_addr,
  input  logic         bist_wdata,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [6:0]   macro_addr;
  logic [63:0]  macro_wdata;
  logic [63:0]  macro_rdata;
  logic         mismatch;
  logic         fail_q;

  // Collar
  assign macro_ce    = bist_sel ? bist_ce : ce;
  assign macro_we    = bist_sel ? bist_we : we;
  assign macro_addr  = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? {64{bist_wdata}} : wdata;

  fakeram7_128x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  assign rdata = macro_rdata;

  // Comparator
  assign mismatch = bist_check & (macro_rdata != {64{bist_expect}});

  always_ff @(posedge clk) begin
    fail_q <= mismatch;
  end

  assign bist_fail = fail_q;

endmodule
