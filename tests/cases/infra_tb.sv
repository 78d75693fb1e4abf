// ======================================================================
// infra_tb.sv    Unit testbench of the test and ring infrastructure
// ======================================================================

`timescale 1ps/1ps

module infra_tb;

  localparam int CLK_HALF  = 588;
  localparam int RING_HALF = 2500;
  localparam int TCK_HALF  = 10000;

  // ====================================================================
  // Clocks, resets and counters
  // ====================================================================

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic tck        = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n     = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;
  always #(TCK_HALF) tck = ~tck;

  int errors = 0;
  int clk_cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  // ====================================================================
  // Design under test
  // ====================================================================

  logic         rst;
  logic         ring_rst;
  logic         test_mode;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         bist_request;
  logic         bist_done;
  logic [119:0] bist_status;
  logic         fence;
  logic         bist_sel;
  logic         seq64_ce, seq64_we, seq64_wdata, seq64_check, seq64_expect;
  logic         seq128_ce, seq128_we, seq128_wdata, seq128_check, seq128_expect;
  logic         seq256_ce, seq256_we, seq256_wdata, seq256_check, seq256_expect;
  logic [5:0]   seq64_addr;
  logic [6:0]   seq128_addr;
  logic [7:0]   seq256_addr;
  logic [11:0]  bist_fail;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         enable;
  logic [5:0]   hash_seed;
  logic [13:0]  core_status = 14'h0000;
  logic         gate_enable = 1'b0;
  logic         scan_en = 1'b0;
  logic         gclk;

  tme_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  tme_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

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
    .fence         (fence),
    .bist_sel      (bist_sel),
    .seq64_ce      (seq64_ce),
    .seq64_we      (seq64_we),
    .seq64_addr    (seq64_addr),
    .seq64_wdata   (seq64_wdata),
    .seq64_check   (seq64_check),
    .seq64_expect  (seq64_expect),
    .seq128_ce     (seq128_ce),
    .seq128_we     (seq128_we),
    .seq128_addr   (seq128_addr),
    .seq128_wdata  (seq128_wdata),
    .seq128_check  (seq128_check),
    .seq128_expect (seq128_expect),
    .seq256_ce     (seq256_ce),
    .seq256_we     (seq256_we),
    .seq256_addr   (seq256_addr),
    .seq256_wdata  (seq256_wdata),
    .seq256_check  (seq256_check),
    .seq256_expect (seq256_expect),
    .fail          (bist_fail),
    .done          (bist_done),
    .status        (bist_status)
  );

  tme_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst            (rst),
    .enable         (enable),
    .hash_seed      (hash_seed),
    .status         (core_status)
  );

  tme_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ====================================================================
  // Memories, in the macro order of the BIST status
  // ====================================================================

  logic [11:0]  func_ce = 12'd0;
  logic [11:0]  func_we = 12'd0;
  logic [7:0]   func_addr = 8'd0;
  logic [255:0] func_wdata = 256'd0;
  logic [255:0] rdata [12];
  logic [255:0] rdata256 [0:1];

  tme_sram_64x256 u_bucket0 (
    .clk (clk), .ce (func_ce[0]), .we (func_we[0]), .addr (func_addr[5:0]), .wdata (func_wdata), .rdata (rdata256[0]),
    .bist_sel (bist_sel), .bist_ce (seq64_ce), .bist_we (seq64_we), .bist_addr (seq64_addr), .bist_wdata (seq64_wdata),
    .bist_check (seq64_check), .bist_expect (seq64_expect), .bist_fail (bist_fail[0])
  );

  tme_sram_64x256 u_bucket1 (
    .clk (clk), .ce (func_ce[1]), .we (func_we[1]), .addr (func_addr[5:0]), .wdata (func_wdata), .rdata (rdata256[1]),
    .bist_sel (bist_sel), .bist_ce (seq64_ce), .bist_we (seq64_we), .bist_addr (seq64_addr), .bist_wdata (seq64_wdata),
    .bist_check (seq64_check), .bist_expect (seq64_expect), .bist_fail (bist_fail[1])
  );

  logic [63:0] rdata64 [2:7];

  tme_sram_128x64 u_template0 (
    .clk (clk), .ce (func_ce[2]), .we (func_we[2]), .addr (func_addr[6:0]), .wdata (func_wdata[63:0]), .rdata (rdata64[2]),
    .bist_sel (bist_sel), .bist_ce (seq128_ce), .bist_we (seq128_we), .bist_addr (seq128_addr), .bist_wdata (seq128_wdata),
    .bist_check (seq128_check), .bist_expect (seq128_expect), .bist_fail (bist_fail[2])
  );

  tme_sram_128x64 u_template1 (
    .clk (clk), .ce (func_ce[3]), .we (func_we[3]), .addr (func_addr[6:0]), .wdata (func_wdata[63:0]), .rdata (rdata64[3]),
    .bist_sel (bist_sel), .bist_ce (seq128_ce), .bist_we (seq128_we), .bist_addr (seq128_addr), .bist_wdata (seq128_wdata),
    .bist_check (seq128_check), .bist_expect (seq128_expect), .bist_fail (bist_fail[3])
  );

  tme_sram_128x64 u_arrival0 (
    .clk (clk), .ce (func_ce[4]), .we (func_we[4]), .addr (func_addr[6:0]), .wdata (func_wdata[63:0]), .rdata (rdata64[4]),
    .bist_sel (bist_sel), .bist_ce (seq128_ce), .bist_we (seq128_we), .bist_addr (seq128_addr), .bist_wdata (seq128_wdata),
    .bist_check (seq128_check), .bist_expect (seq128_expect), .bist_fail (bist_fail[4])
  );

  tme_sram_128x64 u_arrival1 (
    .clk (clk), .ce (func_ce[5]), .we (func_we[5]), .addr (func_addr[6:0]), .wdata (func_wdata[63:0]), .rdata (rdata64[5]),
    .bist_sel (bist_sel), .bist_ce (seq128_ce), .bist_we (seq128_we), .bist_addr (seq128_addr), .bist_wdata (seq128_wdata),
    .bist_check (seq128_check), .bist_expect (seq128_expect), .bist_fail (bist_fail[5])
  );

  tme_sram_128x64 u_arrival2 (
    .clk (clk), .ce (func_ce[6]), .we (func_we[6]), .addr (func_addr[6:0]), .wdata (func_wdata[63:0]), .rdata (rdata64[6]),
    .bist_sel (bist_sel), .bist_ce (seq128_ce), .bist_we (seq128_we), .bist_addr (seq128_addr), .bist_wdata (seq128_wdata),
    .bist_check (seq128_check), .bist_expect (seq128_expect), .bist_fail (bist_fail[6])
  );

  tme_sram_128x64 u_arrival3 (
    .clk (clk), .ce (func_ce[7]), .we (func_we[7]), .addr (func_addr[6:0]), .wdata (func_wdata[63:0]), .rdata (rdata64[7]),
    .bist_sel (bist_sel), .bist_ce (seq128_ce), .bist_we (seq128_we), .bist_addr (seq128_addr), .bist_wdata (seq128_wdata),
    .bist_check (seq128_check), .bist_expect (seq128_expect), .bist_fail (bist_fail[7])
  );

  logic [127:0] rdata128 [8:11];

  tme_sram_256x128 u_counter0 (
    .clk (clk), .ce (func_ce[8]), .we (func_we[8]), .addr (func_addr), .wdata (func_wdata[127:0]), .rdata (rdata128[8]),
    .bist_sel (bist_sel), .bist_ce (seq256_ce), .bist_we (seq256_we), .bist_addr (seq256_addr), .bist_wdata (seq256_wdata),
    .bist_check (seq256_check), .bist_expect (seq256_expect), .bist_fail (bist_fail[8])
  );

  tme_sram_256x128 u_counter1 (
    .clk (clk), .ce (func_ce[9]), .we (func_we[9]), .addr (func_addr), .wdata (func_wdata[127:0]), .rdata (rdata128[9]),
    .bist_sel (bist_sel), .bist_ce (seq256_ce), .bist_we (seq256_we), .bist_addr (seq256_addr), .bist_wdata (seq256_wdata),
    .bist_check (seq256_check), .bist_expect (seq256_expect), .bist_fail (bist_fail[9])
  );

  tme_sram_256x128 u_counter2 (
    .clk (clk), .ce (func_ce[10]), .we (func_we[10]), .addr (func_addr), .wdata (func_wdata[127:0]), .rdata (rdata128[10]),
    .bist_sel (bist_sel), .bist_ce (seq256_ce), .bist_we (seq256_we), .bist_addr (seq256_addr), .bist_wdata (seq256_wdata),
    .bist_check (seq256_check), .bist_expect (seq256_expect), .bist_fail (bist_fail[10])
  );

  tme_sram_256x128 u_counter3 (
    .clk (clk), .ce (func_ce[11]), .we (func_we[11]), .addr (func_addr), .wdata (func_wdata[127:0]), .rdata (rdata128[11]),
    .bist_sel (bist_sel), .bist_ce (seq256_ce), .bist_we (seq256_we), .bist_addr (seq256_addr), .bist_wdata (seq256_wdata),
    .bist_check (seq256_check), .bist_expect (seq256_expect), .bist_fail (bist_fail[11])
  );

  assign rdata[0]  = rdata256[0];
  assign rdata[1]  = rdata256[1];
  assign rdata[2]  = {192'd0, rdata64[2]};
  assign rdata[3]  = {192'd0, rdata64[3]};
  assign rdata[4]  = {192'd0, rdata64[4]};
  assign rdata[5]  = {192'd0, rdata64[5]};
  assign rdata[6]  = {192'd0, rdata64[6]};
  assign rdata[7]  = {192'd0, rdata64[7]};
  assign rdata[8]  = {128'd0, rdata128[8]};
  assign rdata[9]  = {128'd0, rdata128[9]};
  assign rdata[10] = {128'd0, rdata128[10]};
  assign rdata[11] = {128'd0, rdata128[11]};

  // ====================================================================
  // TAP access
  // ====================================================================

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_SCAN        = 4'b0010;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;

  // One tck cycle: drive on the falling edge, sample tdo on the rising
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++) begin
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  task automatic tap_logic_reset();
    logic unused;
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    logic bit_out;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    logic unused;
    logic bit_out;
    data_out = 128'd0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_load(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    check(captured == 4'b0001, $sformatf("IR captured %b", captured));
  endtask

  task automatic tap_set_request(input logic level);
    logic [127:0] data_out;
    tap_load(IR_BIST_CTRL);
    tap_dr(1, {127'd0, level}, data_out);
  endtask

  task automatic tap_read_status(output logic [119:0] value);
    logic [127:0] data_out;
    tap_load(IR_BIST_STATUS);
    tap_dr(120, 128'd0, data_out);
    value = data_out[119:0];
  endtask

  // ====================================================================
  // Ring access
  // ====================================================================

  logic [7:0] ring_seen [256];
  int         ring_seen_count = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      ring_seen[ring_seen_count % 256] <= ring_out_data;
      ring_seen_count <= ring_seen_count + 1;
    end
  end

  time last_byte_time;

  // Called just after a falling edge of ring_clk
  task automatic ring_byte(input logic [7:0] value, input int gap);
    ring_in_valid = 1'b1;
    ring_in_data  = value;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'hxx;
    last_byte_time = $time - RING_HALF;
    for (int i = 0; i < gap; i++) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_frame(input logic [7:0] header, input logic [15:0] data, input int gap,
                            output logic [7:0] out_header, output logic [15:0] out_data);
    int first;
    @(negedge ring_clk);
    first = ring_seen_count;
    ring_byte(header, gap);
    ring_byte(data[7:0], gap);
    ring_byte(data[15:8], 0);
    @(negedge ring_clk);
    check(ring_seen_count == first + 3, "ring node forwarded three bytes");
    out_header = ring_seen[first % 256];
    out_data   = {ring_seen[(first + 2) % 256], ring_seen[(first + 1) % 256]};
  endtask

  task automatic ring_read(input logic [3:0] address, output logic [15:0] value);
    logic [7:0] header;
    ring_frame({1'b1, 3'd0, address}, 16'h0000, 0, header, value);
    check(header == {1'b1, 3'd7, address}, $sformatf("read header forwarded as %h", header));
  endtask

  task automatic ring_write(input logic [3:0] address, input logic [15:0] value);
    logic [7:0]  header;
    logic [15:0] data;
    ring_frame({1'b0, 3'd0, address}, value, 0, header, data);
    check(header == {1'b0, 3'd7, address}, $sformatf("write header forwarded as %h", header));
    check(data == value, "write data forwarded unchanged");
  endtask

  // Time from the last byte to the applied configuration, in ps
  task automatic wait_applied(input logic expect_enable, input logic [5:0] expect_seed, output time elapsed);
    time limit;
    limit = last_byte_time + 20 * 2 * CLK_HALF + 10 * 2 * RING_HALF;
    while (!(enable == expect_enable && hash_seed == expect_seed) && $time < limit + 100000) begin
      @(posedge clk);
    end
    elapsed = $time - last_byte_time;
    check(enable == expect_enable && hash_seed == expect_seed, "CONTROL reached the core");
    check($time <= limit, $sformatf("CONTROL applied after %0t ps, bound %0t ps", elapsed, limit - last_byte_time));
  endtask

  // STATUS refresh interval
  int status_last = -1;
  int status_interval_max = 0;

  always @(posedge ring_clk) begin
    if (ring_rst || rst) begin
      status_last <= -1;
    end else if (u_ring.status_rise) begin
      if (status_last >= 0 && ring_cycle - status_last > status_interval_max) begin
        status_interval_max <= ring_cycle - status_last;
      end
      status_last <= ring_cycle;
    end
  end

  // ====================================================================
  // BIST monitors
  // ====================================================================

  int  fence_rise_cycle;
  int  sel_rise_cycle;
  int  done_rise_cycle;
  int  request_rise_cycle;
  logic fence_prev = 1'b0;
  logic sel_prev = 1'b0;
  logic done_prev = 1'b0;
  logic request_prev = 1'b0;

  always @(posedge clk) begin
    fence_prev   <= fence;
    sel_prev     <= bist_sel;
    done_prev    <= bist_done;
    request_prev <= bist_request;
    if (fence && !fence_prev) fence_rise_cycle <= clk_cycle;
    if (bist_sel && !sel_prev) sel_rise_cycle <= clk_cycle;
    if (bist_done && !done_prev) done_rise_cycle <= clk_cycle;
    if (bist_request && !request_prev) request_rise_cycle <= clk_cycle;
    if (bist_sel && !fence) begin
      errors++;
      $display("ERROR at %0t ps: bist_sel high without fence", $time);
    end
    if (fence_prev && !fence && sel_prev && bist_sel) begin
      errors++;
      $display("ERROR at %0t ps: fence fell before bist_sel", $time);
    end
  end

  // Function-side noise while the collars hold the macros
  logic noise = 1'b0;

  always @(negedge clk) begin
    if (noise) begin
      func_ce    <= 12'hfff;
      func_we    <= 12'hfff;
      func_addr  <= 8'($random);
      func_wdata <= {8{32'($random)}};
    end
  end

  task automatic check_status(input logic [119:0] value, input bit expect_done, input int fail_macro, input int fail_address);
    for (int m = 0; m < 12; m++) begin
      logic [9:0] field;
      logic [9:0] wanted;
      field = value[10*m +: 10];
      if (!expect_done) begin
        wanted = 10'd0;
      end else if (m == fail_macro) begin
        wanted = {8'(fail_address), 2'b11};
      end else begin
        wanted = 10'b0000000001;
      end
      check(field == wanted, $sformatf("macro %0d status %b, expected %b", m, field, wanted));
    end
  endtask

  task automatic wait_done(input int limit);
    int start;
    start = clk_cycle;
    while (!bist_done && clk_cycle - start < limit) begin
      @(posedge clk);
    end
    @(posedge clk);
    check(bist_done, "BIST done");
  endtask

  task automatic check_function_port();
    noise = 1'b0;
    @(negedge clk);
    func_ce    = 12'hfff;
    func_we    = 12'hfff;
    func_addr  = 8'd37;
    func_wdata = {8{32'h5a3c_96e1}};
    @(negedge clk);
    func_we = 12'h000;
    @(negedge clk);
    func_ce = 12'h000;
    check(rdata[0] == func_wdata && rdata[1] == func_wdata, "bucket function port after BIST");
    for (int m = 2; m < 8; m++) check(rdata[m][63:0] == func_wdata[63:0], $sformatf("macro %0d function port", m));
    for (int m = 8; m < 12; m++) check(rdata[m][127:0] == func_wdata[127:0], $sformatf("macro %0d function port", m));
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  int fail_macro = -1;
  int fail_address = 0;

  initial begin
    logic [3:0]   captured;
    logic [127:0] data_out;
    logic [119:0] status_value;
    logic [15:0]  word;
    logic [7:0]   header;
    time          elapsed;
    int           gated;
    int           count;

    if (!$value$plusargs("fail_macro=%d", fail_macro)) fail_macro = -1;
    if (!$value$plusargs("fail_address=%d", fail_address)) fail_address = 0;

    // Reset
    repeat (6) @(posedge ring_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    trst_n     = 1'b1;
    repeat (4) @(posedge ring_clk);
    check(rst === 1'b0 && ring_rst === 1'b0, "resets released");
    check(^{fence, bist_sel, bist_done, seq64_ce, seq128_ce, seq256_ce, seq64_check, seq128_check, seq256_check} !== 1'bx,
          "BIST controls known after reset");
    check(^{tdo, test_mode, bist_request} !== 1'bx, "TAP outputs known after reset");
    check(^{ring_out_valid, enable, hash_seed} !== 1'bx, "ring outputs known after reset");
    check(^bist_fail !== 1'bx, "collar fail flags known after reset");
    check(enable === 1'b1 && hash_seed === 6'd0, "configuration default");

    // ------------------------------------------------------------------
    // Reset synchronizer and clock gate
    // ------------------------------------------------------------------
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    check(rst === 1'b0, "reset assertion waits for the synchronizer");
    @(posedge clk);
    #1;
    check(rst === 1'b1, "reset asserted on the second edge");
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    check(rst === 1'b1, "release waits for the synchronizer");
    @(posedge clk);
    #1;
    check(rst === 1'b0, "reset released on the second edge");

    gated = 0;
    fork
      begin
        repeat (20) @(posedge gclk) gated++;
      end
      begin
        repeat (10) @(negedge clk);
        gate_enable = 1'b1;
        repeat (5) @(negedge clk);
        gate_enable = 1'b0;
        scan_en = 1'b1;
        repeat (3) @(negedge clk);
        scan_en = 1'b0;
        repeat (10) @(negedge clk);
      end
    join_any
    disable fork;
    check(gated == 8, $sformatf("gated clock gave %0d edges, expected 8", gated));

    // ------------------------------------------------------------------
    // TAP
    // ------------------------------------------------------------------
    tap_idle(2);
    tap_dr(32, 128'd0, data_out);
    check(data_out[31:0] == 32'h2A7E0001, $sformatf("IDCODE after reset %h", data_out[31:0]));

    tap_ir(IR_BYPASS, captured);
    check(captured == 4'b0001, "IR capture");
    tap_dr(9, 128'h1a5, data_out);
    check(data_out[8:0] == 9'h14a, $sformatf("BYPASS delay %h", data_out[8:0]));

    tap_ir(4'b0110, captured);
    tap_dr(9, 128'h0f3, data_out);
    check(data_out[8:0] == 9'h1e6, "unused code selects bypass");

    tap_load(IR_IDCODE);
    tap_dr(32, 128'd0, data_out);
    check(data_out[31:0] == 32'h2A7E0001, "IDCODE by instruction");

    tap_load(IR_SCAN);
    tap_idle(2);
    check(test_mode === 1'b1, "test mode while SCAN");
    tap_dr(5, 128'h13, data_out);
    check(data_out[4:0] == 5'h06, "SCAN shifts through bypass");

    // Reset synchronizers bypassed in test mode
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    check(rst === 1'b1, "core reset straight from the pin in test mode");
    @(negedge clk);
    rst_n = 1'b1;
    #1;
    check(rst === 1'b0, "core reset release straight from the pin in test mode");
    tap_load(IR_IDCODE);
    tap_idle(2);
    check(test_mode === 1'b0, "test mode left");

    tap_load(IR_SCAN);
    trst_n = 1'b0;
    #1000;
    check(test_mode === 1'b0, "trst_n leaves test mode");
    trst_n = 1'b1;
    tap_idle(1);
    tap_dr(32, 128'd0, data_out);
    check(data_out[31:0] == 32'h2A7E0001, "IDCODE after trst_n");

    tap_load(IR_SCAN);
    tap_logic_reset();
    check(test_mode === 1'b0, "Test-Logic-Reset leaves test mode");

    // Wait out the synchronizers after the test-mode pulses
    repeat (4) @(posedge ring_clk);

    // ------------------------------------------------------------------
    // Ring
    // ------------------------------------------------------------------
    ring_read(4'h0, word);
    check(word == 16'h7E01, $sformatf("RING_ID %h", word));
    ring_read(4'h1, word);
    check(word == 16'h0001, $sformatf("CONTROL default %h", word));
    ring_read(4'h3, word);
    check(word == 16'h0000, "SCRATCH default");
    ring_write(4'h3, 16'hBEEF);
    ring_read(4'h3, word);
    check(word == 16'hBEEF, "SCRATCH read back");

    ring_frame(8'h13, 16'h2211, 0, header, word);
    check(header == 8'h03 && word == 16'h2211, "frame for a later node forwarded");
    ring_frame(8'h83, 16'h0000, 2, header, word);
    check(header == 8'hF3 && word == 16'hBEEF, "SCRATCH read with gaps between bytes");

    ring_write(4'h0, 16'h1234);
    ring_read(4'h0, word);
    check(word == 16'h7E01, "RING_ID ignores writes");
    ring_write(4'h9, 16'h1234);
    ring_read(4'h9, word);
    check(word == 16'h0000, "unlisted address reads 0");

    // CONTROL to the core
    ring_write(4'h1, 16'h2A00);
    wait_applied(1'b0, 6'h2A, elapsed);
    $display("FIGURE control_latency_ps %0t", elapsed);
    ring_read(4'h1, word);
    check(word == 16'h2A00, $sformatf("CONTROL read back %h", word));

    @(negedge ring_clk);
    ring_byte(8'h01, 0);
    ring_byte(8'h01, 0);
    ring_byte(8'h15, 0);
    ring_byte(8'h01, 0);
    ring_byte(8'h00, 0);
    ring_byte(8'h3F, 0);
    wait_applied(1'b0, 6'h3F, elapsed);
    $display("FIGURE control_latency_back_to_back_ps %0t", elapsed);

    ring_frame(8'h01, 16'h0701, 3, header, word);
    wait_applied(1'b1, 6'h07, elapsed);

    // STATUS from the core
    core_status = 14'h2A5C;
    repeat (20) @(posedge ring_clk);
    ring_read(4'h2, word);
    check(word == 16'h2A5C, $sformatf("STATUS %h", word));
    core_status = 14'h15A3;
    repeat (20) @(posedge ring_clk);
    ring_read(4'h2, word);
    check(word == 16'h15A3, $sformatf("STATUS %h", word));

    // Ring reset in mid-frame keeps the core configuration
    @(negedge ring_clk);
    ring_byte(8'h03, 0);
    ring_byte(8'h55, 0);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    check(ring_rst === 1'b0, "ring reset released");
    ring_read(4'h3, word);
    check(word == 16'h0000, "SCRATCH back to default, frame discarded");
    ring_read(4'h1, word);
    check(word == 16'h0001, "CONTROL back to default");
    check(enable === 1'b1 && hash_seed === 6'h07, "core keeps its configuration over a ring reset");

    // Ring reset in mid-handshake, then a write in the first cycles after
    ring_write(4'h1, 16'h0900);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    check((enable === 1'b1 && hash_seed === 6'h07) || (enable === 1'b0 && hash_seed === 6'h09),
          "write cut by a ring reset applied whole or not at all");
    ring_write(4'h1, 16'h0B01);
    wait_applied(1'b1, 6'h0B, elapsed);

    // Core reset returns the applied configuration to its default
    ring_write(4'h1, 16'h0C00);
    wait_applied(1'b0, 6'h0C, elapsed);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check(enable === 1'b1 && hash_seed === 6'h00, "core reset restores the default configuration");
    check(rst === 1'b0, "core reset released");

    // Core reset in mid-handshake
    ring_write(4'h1, 16'h0D00);
    #(2 * CLK_HALF);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check((enable === 1'b1 && hash_seed === 6'h00) || (enable === 1'b0 && hash_seed === 6'h0D),
          "write cut by a core reset applied whole or not at all");
    ring_write(4'h1, 16'h0E01);
    wait_applied(1'b1, 6'h0E, elapsed);

    repeat (40) @(posedge ring_clk);
    $display("FIGURE status_refresh_ring_cycles %0d", status_interval_max);
    check(status_interval_max > 0 && status_interval_max <= 20, "STATUS refreshed every 20 ring_clk cycles");

    // ------------------------------------------------------------------
    // BIST run
    // ------------------------------------------------------------------
    tap_read_status(status_value);
    check(status_value == 120'd0, "BIST_STATUS zero before any run");

    tap_set_request(1'b1);
    noise = 1'b1;
    repeat (10) @(posedge clk);
    check(fence === 1'b1 && bist_sel === 1'b1 && !bist_done, "run started");
    tap_read_status(status_value);
    check(status_value == 120'd0, "BIST_STATUS zero during a run");
    wait_done(4000);
    noise = 1'b0;
    check(sel_rise_cycle == fence_rise_cycle + 1, "bist_sel rises one cycle after fence");
    check(fence === 1'b0 && bist_sel === 1'b0, "fence and bist_sel fall at the end");
    $display("FIGURE bist_run_cycles %0d", done_rise_cycle - fence_rise_cycle);
    $display("FIGURE bist_request_to_done_cycles %0d", done_rise_cycle - request_rise_cycle);
    tap_read_status(status_value);
    check_status(status_value, 1'b1, fail_macro, fail_address);
    check_function_port();

    // Request held high starts nothing, and a later fall keeps the results
    repeat (50) @(posedge clk);
    check(fence === 1'b0 && bist_done === 1'b1, "held request starts nothing");
    tap_set_request(1'b0);
    repeat (10) @(posedge clk);
    tap_read_status(status_value);
    check_status(status_value, 1'b1, fail_macro, fail_address);

    // Abort by the request
    tap_set_request(1'b1);
    repeat (600) @(posedge clk);
    check(fence === 1'b1 && bist_sel === 1'b1, "second run started");
    tap_set_request(1'b0);
    repeat (4) @(posedge clk);
    check(fence === 1'b0 && bist_sel === 1'b0 && bist_done === 1'b0, "abort drops fence and bist_sel");
    tap_read_status(status_value);
    check_status(status_value, 1'b0, -1, 0);

    // Abort by trst_n
    tap_set_request(1'b1);
    repeat (300) @(posedge clk);
    check(fence === 1'b1, "third run started");
    trst_n = 1'b0;
    #1000;
    trst_n = 1'b1;
    repeat (4) @(posedge clk);
    check(bist_request === 1'b0 && fence === 1'b0 && bist_sel === 1'b0, "trst_n aborts the run");
    count = clk_cycle;
    repeat (3000) @(posedge clk);
    check(fence === 1'b0 && bist_done === 1'b0, "no run after trst_n");
    tap_idle(1);

    // Abort by a core reset with the request left high, then a new run
    tap_set_request(1'b1);
    repeat (300) @(posedge clk);
    check(fence === 1'b1, "fourth run started");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check(fence === 1'b0 && bist_sel === 1'b0 && bist_done === 1'b0, "core reset aborts the run");
    repeat (3000) @(posedge clk);
    check(fence === 1'b0, "request held over a core reset starts nothing");
    tap_set_request(1'b0);
    tap_set_request(1'b1);
    noise = 1'b1;
    wait_done(4000);
    noise = 1'b0;
    tap_read_status(status_value);
    check_status(status_value, 1'b1, fail_macro, fail_address);

    if (errors != 0) begin
      $fatal(1, "FAIL infra_tb with %0d errors", errors);
    end
    $display("PASS infra_tb");
    $finish;
  end

  initial begin
    #50_000_000;
    $fatal(1, "FAIL infra_tb timeout");
  end

endmodule
