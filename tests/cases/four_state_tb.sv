// ======================================================================
// four_state_tb.sv    Control outputs of tme known after reset
// ======================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CYCLES  = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int IDLE_CYCLES   = 200;
  localparam int DMA_EXPECTED  = 8;
  localparam int CPL_LEAST     = 4;

  // ====================================================================
  // Clocks
  // ====================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic tck      = 1'b0;

  initial begin
    #0.313;
    forever #0.588 clk = ~clk;
  end

  initial begin
    #1.777;
    forever #2.5 ring_clk = ~ring_clk;
  end

  initial begin
    #3.141;
    forever #10.0 tck = ~tck;
  end

  // ====================================================================
  // Design
  // ====================================================================

  logic         rst_n         = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic         trst_n        = 1'b0;
  logic         desc_valid    = 1'b0;
  logic [127:0] desc_data     = '0;
  wire          desc_ready;
  logic         post_valid    = 1'b0;
  logic [127:0] post_data     = '0;
  wire          post_ready;
  wire          dma_valid;
  wire  [127:0] dma_data;
  logic         dma_ready     = 1'b0;
  wire          cpl_valid;
  wire  [63:0]  cpl_data;
  logic         cpl_ready     = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data  = '0;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  logic         tms           = 1'b1;
  logic         tdi           = 1'b0;
  wire          tdo;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  wire  [15:0]  scan_out;

  tme dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .post_valid     (post_valid),
    .post_data      (post_data),
    .post_ready     (post_ready),
    .dma_valid      (dma_valid),
    .dma_data       (dma_data),
    .dma_ready      (dma_ready),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .cpl_ready      (cpl_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ====================================================================
  // Verdict
  // ====================================================================

  int core_checked = 0;
  int ring_checked = 0;
  int tdo_checked  = 0;

  task automatic fail(input string reason);
    $display("FOUR-STATE FAIL at %0.3f ns: %s", $realtime, reason);
    $fatal(1, "four-state check failed");
  endtask

  function automatic bit unknown(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  initial begin : watchdog
    #20000;
    fail("watchdog at 20 us");
  end

  // ====================================================================
  // Control outputs
  // ====================================================================
  // The control outputs are the valid and ready outputs of the core
  // ports (desc_ready, post_ready, dma_valid, cpl_valid) and the ring
  // byte strobe (ring_out_valid). Data buses are left out, and so is
  // scan_out, which shows the last flop of each chain in functional
  // operation. Each output is judged at every edge of its clock once its
  // reset has been low for SETTLE_CYCLES edges, the shortest reset that
  // the interface allows. tdo is judged as well, at every rising tck edge
  // in a shift state, where the tester samples it.

  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  bit shifting         = 1'b0;

  always @(posedge clk) begin
    if (core_reset_edges >= SETTLE_CYCLES) begin
      if (unknown(desc_ready)) fail($sformatf("desc_ready is %b", desc_ready));
      if (unknown(post_ready)) fail($sformatf("post_ready is %b", post_ready));
      if (unknown(dma_valid))  fail($sformatf("dma_valid is %b", dma_valid));
      if (unknown(cpl_valid))  fail($sformatf("cpl_valid is %b", cpl_valid));
      core_checked++;
    end else if (!rst_n) begin
      core_reset_edges++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_reset_edges >= SETTLE_CYCLES) begin
      if (unknown(ring_out_valid)) fail($sformatf("ring_out_valid is %b", ring_out_valid));
      ring_checked++;
    end else if (!ring_rst_n) begin
      ring_reset_edges++;
    end
  end

  // ====================================================================
  // Resets
  // ====================================================================
  // All three resets are low from time zero, so trst_n has cleared test
  // mode before the synchronizers first sample rst_n and ring_rst_n.
  // rst_n and ring_rst_n are both held for RESET_CYCLES of the slower
  // ring_clk. The core samples the CONTROL handshake through synchronizers
  // without reset, so a core that leaves reset before the ring reset has
  // acted takes an unknown CONTROL word.

  bit core_up = 1'b0;
  bit ring_up = 1'b0;
  bit tap_up  = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge clk) rst_n = 1'b1;
    core_up = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
    ring_up = 1'b1;
  end

  initial begin
    repeat (2) @(posedge tck);
    @(negedge tck) trst_n = 1'b1;
    tap_up = 1'b1;
  end

  // ====================================================================
  // Core traffic
  // ====================================================================
  // One receive is posted and bound, and its four partitions of two
  // fragments each arrive. An unmatched first fragment and a cancel
  // follow. The sinks are ready in three cycles of four.

  localparam logic [15:0] CONTEXT = 16'h0042;
  localparam logic [23:0] RANK    = 24'h000007;
  localparam logic [23:0] TAG     = 24'h000123;

  int         core_cycle = 0;
  int         dma_count  = 0;
  int         cpl_count  = 0;
  int         bind_count = 0;
  logic [6:0] handle     = '0;

  always @(posedge clk) begin
    core_cycle++;
    if (dma_valid === 1'b1 && dma_ready) begin
      dma_count++;
    end
    if (cpl_valid === 1'b1 && cpl_ready) begin
      cpl_count++;
      if (cpl_data[63:60] == 4'd1) begin
        handle = cpl_data[59:53];
        bind_count++;
      end
    end
    dma_ready <= core_up && (core_cycle % 4 != 3);
    cpl_ready <= core_up && (core_cycle % 4 != 1);
  end

  function automatic logic [127:0] posting(input logic [1:0] opcode, input logic [39:0] base);
    return {opcode, 1'b0, 1'b0, CONTEXT, RANK, TAG, base, 11'd2, 8'd3, 1'b0};
  endfunction

  function automatic logic [127:0] first_fragment(input logic [23:0] tag, input logic [19:0] payload);
    return {1'b1, CONTEXT, RANK, tag, 4'd2, 8'd0, 17'd0, payload, 13'd64, 1'b0};
  endfunction

  function automatic logic [127:0] later_fragment(input logic [7:0] partition, input logic [16:0] offset,
                                                  input logic [19:0] payload);
    return {1'b0, handle, partition, offset, payload, 13'd64, CONTEXT, RANK, 22'd0};
  endfunction

  task automatic send_posting(input logic [127:0] word);
    @(posedge clk);
    post_valid <= 1'b1;
    post_data  <= word;
    do @(posedge clk); while (post_ready !== 1'b1);
    post_valid <= 1'b0;
    post_data  <= '0;
  endtask

  task automatic send_descriptor(input logic [127:0] word);
    @(posedge clk);
    desc_valid <= 1'b1;
    desc_data  <= word;
    do @(posedge clk); while (desc_ready !== 1'b1);
    desc_valid <= 1'b0;
    desc_data  <= '0;
  endtask

  bit core_done = 1'b0;

  initial begin : core_traffic
    int partition;
    wait (core_up);
    fork
      wait (desc_ready === 1'b1 && post_ready === 1'b1);
      begin
        repeat (200) @(posedge clk);
        fail("desc_ready and post_ready not high 200 cycles after rst_n");
      end
    join_any
    disable fork;

    send_posting(posting(2'b01, 40'h100));
    repeat (4) @(posedge clk);
    send_descriptor(first_fragment(TAG, 20'h00010));
    wait (bind_count == 1);
    send_descriptor(later_fragment(8'd0, 17'd64, 20'h00011));
    for (partition = 1; partition < 4; partition++) begin
      send_descriptor(later_fragment(8'(partition), 17'd0, 20'h00020 + 20'(partition)));
      send_descriptor(later_fragment(8'(partition), 17'd64, 20'h00030 + 20'(partition)));
    end
    send_descriptor(first_fragment(24'h000999, 20'h00040));
    send_posting(posting(2'b10, 40'h200));

    fork
      wait (dma_count == DMA_EXPECTED && cpl_count >= CPL_LEAST);
      begin
        repeat (500) @(posedge clk);
        fail($sformatf("traffic incomplete: %0d DMA writes, %0d events", dma_count, cpl_count));
      end
    join_any
    disable fork;
    core_done = 1'b1;
  end

  // ====================================================================
  // Ring traffic
  // ====================================================================
  // A read of RING_ID and a write of CONTROL with its reset value, which
  // also crosses to the core.

  logic [7:0] ring_seen [$];
  bit         ring_done = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_seen.push_back(ring_out_data);
    end
  end

  task automatic ring_send(input logic [7:0] value);
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data  <= value;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data  <= '0;
  endtask

  initial begin : ring_traffic
    wait (ring_up && core_up);
    repeat (4) @(posedge ring_clk);
    ring_send(8'h80);
    ring_send(8'h00);
    ring_send(8'h00);
    ring_send(8'h01);
    ring_send(8'h01);
    ring_send(8'h00);
    repeat (4) @(posedge ring_clk);
    if (ring_seen.size() != 6) fail($sformatf("%0d ring bytes forwarded, 6 sent", ring_seen.size()));
    if ({ring_seen[2], ring_seen[1]} !== 16'h7E01) fail($sformatf("RING_ID read %h%h", ring_seen[2], ring_seen[1]));
    ring_done = 1'b1;
  end

  // ====================================================================
  // Test access port
  // ====================================================================
  // tms and tdi change on the falling edge of tck. IDCODE is read, then
  // BIST_STATUS, BIST_CTRL with the request left low, and BYPASS.

  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
    if (shifting) begin
      if (unknown(out)) fail($sformatf("tdo is %b while shifting", out));
      tdo_checked++;
    end
  endtask

  task automatic tap_ir(input logic [3:0] instruction);
    logic out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    shifting = 1'b1;
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], out);
    end
    shifting = 1'b0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    logic out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    shifting = 1'b1;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    shifting = 1'b0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  bit tap_done = 1'b0;

  initial begin : tap_traffic
    logic [127:0] word;
    logic         out;
    wait (tap_up && core_up);
    tap_step(1'b0, 1'b0, out);
    tap_dr(32, '0, word);
    if (word[31:0] !== 32'h2A7E0001) fail($sformatf("IDCODE read %h", word[31:0]));
    tap_ir(4'b0101);
    tap_dr(120, '0, word);
    tap_ir(4'b0100);
    tap_dr(1, '0, word);
    tap_ir(4'b1111);
    tap_dr(8, 128'h5A, word);
    tap_done = 1'b1;
  end

  // ====================================================================
  // End
  // ====================================================================

  initial begin : finish
    wait (core_done && ring_done && tap_done);
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("%-16s %8s", "Domain", "Edges");
    $display("%-16s %8d", "clk", core_checked);
    $display("%-16s %8d", "ring_clk", ring_checked);
    $display("%-16s %8d", "tck (tdo)", tdo_checked);
    $display("%0d DMA writes, %0d completion events", dma_count, cpl_count);
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
