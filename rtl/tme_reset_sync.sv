// ======================================================================
// tme_reset_sync.sv    Reset synchronizer with test bypass
// ======================================================================

module tme_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic sync_first;
  logic sync_second;

  // Both edges of rst_n are synchronized, so assertion also waits for
  // the clock. The flops have no reset of their own for that reason.
  always_ff @(posedge clk) begin
    sync_first  <= rst_n;
    sync_second <= sync_first;
  end

  // Scan drives the reset straight from the pin
  assign rst = test_mode ? ~rst_n : ~sync_second;

endmodule
