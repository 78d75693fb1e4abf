// ======================================================================
// tme_mbist.sv    March C- memory BIST controller
// ======================================================================

module tme_mbist (
  input  logic         clk,
  input  logic         rst,
  input  logic         request,
  output logic         fence,
  output logic         bist_sel,
  output logic         seq64_ce,
  output logic         seq64_we,
  output logic [5:0]   seq64_addr,
  output logic         seq64_wdata,
  output logic         seq64_check,
  output logic         seq64_expect,
  output logic         seq128_ce,
  output logic         seq128_we,
  output logic [6:0]   seq128_addr,
  output logic         seq128_wdata,
  output logic         seq128_check,
  output logic         seq128_expect,
  output logic         seq256_ce,
  output logic         seq256_we,
  output logic [7:0]   seq256_addr,
  output logic         seq256_wdata,
  output logic         seq256_check,
  output logic         seq256_expect,
  input  logic [11:0]  fail,
  output logic         done,
  output logic [119:0] status
);

  // March C- elements
  localparam logic [2:0] WRITE_ZERO = 3'd0;
  localparam logic [2:0] UP_R0_W1   = 3'd1;
  localparam logic [2:0] UP_R1_W0   = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] READ_ZERO  = 3'd5;

  logic              request_sync;
  logic              request_prev_q;
  logic              start;
  logic              abort;
  logic              launch;
  logic              finish;
  logic              fence_q;
  logic              bist_sel_q;
  logic              done_q;
  logic [2:0]        seq_ce;
  logic [2:0]        seq_we;
  logic [2:0]        seq_wdata;
  logic [2:0]        seq_check;
  logic [2:0]        seq_expect;
  logic [2:0]        seq_finished;
  logic [2:0]        seq_busy;
  logic [2:0]        seq_sample;
  logic [2:0][7:0]   seq_address;
  logic [2:0][7:0]   seq_fail_address;
  logic [11:0]       failed_q;
  logic [11:0][7:0]  first_address_q;

  // ====================================================================
  // Request and run control
  // ====================================================================

  tme_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // The previous value also loads during reset, so a request already
  // high when the reset ends starts nothing.
  always_ff @(posedge clk) begin
    request_prev_q <= request_sync;
  end

  assign start  = request_sync & ~request_prev_q;
  assign abort  = ~request_sync & request_prev_q & fence_q;
  assign launch = fence_q & ~bist_sel_q & ~abort;
  assign finish = bist_sel_q & (&seq_finished) & ~(|seq_busy) & ~abort;

  // The fence clears the core one cycle before the collars switch
  always_ff @(posedge clk) begin
    if (rst) begin
      fence_q    <= 1'b0;
      bist_sel_q <= 1'b0;
      done_q     <= 1'b0;
    end else if (abort) begin
      fence_q    <= 1'b0;
      bist_sel_q <= 1'b0;
    end else if (start) begin
      fence_q <= 1'b1;
      done_q  <= 1'b0;
    end else if (launch) begin
      bist_sel_q <= 1'b1;
    end else if (finish) begin
      fence_q    <= 1'b0;
      bist_sel_q <= 1'b0;
      done_q     <= 1'b1;
    end
  end

  assign fence    = fence_q;
  assign bist_sel = bist_sel_q;
  assign done     = done_q;

  // ====================================================================
  // Sequencers, one for each depth
  // ====================================================================

  for (genvar s = 0; s < 3; s++) begin : g_seq
    localparam int               BITS = 6 + s;
    localparam logic [BITS-1:0]  LAST = '1;

    logic            active_q;
    logic            finished_q;
    logic [2:0]      element_q;
    logic            phase_q;
    logic [BITS-1:0] address_q;
    logic            check_q;
    logic            expect_q;
    logic            sample_q;
    logic [BITS-1:0] check_address_q;
    logic [BITS-1:0] sample_address_q;
    logic            single;
    logic            downward;
    logic            write;
    logic            step;
    logic            at_end;

    assign single   = (element_q == WRITE_ZERO) | (element_q == READ_ZERO);
    assign downward = (element_q == DOWN_R0_W1) | (element_q == DOWN_R1_W0);
    assign write    = (element_q == WRITE_ZERO) | phase_q;
    assign step     = single | phase_q;
    assign at_end   = downward ? (address_q == '0) : (address_q == LAST);

    // Element, phase and address
    always_ff @(posedge clk) begin
      if (rst || abort) begin
        active_q   <= 1'b0;
        finished_q <= 1'b0;
        element_q  <= WRITE_ZERO;
        phase_q    <= 1'b0;
        address_q  <= '0;
      end else if (launch) begin
        active_q   <= 1'b1;
        finished_q <= 1'b0;
        element_q  <= WRITE_ZERO;
        phase_q    <= 1'b0;
        address_q  <= '0;
      end else if (active_q && !step) begin
        phase_q <= 1'b1;
      end else if (active_q && !at_end) begin
        phase_q   <= 1'b0;
        address_q <= downward ? address_q - 1'b1 : address_q + 1'b1;
      end else if (active_q && element_q == READ_ZERO) begin
        active_q   <= 1'b0;
        finished_q <= 1'b1;
      end else if (active_q) begin
        phase_q   <= 1'b0;
        element_q <= element_q + 3'd1;
        address_q <= (element_q == UP_R1_W0 || element_q == DOWN_R0_W1) ? LAST : '0;
      end
    end

    // Read check pipeline
    // A read issued in cycle t is compared by the collar in t+1, and its
    // registered fail flag is sampled here at the end of t+2.
    always_ff @(posedge clk) begin
      if (rst || abort) begin
        check_q  <= 1'b0;
        sample_q <= 1'b0;
      end else begin
        check_q  <= active_q & ~write;
        sample_q <= check_q;
      end
    end

    always_ff @(posedge clk) begin
      expect_q         <= (element_q == UP_R1_W0) | (element_q == DOWN_R1_W0);
      check_address_q  <= address_q;
      sample_address_q <= check_address_q;
    end

    assign seq_ce[s]           = active_q;
    assign seq_we[s]           = active_q & write;
    assign seq_wdata[s]        = (element_q == UP_R0_W1) | (element_q == DOWN_R0_W1);
    assign seq_check[s]        = check_q;
    assign seq_expect[s]       = expect_q;
    assign seq_finished[s]     = finished_q;
    assign seq_busy[s]         = check_q | sample_q;
    assign seq_sample[s]       = sample_q & bist_sel_q;
    assign seq_address[s]      = 8'(address_q);
    assign seq_fail_address[s] = 8'(sample_address_q);
  end

  assign seq64_ce      = seq_ce[0];
  assign seq64_we      = seq_we[0];
  assign seq64_addr    = seq_address[0][5:0];
  assign seq64_wdata   = seq_wdata[0];
  assign seq64_check   = seq_check[0];
  assign seq64_expect  = seq_expect[0];
  assign seq128_ce     = seq_ce[1];
  assign seq128_we     = seq_we[1];
  assign seq128_addr   = seq_address[1][6:0];
  assign seq128_wdata  = seq_wdata[1];
  assign seq128_check  = seq_check[1];
  assign seq128_expect = seq_expect[1];
  assign seq256_ce     = seq_ce[2];
  assign seq256_we     = seq_we[2];
  assign seq256_addr   = seq_address[2];
  assign seq256_wdata  = seq_wdata[2];
  assign seq256_check  = seq_check[2];
  assign seq256_expect = seq_expect[2];

  // ====================================================================
  // Results
  // ====================================================================

  // Buckets use the 64-word sequencer, templates and arrival banks the
  // 128-word one, counters the 256-word one
  for (genvar m = 0; m < 12; m++) begin : g_result
    localparam int DEPTH_INDEX = (m < 2) ? 0 : (m < 8) ? 1 : 2;

    always_ff @(posedge clk) begin
      if (rst || start || abort) begin
        failed_q[m]        <= 1'b0;
        first_address_q[m] <= 8'd0;
      end else if (seq_sample[DEPTH_INDEX] && fail[m] && !failed_q[m]) begin
        failed_q[m]        <= 1'b1;
        first_address_q[m] <= seq_fail_address[DEPTH_INDEX];
      end
    end

    assign status[10*m +: 10] = {first_address_q[m], failed_q[m], done_q};
  end

endmodule
