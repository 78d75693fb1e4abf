// ======================================================================
// ring_status_reset_tb.sv    STATUS crossing under short core resets
// ======================================================================

`timescale 1ps/1ps

module ring_status_reset_tb;

  localparam int CLK_HALF      = 588;
  localparam int RING_HALF     = 2500;
  localparam int RING_PERIOD   = 2 * RING_HALF;
  localparam int PHASE_FIRST   = 25;
  localparam int PHASE_STEP    = 50;
  localparam int RESET_MIN     = 4;
  localparam int RESET_MAX     = 10;
  localparam int START_MAX     = 3;
  localparam int LOAD_LIMIT    = 8;
  localparam int REFRESH_LIMIT = 40;
  localparam int ERROR_LINES   = 20;

  // ====================================================================
  // Clocks, resets and checks
  // ====================================================================

  logic clk          = 1'b0;
  logic ring_clk     = 1'b0;
  logic rst_n        = 1'b0;
  logic ring_rst_n   = 1'b0;
  bit   align_armed  = 1'b0;
  int   align_offset = 0;
  event clk_held;

  always #(RING_HALF) ring_clk = ~ring_clk;

  // When armed, the core clock is held low before the next status_start
  // edge and restarted at a set offset from a ring_clk edge. Core edges
  // stay an odd number of picoseconds from ring edges, so no two meet in
  // one time step.
  initial begin
    #1;
    forever begin
      #(CLK_HALF) clk = 1'b1;
      #(CLK_HALF) clk = 1'b0;
      if (align_armed && u_ring.status_start === 1'b1) begin
        align_armed = 1'b0;
        -> clk_held;
        @(posedge ring_clk);
        #(align_offset);
      end
    end
  end

  int    errors = 0;
  string trial_label = "reset";

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= ERROR_LINES) begin
        $display("ERROR at %0t ps: %s: %s", $time, trial_label, message);
      end
    end
  endtask

  // ====================================================================
  // Design under test
  // ====================================================================

  logic        rst;
  logic        ring_rst;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        enable;
  logic [5:0]  hash_seed;
  logic [13:0] core_status = 14'h0000;

  tme_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst       (rst)
  );

  tme_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (1'b0),
    .rst       (ring_rst)
  );

  tme_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst            (rst),
    .enable         (enable),
    .hash_seed      (hash_seed),
    .status         (core_status)
  );

  // ====================================================================
  // Crossing monitor
  // ====================================================================

  logic [13:0] window_word [$];
  time         window_time [$];
  int          window_cycle [$];
  logic [13:0] loaded_word;
  time         loaded_sample_time;
  bit          load_pending   = 1'b0;
  bit          request_caught = 1'b0;
  bit          trial_cut      = 1'b0;
  bit          trial_overlap  = 1'b0;
  int          ring_cycle     = 0;

  // Load of status_q, judged on the values before the edge
  always @(posedge ring_clk) begin
    ring_cycle++;

    if (u_ring.status_rise === 1'b1 && ring_rst === 1'b0) begin
      if (window_word.size() == 0) begin
        check(1'b0, "status_q loaded with no request sampled");
      end else begin
        loaded_word        = window_word.pop_front();
        loaded_sample_time = window_time.pop_front();
        void'(window_cycle.pop_front());
        load_pending       = 1'b1;
      end
    end

    if (window_word.size() != 0 && ring_cycle - window_cycle[0] > LOAD_LIMIT) begin
      check(1'b0, $sformatf("request sampled at %0t ps over %h not loaded within %0d ring_clk cycles",
                            window_time[0], window_word[0], LOAD_LIMIT));
      void'(window_word.pop_front());
      void'(window_time.pop_front());
      void'(window_cycle.pop_front());
    end
  end

  always @(negedge ring_clk) begin
    if (load_pending) begin
      check(u_ring.status_q === loaded_word,
            $sformatf("status_q loaded %h, the request sampled at %0t ps held %h",
                      u_ring.status_q, loaded_sample_time, loaded_word));
      load_pending = 1'b0;
    end
  end

  // First sample of a request
  always @(posedge u_ring.u_status_req_sync.sync_first) begin
    window_word.push_back(u_ring.status_hold_q);
    window_time.push_back($time);
    window_cycle.push_back(ring_cycle);
    request_caught = 1'b1;
  end

  always @(u_ring.status_hold_q) begin
    if (window_word.size() != 0) begin
      check(1'b0, $sformatf("status_hold_q changed to %h while the ring held the request sampled at %0t ps over %h",
                            u_ring.status_hold_q, window_time[0], window_word[0]));
    end
  end

  // Request cut short
  always @(posedge u_ring.status_ack_q) begin
    request_caught = 1'b0;
  end

  always @(negedge u_ring.status_req_q) begin
    if (request_caught && u_ring.status_ack_q === 1'b0) begin
      trial_cut = 1'b1;
    end
  end

  // Core reset over a sampled request
  always @(negedge clk) begin
    if (rst === 1'b1 && request_caught && u_ring.status_ack_q === 1'b0) begin
      trial_overlap = 1'b1;
    end
  end

  // ====================================================================
  // Trial
  // ====================================================================

  int trials     = 0;
  int cut_short  = 0;
  int overlapped = 0;

  task automatic run_trial(input int offset, input int length, input int start);
    logic [13:0] word_old;
    logic [13:0] word_new;

    word_old      = 14'(trials * 14'h0A5B + 14'h01C3);
    word_new      = ~word_old;
    trial_cut     = 1'b0;
    trial_overlap = 1'b0;
    trial_label   = $sformatf("offset %0d ps, reset of %0d cycles sampled from e%0d", offset, length, start);

    // Core clock held before status_start
    align_offset = offset;
    align_armed  = 1'b1;
    @(clk_held);
    core_status = word_old;

    // Short core reset
    for (int n = 0; n < start + length; n++) begin
      if (n == start) begin
        rst_n = 1'b0;
      end
      if (rst === 1'b1) begin
        core_status = word_new;
      end
      @(negedge clk);
      if (n == 0) begin
        check(u_ring.status_req_q === 1'b1 && u_ring.status_hold_q === word_old,
              "request raised at the aligned core edge");
      end
    end
    rst_n = 1'b1;
    @(negedge rst);

    // STATUS refresh with the input held
    for (int i = 0; i < REFRESH_LIMIT && u_ring.status_q !== word_new; i++) begin
      @(negedge ring_clk);
    end
    check(u_ring.status_q === word_new,
          $sformatf("STATUS %h not refreshed to %h within %0d ring_clk cycles of the reset release",
                    u_ring.status_q, word_new, REFRESH_LIMIT));

    repeat (4) @(posedge ring_clk);
    trials++;
    if (trial_cut) begin
      cut_short++;
    end
    if (trial_overlap) begin
      overlapped++;
    end
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    // Reset
    repeat (6) @(posedge ring_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    check(rst === 1'b0 && ring_rst === 1'b0, "resets released");

    // Ring phase, reset length and reset start
    for (int offset = PHASE_FIRST; offset < RING_PERIOD; offset += PHASE_STEP) begin
      for (int length = RESET_MIN; length <= RESET_MAX; length++) begin
        for (int start = 0; start <= START_MAX; start++) begin
          run_trial(offset, length, start);
        end
      end
    end

    trial_label = "end";
    repeat (LOAD_LIMIT + 2) @(posedge ring_clk);
    check(window_word.size() == 0, "sampled request left without a load");

    $display("ring-status-test: %0d trials with the core reset over a sampled request", overlapped);
    $display("ring-status-test: %0d trials, %0d cut short, %0d errors", trials, cut_short, errors);
    if (overlapped == 0) begin
      $fatal(1, "FAIL ring_status_reset_tb: no core reset fell over a sampled request");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL ring_status_reset_tb with %0d errors", errors);
    end
    $display("PASS ring_status_reset_tb");
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("ring-status-test: %0d trials, %0d cut short, %0d errors", trials, cut_short, errors);
    $fatal(1, "FAIL ring_status_reset_tb timeout in trial %s", trial_label);
  end

endmodule
