// ======================================================================
// scan_shift_tb.sv    Scan shift through every chain of tme
// ======================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS      = 16;
  localparam int MAX_CYCLES  = 4096;
  localparam int EXTRA_BITS  = 32;
  localparam int READY_LIMIT = 400;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN   = 4'b0010;

  // ====================================================================
  // Tester pins
  // ====================================================================

  // One tester timing drives clk and ring_clk
  logic         test_clock    = 1'b0;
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
    .clk            (test_clock),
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
    .ring_clk       (test_clock),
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
      $display("SCAN SHIFT PASS");
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL (%0d errors)", errors);
      $fatal(1, "scan shift failed");
    end
  endtask

  // ====================================================================
  // Chain description
  // ====================================================================

  int chain_flops    [CHAINS];
  int chain_lockups  [CHAINS];
  int chain_parity   [CHAINS];
  int counted_flops  [CHAINS];
  int counted_lockup [CHAINS];
  bit chain_seen     [CHAINS];

  task automatic read_chains(input string path);
    int    fd;
    int    line_number;
    int    fields;
    int    current;
    int    number;
    int    flops;
    int    lockups;
    int    inverting;
    string line;
    string keyword;
    string first;
    string second;

    for (int c = 0; c < CHAINS; c++) begin
      chain_seen[c]     = 1'b0;
      counted_flops[c]  = 0;
      counted_lockup[c] = 0;
    end

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("chain description %s cannot be opened", path));
      return;
    end

    line_number = 0;
    current = -1;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      keyword = "";
      fields = $sscanf(line, "%s", keyword);
      if (fields <= 0 || keyword.len() == 0 || keyword[0] == "#") continue;

      if (keyword == "chain") begin
        fields = $sscanf(line, "%s %d %s %s %d %d %d", keyword, number, first, second,
                         flops, lockups, inverting);
        if (fields != 7 || number < 0 || number >= CHAINS || chain_seen[number]
            || first != $sformatf("scan_in[%0d]", number)
            || second != $sformatf("scan_out[%0d]", number)) begin
          fail($sformatf("%s line %0d not understood: %s", path, line_number, line));
          current = -1;
          continue;
        end
        current               = number;
        chain_seen[number]    = 1'b1;
        chain_flops[number]   = flops;
        chain_lockups[number] = lockups;
        chain_parity[number]  = inverting;
      end else if (keyword == "flop" || keyword == "lockup") begin
        fields = $sscanf(line, "%s %s %s", keyword, first, second);
        if (fields != 3 || current < 0 || (second != "clk" && second != "ring_clk")) begin
          fail($sformatf("%s line %0d not understood: %s", path, line_number, line));
        end else if (keyword == "flop") begin
          counted_flops[current]++;
        end else begin
          counted_lockup[current]++;
        end
      end else begin
        fail($sformatf("%s line %0d not understood: %s", path, line_number, line));
      end
    end
    $fclose(fd);

    for (int c = 0; c < CHAINS; c++) begin
      if (!chain_seen[c]) begin
        fail($sformatf("chain %0d missing from %s", c, path));
      end else if (counted_flops[c] != chain_flops[c] || counted_lockup[c] != chain_lockups[c]
                   || chain_parity[c] != chain_flops[c] % 2 || chain_flops[c] < 1) begin
        fail($sformatf("chain %0d has %0d flop and %0d lockup lines under a header of %0d, %0d, inverting %0d",
                       c, counted_flops[c], counted_lockup[c], chain_flops[c], chain_lockups[c],
                       chain_parity[c]));
      end
    end
  endtask

  // ====================================================================
  // Core clock and test access port
  // ====================================================================

  task automatic clock_cycle();
    #5 test_clock = 1'b1;
    #5 test_clock = 1'b0;
  endtask

  task automatic clock_cycles(input int count);
    repeat (count) clock_cycle();
  endtask

  task automatic wait_ready(input string phase);
    int cycles;
    cycles = 0;
    while (desc_ready !== 1'b1 && cycles < READY_LIMIT) begin
      clock_cycle();
      cycles++;
    end
    if (desc_ready !== 1'b1) begin
      fail($sformatf("desc_ready not high %0d cycles after %s", READY_LIMIT, phase));
    end else begin
      $display("desc_ready high %0d cycles after %s", cycles, phase);
    end
  endtask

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

  // ====================================================================
  // Patterns
  // ====================================================================

  logic [15:0] stimulus [MAX_CYCLES];
  logic [15:0] response [MAX_CYCLES];

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  // A 0011 flush as long as the longest chain, each chain in its own
  // phase, then random bits from a generator seeded by chain
  task automatic make_pattern(input int flush, input int cycles);
    logic [31:0] state [CHAINS];
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h2545F491 + 32'(c) * 32'h9E3779B9;
    end
    for (int k = 1; k <= cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (k <= flush) begin
          stimulus[k][c] = ((k + c) >> 1) & 1;
        end else begin
          state[c] = xorshift(state[c]);
          stimulus[k][c] = state[c][31];
        end
      end
    end
  endtask

  // Bit shifted in at cycle k leaves a chain of n flops after edge k+n-1
  function automatic int correct_bits(input int c, input int length, input int parity, input int cycles);
    int count;
    count = 0;
    for (int k = length; k <= cycles; k++) begin
      if (response[k][c] === (stimulus[k - length + 1][c] ^ parity[0])) count++;
    end
    return count;
  endfunction

  function automatic bit aligned(input int c, input int length, input int parity, input int cycles);
    for (int k = length; k <= cycles; k++) begin
      if (response[k][c] !== (stimulus[k - length + 1][c] ^ parity[0])) return 1'b0;
    end
    return 1'b1;
  endfunction

  // ====================================================================
  // Test
  // ====================================================================

  initial begin
    string       path;
    logic [3:0]  captured;
    logic [31:0] sampled;
    logic        unused;
    int          longest;
    int          cycles;
    int          compared;
    int          correct;
    int          seen_length;
    int          seen_parity;
    bit          chain_ok;
    string       seen;
    string       verdict;

    if (!$value$plusargs("chains=%s", path)) begin
      fail("no +chains=FILE given");
      finish_run();
    end
    read_chains(path);
    if (errors != 0) finish_run();

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_flops[c] > longest) longest = chain_flops[c];
    end
    cycles = 2 * longest + EXTRA_BITS;
    if (cycles >= MAX_CYCLES) begin
      fail($sformatf("longest chain of %0d flops needs more than %0d cycles", longest, MAX_CYCLES));
      finish_run();
    end
    $display("%s: %0d chains of up to %0d flops, %0d shift cycles", path, CHAINS, longest, cycles);

    // Functional reset. trst_n falls after time zero, so that every
    // simulator sees the TAP's asynchronous reset as an edge.
    #1 trst_n = 1'b0;
    #9 clock_cycles(8);
    trst_n = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ready("core reset");

    // The synchronizer delays an assertion by two edges
    rst_n = 1'b0;
    clock_cycle();
    if (desc_ready !== 1'b1) fail("functional mode: desc_ready fell one edge after rst_n");
    clock_cycles(2);
    if (desc_ready !== 1'b0) fail("functional mode: desc_ready high three edges after rst_n");
    rst_n = 1'b1;
    wait_ready("second core reset");

    // SCAN instruction from Test-Logic-Reset, then its one-bit register
    for (int i = 0; i < 5; i++) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_instruction(IR_SCAN, captured);
    if (captured !== IR_IDCODE) fail($sformatf("instruction register captured %b", captured));
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_data(32'h0000_00B5, 8, sampled);
    if (sampled[7:0] !== 8'h6A) fail($sformatf("SCAN data register shifted %h, not a one-bit delay", sampled[7:0]));
    $display("TAP: instruction register captured %b, SCAN register shifted %h", captured, sampled[7:0]);

    // In test mode rst_n acts at the next edge
    rst_n = 1'b0;
    clock_cycle();
    if (desc_ready !== 1'b0) fail("test mode: desc_ready still high one edge after rst_n");
    else $display("test mode: rst_n bypasses the synchronizer");
    rst_n = 1'b1;

    // Shift. scan_in changes with the falling edge, and scan_out is
    // strobed 4 ns after the rising edge.
    make_pattern(longest, cycles);
    scan_en = 1'b1;
    for (int k = 1; k <= cycles; k++) begin
      scan_in = stimulus[k];
      #5 test_clock = 1'b1;
      #4 response[k] = scan_out;
      #1 test_clock = 1'b0;
    end
    scan_en = 1'b0;

    // Compare and report
    for (int c = 0; c < CHAINS; c++) begin
      compared = cycles - chain_flops[c] + 1;
      correct = correct_bits(c, chain_flops[c], chain_parity[c], cycles);
      seen_length = 0;
      seen_parity = 0;
      for (int length = 1; length <= cycles - EXTRA_BITS && seen_length == 0; length++) begin
        for (int parity = 0; parity < 2 && seen_length == 0; parity++) begin
          if (aligned(c, length, parity, cycles)) begin
            seen_length = length;
            seen_parity = parity;
          end
        end
      end
      chain_ok = correct == compared;
      if (!chain_ok) errors++;
      seen = "none";
      if (seen_length != 0) seen = $sformatf("%0d inverting %0d", seen_length, seen_parity);
      verdict = chain_ok ? "pass" : "FAIL";
      $display("chain %2d  flops %4d  lockups %0d  inverting %0d  seen %-16s  bits %4d  wrong %4d  %s",
               c, chain_flops[c], chain_lockups[c], chain_parity[c], seen,
               compared, compared - correct, verdict);
    end
    finish_run();
  end

  initial begin
    #100us;
    fail("watchdog at 100 us");
    finish_run();
  end

endmodule
