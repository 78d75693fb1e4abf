// ======================================================================
// test_power_sram.sv    Kit SRAM models that hold their output
// ======================================================================

`timescale 1ns/1ps

// The project's models drive rd_out unknown while the macro is idle and
// start empty. Unknown values have no activity, so these models hold the
// last word and start from random contents instead. The contents follow
// the bench's +pattern, so that each pattern also reads other words.
// Each model counts the accesses inside the bench's activity window and
// reports them at the end.
module test_power_sram #(
  parameter int BITS       = 64,
  parameter int ADDRESSES  = 7
) (
  output logic [BITS-1:0]      rd_out,
  input  logic [ADDRESSES-1:0] addr_in,
  input  logic                 we_in,
  input  logic [BITS-1:0]      wd_in,
  input  logic                 clk,
  input  logic                 ce_in
);

  localparam int DEPTH = 1 << ADDRESSES;

  logic [BITS-1:0] mem [DEPTH];
  int              seed;

  function automatic int path_hash(input string path);
    int hash = 0;
    for (int i = 0; i < path.len(); i++) hash = hash * 31 + path[i];
    return hash;
  endfunction

  function automatic logic [BITS-1:0] random_word();
    logic [BITS-1:0] word;
    for (int i = 0; i < BITS; i += 32) word[i +: 32] = $random(seed);
    return word;
  endfunction

  // Seed from the pattern and the instance path
  initial begin
    int pattern;
    if (!$value$plusargs("pattern=%d", pattern)) pattern = 1;
    seed = pattern * 32'h9E3779B1 ^ path_hash($sformatf("%m"));
    for (int i = 0; i < DEPTH; i++) mem[i] = random_word();
    rd_out = random_word();
  end

  int accesses = 0;

  always @(posedge clk) begin
    if (test_power_tb.window_open && ce_in === 1'b1) accesses++;
  end

  final $display("ACCESS %m %0d", accesses);

  // An access with unknown controls changes nothing
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      mem[addr_in] <= wd_in;
      rd_out       <= wd_in;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  test_power_sram #(.BITS(256), .ADDRESSES(6)) u_sram (.*);
endmodule

module fakeram7_128x64 (
  output logic [63:0]  rd_out,
  input  logic [6:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  test_power_sram #(.BITS(64), .ADDRESSES(7)) u_sram (.*);
endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  test_power_sram #(.BITS(128), .ADDRESSES(8)) u_sram (.*);
endmodule
