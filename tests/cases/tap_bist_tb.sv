// ======================================================================
// tap_bist_tb.sv    TAP and BIST controller driven by a TMS/TDI list
// ======================================================================

`timescale 1ps / 1ps

module tap_bist_tb;

  localparam int CLK_HALF = 588;
  localparam int TCK_HALF = 10000;
  localparam int MAX_STEPS = 4096;

  logic         clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst = 1'b1;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         test_mode;
  logic         bist_request;
  logic         bist_done;
  logic [119:0] bist_status;
  logic [1:0]   steps [MAX_STEPS];
  int           step_count;
  int           clk_cycle = 0;
  int           request_cycle = -1;

  tme_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .test_mode    (test_mode),
    .bist_request (bist_request),
    .bist_done    (bist_done),
    .bist_status  (bist_status)
  );

  tme_mbist u_mbist (
    .clk           (clk),
    .rst           (rst),
    .request       (bist_request),
    .fence         (),
    .bist_sel      (),
    .seq64_ce      (),
    .seq64_we      (),
    .seq64_addr    (),
    .seq64_wdata   (),
    .seq64_check   (),
    .seq64_expect  (),
    .seq128_ce     (),
    .seq128_we     (),
    .seq128_addr   (),
    .seq128_wdata  (),
    .seq128_check  (),
    .seq128_expect (),
    .seq256_ce     (),
    .seq256_we     (),
    .seq256_addr   (),
    .seq256_wdata  (),
    .seq256_check  (),
    .seq256_expect (),
    .fail          (12'd0),
    .done          (bist_done),
    .status        (bist_status)
  );

  always #CLK_HALF clk = ~clk;

  // Cycles of clk from the rising request to the rising done
  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  always @(posedge bist_request) begin
    request_cycle = clk_cycle;
  end

  always @(posedge bist_done) begin
    $display("DONE_CYCLES %0d", clk_cycle - request_cycle);
  end

  // One list entry a tck cycle, tms then tdi. tdo is recorded at each
  // rising edge, before the TAP acts on that entry.
  initial begin
    string tdo_bits;

    if (!$value$plusargs("steps=%d", step_count)) $fatal(1, "no +steps");
    $readmemb("tap_steps.mem", steps, 0, step_count - 1);

    // A falling trst_n, so that the TAP's asynchronous reset acts
    #(TCK_HALF);
    trst_n = 1'b0;
    repeat (8) @(posedge clk);
    rst = 1'b0;
    #(3 * TCK_HALF);
    trst_n = 1'b1;
    #(TCK_HALF);

    tdo_bits = "";
    for (int index = 0; index < step_count; index++) begin
      {tms, tdi} = steps[index];
      #(TCK_HALF);
      tck = 1'b1;
      tdo_bits = {tdo_bits, tdo ? "1" : "0"};
      #(TCK_HALF);
      tck = 1'b0;
    end
    $display("TDO %s", tdo_bits);
    $display("TEST_MODE %0d REQUEST %0d", test_mode, bist_request);
    $finish;
  end

endmodule
