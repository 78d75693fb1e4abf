// ======================================================================
// test_power_tb.sv    Activity windows of scan and BIST on tme
// ======================================================================

`timescale 1ns/1ps

module test_power_tb;

  localparam int CHAINS = 16;

  localparam logic [3:0] IR_IDCODE    = 4'b0001;
  localparam logic [3:0] IR_SCAN      = 4'b0010;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0100;

  // Tester timing in ns
  localparam realtime SHIFT_HALF     = 5.0;
  localparam realtime CAPTURE_HALF   = 0.588;
  localparam realtime RING_HALF      = 2.5;
  localparam realtime SCAN_EN_SETTLE = 20.0;

  // Window lengths in cycles of the window's clock
  localparam int SHIFT_WINDOW   = 100;
  localparam int CAPTURE_PULSES = 2;
  localparam int BIST_LEAD      = 40;
  localparam int BIST_WINDOW    = 400;

  // ====================================================================
  // Tester pins
  // ====================================================================

  logic         core_clock    = 1'b0;
  logic         ring_clock    = 1'b0;
  logic         rst_n         = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic         tck           = 1'b0;
  logic         trst_n        = 1'b1;
  logic         tms           = 1'b1;
  logic         tdi           = 1'b0;
  logic         tdo;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = 16'h0000;
  logic [15:0]  scan_out;
  logic         desc_valid    = 1'b0;
  logic [127:0] desc_data     = '0;
  logic         desc_ready;
  logic         post_valid    = 1'b0;
  logic [127:0] post_data     = '0;
  logic         post_ready;
  logic         dma_valid;
  logic [127:0] dma_data;
  logic         dma_ready     = 1'b0;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic         cpl_ready     = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data  = 8'h00;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  tme dut (
    .clk            (core_clock),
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
    .ring_clk       (ring_clock),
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
  // Results
  // ====================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s", message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("TEST POWER BENCH PASS");
      $finish;
    end else begin
      $display("TEST POWER BENCH FAIL (%0d errors)", errors);
      $fatal(1, "test power bench failed");
    end
  endtask

  // ====================================================================
  // Activity window
  // ====================================================================
  // The dump starts 1 ps after a falling edge and ends 1 ps after the
  // last one, so the file spans whole clock cycles. The marker gives the
  // file its closing time stamp.

  string   dump_path;
  string   window;
  logic    window_mark = 1'b0;
  bit      window_open = 1'b0;
  realtime window_start;

  task automatic open_window();
    #0.001;
    $dumpfile(dump_path);
    $dumpvars(0, dut);
    $dumpvars(0, window_mark);
    window_start = $realtime;
    window_open = 1'b1;
  endtask

  task automatic close_window(input realtime clock_half, input int cycles);
    #0.001;
    window_open = 1'b0;
    window_mark = 1'b1;
    #0 $dumpflush;
    $display("WINDOW %s start_ns %0.3f end_ns %0.3f period_ns %0.3f cycles %0d",
             window, window_start, $realtime, 2.0 * clock_half, cycles);
  endtask

  // ====================================================================
  // Chain lengths
  // ====================================================================

  task automatic read_chains(input string path, output int longest);
    int    fd;
    int    fields;
    int    number;
    int    flops;
    int    seen;
    string line;
    string keyword;
    string first;
    string second;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("chain description %s cannot be opened", path));
      longest = 0;
      return;
    end
    longest = 0;
    seen = 0;
    while ($fgets(line, fd) != 0) begin
      keyword = "";
      fields = $sscanf(line, "%s %d %s %s %d", keyword, number, first, second, flops);
      if (keyword != "chain") continue;
      if (fields != 5 || flops < 1) begin
        fail($sformatf("%s: chain line not understood: %s", path, line));
        continue;
      end
      seen++;
      if (flops > longest) longest = flops;
    end
    $fclose(fd);
    if (seen != CHAINS) fail($sformatf("%s describes %0d chains, not %0d", path, seen, CHAINS));
  endtask

  // ====================================================================
  // Clocks and test access port
  // ====================================================================

  // Shift and reset cycles clock both domains from one tester timing
  task automatic slow_cycle();
    #(SHIFT_HALF);
    core_clock = 1'b1;
    ring_clock = 1'b1;
    #(SHIFT_HALF);
    core_clock = 1'b0;
    ring_clock = 1'b0;
  endtask

  task automatic core_cycle(input realtime half);
    #(half) core_clock = 1'b1;
    #(half) core_clock = 1'b0;
  endtask

  // ring_clk runs free at its own period while this is set
  bit ring_free = 1'b0;

  always begin
    #(RING_HALF);
    if (ring_free) ring_clock = ~ring_clock;
  end

  // tdo changes on the falling edge of tck and is sampled before the rising one
  task automatic tap_step(input logic mode, input logic data, output logic sampled);
    tms = mode;
    tdi = data;
    #10 sampled = tdo;
    tck = 1'b1;
    #10 tck = 1'b0;
  endtask

  task automatic tap_shift(input logic [31:0] data, input int length, output logic [31:0] sampled);
    logic bit_out;
    sampled = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], bit_out);
      sampled[i] = bit_out;
    end
  endtask

  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic        unused;
    logic [31:0] sampled;

    // Select-DR, Select-IR, Capture-IR, Shift-IR
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift({28'h0, code}, 4, sampled);

    // Update-IR, Run-Test/Idle
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    captured = sampled[3:0];
  endtask

  task automatic tap_data(input logic [31:0] data, input int length, output logic [31:0] sampled);
    logic unused;

    // Select-DR, Capture-DR, Shift-DR
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(data, length, sampled);

    // Update-DR, Run-Test/Idle
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset();
    logic unused;
    for (int i = 0; i < 5; i++) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // ====================================================================
  // Random fill
  // ====================================================================

  logic [31:0] fill_state [CHAINS];
  logic [31:0] input_state;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  task automatic seed_fill(input int pattern);
    for (int c = 0; c < CHAINS; c++) begin
      fill_state[c] = 32'h2545F491 + 32'(c) * 32'h9E3779B9 + 32'(pattern) * 32'h85EBCA6B;
    end
    input_state = 32'h27D4EB2F + 32'(pattern) * 32'h165667B1;
  endtask

  function automatic logic [15:0] next_fill();
    logic [15:0] bits;
    for (int c = 0; c < CHAINS; c++) begin
      fill_state[c] = xorshift(fill_state[c]);
      bits[c] = fill_state[c][31];
    end
    return bits;
  endfunction

  function automatic logic [31:0] next_input();
    input_state = xorshift(input_state);
    return input_state;
  endfunction

  // Data inputs take random values for the pattern and hold them
  task automatic fill_inputs();
    for (int w = 0; w < 4; w++) begin
      desc_data[32 * w +: 32] = next_input();
      post_data[32 * w +: 32] = next_input();
    end
    {desc_valid, post_valid, dma_ready, cpl_ready, ring_in_valid} = 5'(next_input());
    ring_in_data = 8'(next_input());
  endtask

  task automatic shift_cycles(input int count, input bit check_out);
    for (int k = 0; k < count; k++) begin
      scan_in = next_fill();
      #(SHIFT_HALF);
      core_clock = 1'b1;
      ring_clock = 1'b1;
      #(SHIFT_HALF);
      if (check_out && $isunknown(scan_out)) fail($sformatf("scan_out is %b in a loaded shift", scan_out));
      core_clock = 1'b0;
      ring_clock = 1'b0;
    end
  endtask

  // ====================================================================
  // Test
  // ====================================================================

  initial begin
    string       path;
    int          pattern;
    int          longest;
    logic [3:0]  captured;
    logic [31:0] sampled;

    if (!$value$plusargs("chains=%s", path)) fail("no +chains=FILE given");
    if (!$value$plusargs("window=%s", window)) fail("no +window=shift|capture|bist given");
    if (!$value$plusargs("dump=%s", dump_path)) fail("no +dump=FILE given");
    if (!$value$plusargs("pattern=%d", pattern)) pattern = 1;
    if (window != "shift" && window != "capture" && window != "bist") fail($sformatf("unknown window %s", window));
    if (errors != 0) finish_run();
    read_chains(path, longest);
    if (errors != 0) finish_run();
    seed_fill(pattern);
    $display("%s: longest chain %0d flops, window %s, pattern %0d", path, longest, window, pattern);

    // Functional reset, with the TAP reset as an edge after time zero
    #1 trst_n = 1'b0;
    #9 repeat (8) slow_cycle();
    trst_n = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (400) begin
      if (desc_ready === 1'b1) break;
      slow_cycle();
    end
    if (desc_ready !== 1'b1) fail("desc_ready not high 400 cycles after reset");
    tap_reset();

    if (window == "bist") begin
      // BIST_CTRL request, then the core clock at speed. Every sequencer
      // runs through the window, which starts after the request has
      // crossed into the core domain.
      tap_instruction(IR_BIST_CTRL, captured);
      if (captured !== IR_IDCODE) fail($sformatf("instruction register captured %b", captured));
      tap_data(32'h1, 1, sampled);
      ring_free = 1'b1;
      repeat (BIST_LEAD) core_cycle(CAPTURE_HALF);
      open_window();
      repeat (BIST_WINDOW) core_cycle(CAPTURE_HALF);
      close_window(CAPTURE_HALF, BIST_WINDOW);
      finish_run();
    end

    // SCAN instruction, then one full load of random fill
    tap_instruction(IR_SCAN, captured);
    if (captured !== IR_IDCODE) fail($sformatf("instruction register captured %b", captured));
    fill_inputs();
    scan_en = 1'b1;
    shift_cycles(longest, 1'b0);

    if (window == "shift") begin
      open_window();
      shift_cycles(SHIFT_WINDOW, 1'b1);
      close_window(SHIFT_HALF, SHIFT_WINDOW);
      finish_run();
    end

    // Launch and capture pulses on clk alone. The ring domain has its
    // own slower capture, which is left out.
    scan_en = 1'b0;
    #(SCAN_EN_SETTLE);
    open_window();
    repeat (CAPTURE_PULSES) core_cycle(CAPTURE_HALF);
    close_window(CAPTURE_HALF, CAPTURE_PULSES);
    finish_run();
  end

  initial begin
    #200us;
    fail("watchdog at 200 us");
    finish_run();
  end

endmodule
