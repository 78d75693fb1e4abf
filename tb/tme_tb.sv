// ====================================================================
// tme_tb.sv    Self-checking top-level testbench of tme
// ====================================================================

module tme_tb;

  import tme_ref::*;
  import tme_score::*;
  import tme_stimulus::*;

  // Wildcard list depths that the design may be built with
  localparam int LEAST_DEPTH = 8;
  localparam int MOST_DEPTH  = 24;

  localparam logic [3:0] REG_RING_ID = 4'h0;
  localparam logic [3:0] REG_CONTROL = 4'h1;
  localparam logic [3:0] REG_STATUS  = 4'h2;
  localparam logic [3:0] REG_SCRATCH = 4'h3;

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_SCAN        = 4'b0010;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;

  localparam logic [31:0] IDCODE     = 32'h2A7E0001;
  localparam logic [15:0] RING_ID    = 16'h7E01;
  localparam int          BIST_LEAST = 2000;

  // ==================================================================
  // Clocks
  // ==================================================================

  real  clk_period = 1.176;
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic tck        = 1'b0;

  initial begin : core_clock
    string text;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    #0.313;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin : ring_clock
    #1.777;
    forever #2.5 ring_clk = ~ring_clk;
  end

  initial begin : test_clock
    #3.141;
    forever #10.0 tck = ~tck;
  end

  // ==================================================================
  // Design
  // ==================================================================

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

  // ==================================================================
  // Verdict
  // ==================================================================

  bit failed = 1'b0;
  int cycle  = 0;

  function automatic void fail(string reason);
    if (failed) return;
    failed = 1'b1;
    $display("FAIL at %0.3f ns, clk edge %0d: %s", $realtime, cycle, reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  function automatic bit draw(int percent);
    if (percent >= 100) return 1'b1;
    if (percent <= 0) return 1'b0;
    return $urandom_range(99, 0) < percent;
  endfunction

  // ==================================================================
  // Core side: sources, sinks and checks at every clk edge
  // ==================================================================

  typedef struct packed {
    logic [31:0]  number;
    logic [127:0] data;
  } item_t;

  tme_scoreboard board;

  item_t        desc_queue [$];
  item_t        post_queue [$];
  item_t        desc_item         = '0;
  item_t        post_item         = '0;
  bit           desc_busy         = 1'b0;
  bit           post_busy         = 1'b0;
  int           desc_count        = 0;
  int           post_count        = 0;
  int           desc_edge [$];
  int           post_edge [$];
  int           desc_wait         = 0;
  int           post_wait         = 0;
  int           desc_gap_most     = 0;
  int           post_gap_most     = 0;
  int           dma_ready_percent = 100;
  int           cpl_ready_percent = 100;

  bit           judged            = 1'b0;
  int           reset_low         = 0;
  bit           in_reset          = 1'b0;
  int           clearing          = 0;
  bit           enable_off        = 1'b0;
  bit           fence_asked       = 1'b0;
  int           fence_wait        = 0;
  bit           fenced            = 1'b0;
  int           fence_length      = 0;
  int           fence_least       = 0;
  int           fences_started    = 0;
  int           fences_ended      = 0;
  bit           dma_held          = 1'b0;
  logic [127:0] dma_last          = '0;
  bit           cpl_held          = 1'b0;
  logic [63:0]  cpl_last          = '0;
  int           quiet             = 0;
  int           stall_limit       = 0;
  int           desc_stall        = 0;
  int           post_stall        = 0;
  bit           desc_ready_was    = 1'b0;
  int           desc_rise         = 0;
  int           dma_count         = 0;
  int           cpl_count         = 0;
  logic [3:0]   last_cause        = '0;
  logic [63:0]  last_error        = '0;
  logic [63:0]  last_done         = '0;

  int           probe_number      = -1;
  int           probe_accept      = -1;
  int           probe_dma         = -1;
  int           probe_cpl         = -1;

  always @(posedge clk) begin : core_side
    bit desc_fire;
    bit post_fire;
    bit dma_fire;
    bit cpl_fire;
    bit blocked;

    cycle++;
    desc_fire = desc_valid && desc_ready;
    post_fire = post_valid && post_ready;
    dma_fire  = dma_valid && dma_ready;
    cpl_fire  = cpl_valid && cpl_ready;

    // Core reset through its synchronizer
    if (!rst_n) begin
      reset_low++;
      if (reset_low == 5) begin
        if (fenced || fence_wait > 0) fences_ended++;
        judged     = 1'b1;
        in_reset   = 1'b1;
        fenced     = 1'b0;
        fence_wait = 0;
        board.clear(1'b1);
      end
    end else begin
      if (in_reset) clearing = 64;
      in_reset  = 1'b0;
      reset_low = 0;
    end

    if (judged && !failed) begin
      // Readies and outputs while blocked
      if ((in_reset || clearing > 0 || enable_off) && (desc_ready || post_ready))
        fail($sformatf("desc_ready %0d post_ready %0d while %s", desc_ready, post_ready,
                       in_reset ? "the core is in reset" : clearing > 0 ? "the bins are being cleared" : "ENABLE is 0"));
      if ((in_reset || clearing > 0 || fenced) && (dma_valid || cpl_valid))
        fail($sformatf("dma_valid %0d cpl_valid %0d while %s", dma_valid, cpl_valid,
                       fenced ? "a BIST run fences the core" : "the core is in reset"));
      if (clearing > 0) clearing--;
      if (fenced) begin
        if (desc_ready || post_ready) begin
          if (fence_length < fence_least)
            fail($sformatf("the readies rose %0d edges into a BIST fence, expected at least %0d",
                           fence_length, fence_least));
          fenced = 1'b0;
          fences_ended++;
        end else
          fence_length++;
      end

      // Source rules of the outputs
      if (reset_low == 0 && fence_wait == 0 && !fenced && !fence_asked) begin
        if (dma_held && (!dma_valid || dma_data != dma_last))
          fail("dma_valid fell or dma_data changed before the transfer");
        if (cpl_held && (!cpl_valid || cpl_data != cpl_last))
          fail("cpl_valid fell or cpl_data changed before the transfer");
      end

      // Outputs against the model
      if ((dma_fire || cpl_fire) && !board.take_outputs(dma_fire, dma_data, cpl_fire, cpl_data))
        fail($sformatf("mismatch: %s", board.failure));
      if (dma_fire) dma_count++;
      if (cpl_fire) cpl_count++;
      if (cpl_fire && cpl_data[63:60] == EVENT_ERROR) begin
        last_cause = cpl_data[59:56];
        last_error = cpl_data;
      end
      if (cpl_fire && cpl_data[63:60] == EVENT_DONE) last_done = cpl_data;

      // Fence of a BIST start, once the request has crossed
      if (fence_asked) begin
        fence_asked = 1'b0;
        fence_wait  = 40;
      end else if (fence_wait > 0) begin
        fence_wait--;
        if (fence_wait == 0) begin
          board.clear(1'b0);
          fenced       = 1'b1;
          fence_length = 0;
        end
      end

      // Inputs to the model
      if ((desc_fire || post_fire) && !board.take_inputs(desc_fire, desc_item.data, post_fire, post_item.data, cycle))
        fail(board.failure);

      // Stalls with no cause
      blocked = in_reset || clearing > 0 || fenced || fence_wait > 0 || enable_off || reset_low > 0;
      desc_stall = (desc_valid && !desc_ready && !blocked) ? desc_stall + 1 : 0;
      post_stall = (post_valid && !post_ready && !blocked) ? post_stall + 1 : 0;
      if (stall_limit > 0 && desc_stall > stall_limit)
        fail($sformatf("desc_ready low for %0d edges with a descriptor waiting and no cause", desc_stall));
      if (stall_limit > 0 && post_stall > stall_limit)
        fail($sformatf("post_ready low for %0d edges with a posting waiting and no cause", post_stall));

      // Latency probe
      if (desc_fire && int'(desc_item.number) == probe_number)
        probe_accept = cycle;
      else if (probe_accept >= 0) begin
        if (probe_dma < 0 && dma_valid) probe_dma = cycle - probe_accept;
        if (probe_cpl < 0 && cpl_valid) probe_cpl = cycle - probe_accept;
      end
    end

    quiet = (dma_valid || cpl_valid) ? 0 : quiet + 1;
    if (desc_ready && !desc_ready_was) desc_rise = cycle;
    desc_ready_was = desc_ready;
    dma_held = dma_valid && !dma_ready;
    dma_last = dma_data;
    cpl_held = cpl_valid && !cpl_ready;
    cpl_last = cpl_data;

    // Descriptor source
    if (desc_fire) begin
      desc_edge[desc_item.number] = cycle;
      desc_busy = 1'b0;
      desc_wait = (desc_gap_most > 0 && draw(50)) ? $urandom_range(desc_gap_most, 1) : 0;
    end
    if (!desc_busy) begin
      if (desc_wait > 0)
        desc_wait--;
      else if (desc_queue.size() > 0) begin
        desc_item = desc_queue.pop_front();
        desc_busy = 1'b1;
      end
    end
    desc_valid <= desc_busy;
    desc_data  <= desc_item.data;

    // Posting source
    if (post_fire) begin
      post_edge[post_item.number] = cycle;
      post_busy = 1'b0;
      post_wait = (post_gap_most > 0 && draw(50)) ? $urandom_range(post_gap_most, 1) : 0;
    end
    if (!post_busy) begin
      if (post_wait > 0)
        post_wait--;
      else if (post_queue.size() > 0) begin
        post_item = post_queue.pop_front();
        post_busy = 1'b1;
      end
    end
    post_valid <= post_busy;
    post_data  <= post_item.data;

    // Output sinks
    dma_ready <= draw(dma_ready_percent);
    cpl_ready <= draw(cpl_ready_percent);
  end

  // ==================================================================
  // Ring side: forwarding checked one ring_clk cycle later
  // ==================================================================

  int          ring_since     = 0;
  bit          ring_judged    = 1'b0;
  int          ring_position  = 0;
  logic [7:0]  ring_header    = '0;
  logic [15:0] ring_control   = 16'h0001;
  logic [15:0] ring_scratch   = 16'h0000;
  bit          ring_expect    = 1'b0;
  bit          ring_known     = 1'b0;
  logic [7:0]  ring_byte      = '0;
  int          ring_out_place = 0;
  logic [7:0]  ring_out_low   = '0;
  logic [7:0]  ring_data_low  = '0;
  logic [15:0] ring_value     = '0;
  int          ring_frames    = 0;

  function automatic logic [15:0] ring_register(logic [3:0] address);
    case (address)
      REG_RING_ID: return RING_ID;
      REG_CONTROL: return ring_control;
      REG_SCRATCH: return ring_scratch;
      default:     return 16'h0000;
    endcase
  endfunction

  always @(posedge ring_clk) begin : ring_side
    logic [15:0] value;

    if (!ring_rst_n) begin
      ring_judged    = 1'b1;
      ring_since     = 0;
      ring_position  = 0;
      ring_out_place = 0;
      ring_control   = 16'h0001;
      ring_scratch   = 16'h0000;
      ring_expect    = 1'b0;
    end else if (ring_since < 3)
      ring_since++;

    // Forwarded byte
    if (ring_judged && ring_rst_n && ring_since >= 3 && !failed) begin
      if (ring_expect) begin
        if (!ring_out_valid)
          fail("a ring byte was not forwarded one ring_clk cycle later");
        else if (ring_known && ring_out_data != ring_byte)
          fail($sformatf("ring_out_data %h, expected %h (frame byte %0d)", ring_out_data, ring_byte,
                         ring_out_place));
        if (ring_out_place == 1) ring_out_low = ring_out_data;
        if (ring_out_place == 2) begin
          ring_value = {ring_out_data, ring_out_low};
          ring_frames++;
        end
        ring_out_place = (ring_out_place + 1) % 3;
      end else if (ring_out_valid)
        fail("ring_out_valid high with no byte to forward");
    end

    // Byte taken at this edge
    ring_expect = 1'b0;
    if (ring_rst_n && ring_since >= 3 && ring_in_valid) begin
      ring_expect = 1'b1;
      ring_known  = 1'b1;
      ring_byte   = ring_in_data;
      if (ring_position == 0) begin
        ring_header = ring_in_data;
        ring_byte   = {ring_in_data[7], ring_in_data[6:4] - 3'd1, ring_in_data[3:0]};
      end else if (ring_header[6:4] == 3'd0 && ring_header[7]) begin
        value      = ring_register(ring_header[3:0]);
        ring_byte  = ring_position == 1 ? value[7:0] : value[15:8];
        ring_known = ring_header[3:0] != REG_STATUS;
      end else if (ring_header[6:4] == 3'd0 && ring_position == 2) begin
        if (ring_header[3:0] == REG_CONTROL) ring_control = {ring_in_data, ring_data_low} & 16'h3F01;
        if (ring_header[3:0] == REG_SCRATCH) ring_scratch = {ring_in_data, ring_data_low};
      end
      if (ring_position == 1) ring_data_low = ring_in_data;
      ring_position = (ring_position + 1) % 3;
    end
  end

  // ==================================================================
  // Ring access
  // ==================================================================

  task automatic ring_send(logic [7:0] header, logic [15:0] data, int gap);
    logic [7:0] bytes [3];
    bytes[0] = header;
    bytes[1] = data[7:0];
    bytes[2] = data[15:8];
    for (int i = 0; i < 3; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
      for (int g = 0; g < gap; g++) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 8'($urandom);
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_frame(bit read, logic [2:0] hop, logic [3:0] address, logic [15:0] data, int gap,
                            output logic [15:0] seen);
    int frames = ring_frames;
    ring_send({read, hop, address}, data, gap);
    repeat (2) @(negedge ring_clk);
    if (ring_frames != frames + 1)
      fail($sformatf("ring frame to address %0d was not forwarded", address));
    seen = ring_value;
  endtask

  task automatic ring_read(logic [3:0] address, output logic [15:0] value);
    ring_frame(1'b1, 3'd0, address, 16'h0000, 0, value);
  endtask

  task automatic ring_write(logic [3:0] address, logic [15:0] value);
    logic [15:0] seen;
    ring_frame(1'b0, 3'd0, address, value, 0, seen);
  endtask

  task automatic ring_expect_read(logic [3:0] address, logic [15:0] expected);
    logic [15:0] value;
    ring_read(address, value);
    if (value != expected)
      fail($sformatf("ring register %0d reads %h, expected %h", address, value, expected));
  endtask

  // A CONTROL write applies within 20 clk and 10 ring_clk cycles of its last byte.
  task automatic control_write(logic [15:0] value);
    ring_write(REG_CONTROL, value);
    repeat (10) @(negedge ring_clk);
    repeat (20) @(negedge clk);
  endtask

  // Each frame of a burst ends four ring_clk cycles after the one before, while that handshake is still
  // busy, so the wait allows the apply time once per frame.
  task automatic control_burst(logic [15:0] values [$]);
    int frames = ring_frames;
    foreach (values[i]) ring_send({1'b0, 3'd0, REG_CONTROL}, values[i], 0);
    repeat (2) @(negedge ring_clk);
    if (ring_frames != frames + values.size())
      fail($sformatf("%0d of %0d CONTROL frames sent back to back were forwarded", ring_frames - frames,
                     values.size()));
    repeat (10 * values.size()) @(negedge ring_clk);
    repeat (20 * values.size()) @(negedge clk);
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic status_check(string where);
    logic [15:0] value;
    logic [15:0] expected;
    repeat (25) @(negedge ring_clk);
    ring_read(REG_STATUS, value);
    expected = {3'b000, 5'(board.lead().list_used()), 8'(board.lead().free_templates())};
    if (value != expected)
      fail($sformatf("STATUS %s reads %h (free %0d, list %0d, bit 13 %0d), expected %h", where, value,
                     value[7:0], value[12:8], value[13], expected));
    @(negedge clk);
  endtask

  // ==================================================================
  // Test access port
  // ==================================================================

  bit tap_judged = 1'b0;

  always @(tdo)
    if (tap_judged && trst_n && tck)
      fail("tdo changed while tck was high");

  task automatic tap_step(bit mode, bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_idle(int steps);
    bit out;
    repeat (steps) tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_logic_reset();
    bit out;
    repeat (5) tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_ir(logic [3:0] code, output logic [3:0] captured);
    bit out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // Update-DR acts on the falling tck edge that starts the last step.
  task automatic tap_dr(int bits, logic [127:0] data_in, bit starts_fence, output logic [127:0] data_out);
    bit out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    @(negedge tck);
    tms = 1'b0;
    tdi = 1'b0;
    if (starts_fence) fence_asked = 1'b1;
    @(posedge tck);
  endtask

  // Scans that stop in Pause-IR or Pause-DR after the first split bits, or right after capture for 0
  task automatic tap_ir_paused(logic [3:0] code, int split, output logic [3:0] captured);
    bit out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(split == 0, 1'b0, out);
    if (split == 0) tap_pause();
    for (int i = 0; i < 4; i++) begin
      tap_step(i == split - 1 || i == 3, code[i], out);
      captured[i] = out;
      if (i == split - 1) tap_pause();
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_dr_paused(int bits, int split, logic [127:0] data_in, output logic [127:0] data_out);
    bit out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(split == 0, 1'b0, out);
    if (split == 0) tap_pause();
    for (int i = 0; i < bits; i++) begin
      tap_step(i == split - 1 || i == bits - 1, data_in[i], out);
      data_out[i] = out;
      if (i == split - 1) tap_pause();
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // Capture, Exit1 and Update with no shift, so Update-IR loads the captured 0001
  task automatic tap_unshifted(bit instruction);
    bit out;
    tap_step(1'b1, 1'b0, out);
    if (instruction) tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // Exit1, Pause held for two steps, Exit2, back to Shift
  task automatic tap_pause();
    bit out;
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured != 4'b0001)
      fail($sformatf("the instruction register captured %b, expected 0001", captured));
  endtask

  task automatic idcode_check(string where);
    logic [127:0] out;
    tap_dr(32, 128'h0, 1'b0, out);
    if (out[31:0] != IDCODE)
      fail($sformatf("IDCODE %s reads %h, expected %h", where, out[31:0], IDCODE));
  endtask

  task automatic bypass_check(logic [3:0] code);
    logic [127:0] out;
    logic [15:0]  pattern = 16'($urandom);
    tap_instruction(code);
    tap_dr(16, {112'h0, pattern}, 1'b0, out);
    if (out[15:0] != {pattern[14:0], 1'b0})
      fail($sformatf("instruction %b shifts %h for %h, expected a one-bit bypass", code, out[15:0], pattern));
  endtask

  task automatic tap_hard_reset();
    @(negedge tck);
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
  endtask

  // ==================================================================
  // Memory BIST
  // ==================================================================

  int fault_macro   = -1;
  int fault_address = 0;

  task automatic bist_request(bit level, int least, output bit earlier);
    logic [127:0] out;
    tap_instruction(IR_BIST_CTRL);
    if (level) begin
      fence_least = least;
      fences_started++;
    end
    tap_dr(1, {127'h0, level}, level, out);
    earlier = out[0];
  endtask

  task automatic bist_start(int least);
    bit earlier;
    bist_request(1'b1, least, earlier);
    if (earlier)
      fail("BIST_CTRL captured 1 before a start");
  endtask

  task automatic bist_stop();
    bit earlier;
    bist_request(1'b0, 0, earlier);
  endtask

  // Macro i: done at 10i, fail at 10i+1, first failing address at 10i+9:10i+2
  task automatic bist_check(string where, bit done, int bad_macro, logic [7:0] bad_address);
    logic [127:0] out;
    logic [9:0]   field;
    logic [9:0]   expected;
    tap_instruction(IR_BIST_STATUS);
    tap_dr(120, 128'h0, 1'b0, out);
    for (int i = 0; i < 12; i++) begin
      field = out[10 * i +: 10];
      expected = '0;
      if (done) expected = (i == bad_macro) ? {bad_address, 2'b11} : 10'b01;
      if (field != expected)
        fail($sformatf("BIST_STATUS %s: macro %0d reads done %0d fail %0d address %0d, expected done %0d fail %0d address %0d",
                       where, i, field[0], field[1], field[9:2], expected[0], expected[1], expected[9:2]));
    end
  endtask

  task automatic wait_fence_end(int limit);
    int waited = 0;
    @(negedge clk);
    while (fences_ended < fences_started) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("the readies did not return within %0d edges of a BIST start", limit));
        return;
      end
    end
  endtask

  // ==================================================================
  // Traffic
  // ==================================================================

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic int give_desc(logic [127:0] data);
    item_t item;
    item.number = 32'(desc_count);
    item.data   = data;
    desc_queue.push_back(item);
    desc_edge.push_back(-1);
    desc_count++;
    return desc_count - 1;
  endfunction

  function automatic int give_post(logic [127:0] data);
    item_t item;
    item.number = 32'(post_count);
    item.data   = data;
    post_queue.push_back(item);
    post_edge.push_back(-1);
    post_count++;
    return post_count - 1;
  endfunction

  function automatic bit inputs_idle();
    return desc_queue.size() == 0 && !desc_busy && post_queue.size() == 0 && !post_busy;
  endfunction

  task automatic wait_ready(int limit);
    int waited = 0;
    @(negedge clk);
    while (!(desc_ready && post_ready)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("desc_ready and post_ready not both high within %0d edges", limit));
        return;
      end
    end
  endtask

  // Every input is answered, and orderings that still wait for outputs are dropped.
  task automatic drain(int limit = 20000);
    int waited = 0;
    @(negedge clk);
    while (!inputs_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("inputs not taken within %0d edges (%0d descriptors, %0d postings waiting)", limit,
                       desc_queue.size() + desc_busy, post_queue.size() + post_busy));
        return;
      end
    end
    while (!(board.idle() && quiet >= 40)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) break;
    end
    if (!board.settle())
      fail(board.failure);
  endtask

  function automatic void take_handle(tme_message m);
    m.handle = board.lead().handle_of(m.base);
    foreach (board.candidate[i])
      if (board.candidate[i].handle_of(m.base) != m.handle)
        fail("bench: open orderings disagree on a handle");
    if (m.handle < 0)
      fail($sformatf("the receive with base %h was not bound", m.base));
  endfunction

  // Receives posted and bound, then their handles taken
  task automatic bind_set(ref tme_message set [$], input int number, int partitions, int fragments);
    for (int i = 0; i < number; i++) begin
      tme_message m = new(partitions, fragments);
      set.push_back(m);
      void'(give_post(m.post_data()));
    end
    drain();
    foreach (set[i]) void'(give_desc(set[i].first_data(0)));
    drain();
    foreach (set[i]) take_handle(set[i]);
  endtask

  // Receives of one context and rank with their own tags, one line and three partitions
  function automatic void model_receives(ref tme_message set [$], input int number);
    tme_message key = new(3, 1);
    for (int i = 0; i < number; i++) begin
      tme_message m = new(3, 1);
      m.context_id = key.context_id;
      m.rank = key.rank;
      m.size = 11'd1;
      set.push_back(m);
    end
  endfunction

  // Later fragments that rotate over the templates and stripe the four banks
  function automatic void stripe(tme_message set [$]);
    int number = set.size();
    for (int group = 0; group < set[0].partitions() / 4; group++)
      for (int round = 0; round < int'(set[0].fragments); round++)
        for (int j = 0; j < 4 * number; j++) begin
          int t = j % number;
          int p = 4 * group + (j + j / number) % 4;
          if (set[t].left[p] > 0) void'(give_desc(set[t].later_data(p)));
        end
  endfunction

  // Eight partitions of eight templates over rotating banks, their first
  // round and then their completing round, so that misses come in eights
  function automatic void rotate(tme_message set [$]);
    int number = set.size();
    for (int group = 0; group < set[0].partitions() / 4; group++)
      for (int turn = 0; turn < 4; turn++)
        for (int round = 0; round < int'(set[0].fragments); round++)
          for (int t = 0; t < number; t++) begin
            int p = 4 * group + (t + turn) % 4;
            if (set[t].left[p] > 0) void'(give_desc(set[t].later_data(p)));
          end
  endfunction

  // Every fragment still owed, in random order
  function automatic void scatter(tme_message set [$], int most);
    int given = 0;
    int open [$];
    foreach (set[i]) if (!set[i].complete()) open.push_back(i);
    while (open.size() > 0 && given < most) begin
      int pick = $urandom_range(open.size() - 1, 0);
      tme_message m = set[open[pick]];
      int p = $urandom_range(m.partitions() - 1, 0);
      while (m.left[p] == 0) p = (p + 1) % m.partitions();
      void'(give_desc(m.later_data(p)));
      given++;
      if (m.complete()) open.delete(pick);
    end
  endfunction

  // Postings and cancels spread over time, so that a false fence stalls them
  task automatic light_traffic(int rounds);
    for (int i = 0; i < rounds; i++) begin
      tme_message m = new(1, 1);
      void'(give_post(m.post_data()));
      void'(give_post(m.cancel_data()));
      cycles(50);
    end
  endtask

  // Every fragment still owed to a bound template, taken from the model
  task automatic finish_all();
    tme_model lead;
    drain();
    lead = board.lead();
    for (int h = 0; h < TEMPLATES; h++)
      if (lead.slot[h].valid)
        for (int p = 0; p <= int'(lead.slot[h].count); p++)
          for (int n = 0; n < int'(lead.outstanding[h][p * 4 +: 4]); n++)
            void'(give_desc(later_fragment(7'(h), 8'(p), 17'($urandom), 20'($urandom), 13'($urandom),
                                           lead.slot[h].context_id, lead.slot[h].rank)));
    drain();
  endtask

  // A descriptor taken a number of edges after an earlier one, or later if desc_ready is low
  task automatic give_after(int earlier, int gap, logic [127:0] data, output int number);
    if (gap > 1) begin
      while (desc_edge[earlier] < 0) @(negedge clk);
      cycles(gap - 2);
    end
    number = give_desc(data);
  endtask

  task automatic give_together(logic [127:0] desc, logic [127:0] post);
    int waited = 0;
    @(negedge clk);
    while (!inputs_idle() || !desc_ready || !post_ready) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail("the ports never stood ready together");
        return;
      end
    end
    void'(give_desc(desc));
    void'(give_post(post));
  endtask

  task automatic core_reset(int low);
    @(negedge clk);
    rst_n = 1'b0;
    enable_off = 1'b0;
    cycles(low);
    rst_n = 1'b1;
  endtask

  task automatic outputs(int dma_percent, int cpl_percent);
    dma_ready_percent = dma_percent;
    cpl_ready_percent = cpl_percent;
  endtask

  task automatic gaps(int desc_most, int post_most);
    desc_gap_most = desc_most;
    post_gap_most = post_most;
  endtask

  function automatic real per_item(int first, int last);
    return real'(desc_edge[last] - desc_edge[first]) / real'(last - first);
  endfunction

  // The seed changes here while a receive is posted, against the host rule, because no port
  // shows it otherwise. The receive is posted under the seed in force, seed_a is written and a
  // fragment looks for it, then seed_b is written and a cancel looks for it.
  task automatic seed_probe(logic [5:0] seed_a, logic [5:0] seed_b);
    tme_message r = new(1, 1);
    void'(give_post(r.post_data()));
    drain();
    control_write({2'b00, seed_a, 8'h01});
    board.set_seed(seed_a);
    @(negedge clk);
    void'(give_desc(r.first_data(0)));
    drain();
    control_write({2'b00, seed_b, 8'h01});
    board.set_seed(seed_b);
    @(negedge clk);
    void'(give_post(r.cancel_data()));
    drain();
    control_write(16'h0001);
    board.set_seed(6'd0);
    @(negedge clk);
  endtask

  // ==================================================================
  // Tests
  // ==================================================================

  // ------------------------------------------------------------------
  // Sustained bank-striped fragments, four then eight templates
  // ------------------------------------------------------------------

  task automatic test_workload();
    tme_message four [$];
    tme_message eight [$];
    tme_message bursts [$];
    int first;
    int middle;
    int last;
    int burst_first;
    int burst_last;
    real start_ns;
    real end_ns;

    bind_set(four, 4, 32, 2);
    bind_set(eight, 8, 32, 2);
    bind_set(bursts, 8, 32, 2);
    @(negedge clk);
    first = desc_count;
    stripe(four);
    middle = desc_count;
    rotate(eight);
    last = desc_count - 1;
    while (desc_edge[first] < 0) @(negedge clk);
    start_ns = $realtime;
    while (desc_edge[last] < 0) @(negedge clk);
    end_ns = $realtime;
    drain();
    $display("workload: %0d fragments over %0d edges", last - first + 1, desc_edge[last] - desc_edge[first]);
    $display("workload: four templates alone %0.3f cycles per fragment", per_item(first, middle - 1));
    $display("FIGURE cycles_per_fragment %0.3f", per_item(first, last));
    $display("FIGURE cycles_per_fragment_eight_templates %0.3f", per_item(middle, last));
    $display("FIGURE stream_start_ns %0.1f", start_ns);
    $display("FIGURE stream_end_ns %0.1f", end_ns);

    // Runs of 32 map-cache misses exceed the stated miss density, so this
    // rate is printed but not held to the target.
    burst_first = desc_count;
    stripe(bursts);
    burst_last = desc_count - 1;
    drain();
    $display("FIGURE cycles_per_fragment_long_bursts %0.3f", per_item(burst_first, burst_last));
  endtask

  // ------------------------------------------------------------------
  // Fragments of one bank
  // ------------------------------------------------------------------

  task automatic test_one_bank();
    tme_message set [$];
    int first;
    int last;

    bind_set(set, 1, 64, 15);
    @(negedge clk);
    first = desc_count;
    for (int p = 0; p < 64; p += 4)
      while (set[0].left[p] > 0) void'(give_desc(set[0].later_data(p)));
    last = desc_count - 1;
    drain();
    $display("FIGURE cycles_per_fragment_one_bank %0.3f", per_item(first, last));
  endtask

  // ------------------------------------------------------------------
  // First fragments that bind, back to back
  // ------------------------------------------------------------------

  task automatic test_binds();
    tme_message set [$];
    int first;
    int last;
    int twin;

    for (int i = 0; i < 64; i++) begin
      tme_message m = new(4, 2);
      if (i == 21) m.same_key(set[20]);
      set.push_back(m);
      void'(give_post(m.post_data()));
    end
    drain();
    first = desc_count;
    foreach (set[i]) begin
      if (i == 20) twin = desc_count;
      void'(give_desc(set[i].first_data(0)));
    end
    last = desc_count - 1;
    drain();
    foreach (set[i]) take_handle(set[i]);
    $display("binds: first fragments with one key accepted %0d edges apart", desc_edge[twin + 1] - desc_edge[twin]);
    $display("FIGURE cycles_per_bind %0.3f", per_item(first, last));
  endtask

  // ------------------------------------------------------------------
  // Latency without contention
  // ------------------------------------------------------------------

  task automatic latency_sample(string what, logic [127:0] data, bit causes_event, inout int dma_most,
                                inout int cpl_most);
    drain();
    probe_number = desc_count;
    probe_accept = -1;
    probe_dma    = -1;
    probe_cpl    = -1;
    void'(give_desc(data));
    drain();
    $display("latency %s: dma_valid at edge %0d, cpl_valid at edge %0d", what, probe_dma, probe_cpl);
    if (probe_dma < 0)
      fail($sformatf("latency %s: no DMA write", what));
    if (causes_event && probe_cpl < 0)
      fail($sformatf("latency %s: no event", what));
    if (probe_dma > dma_most) dma_most = probe_dma;
    if (causes_event && probe_cpl > cpl_most) cpl_most = probe_cpl;
    probe_number = -1;
  endtask

  task automatic test_latency();
    tme_message set [$];
    int dma_most = 0;
    int cpl_most = 0;

    for (int i = 0; i < 7; i++) begin
      tme_message m = new(4, i == 6 ? 1 : 2);
      set.push_back(m);
      void'(give_post(m.post_data()));
    end
    drain();
    latency_sample("bind", set[0].first_data(0), 1'b1, dma_most, cpl_most);
    take_handle(set[0]);
    latency_sample("fragment", set[0].later_data(2), 1'b0, dma_most, cpl_most);
    latency_sample("completion, map cached", set[0].later_data(0), 1'b1, dma_most, cpl_most);
    for (int i = 1; i < 6; i++) begin
      latency_sample("bind", set[i].first_data(1), 1'b1, dma_most, cpl_most);
      take_handle(set[i]);
    end
    latency_sample("fragment", set[0].later_data(1), 1'b0, dma_most, cpl_most);
    latency_sample("completion, map evicted", set[0].later_data(1), 1'b1, dma_most, cpl_most);
    latency_sample("completion above the pointer", set[1].later_data(1), 1'b0, dma_most, cpl_most);
    latency_sample("one-fragment bind", set[6].first_data(0), 1'b1, dma_most, cpl_most);
    $display("FIGURE dma_latency_cycles %0d", dma_most);
    $display("FIGURE completion_latency_cycles %0d", cpl_most);
  endtask

  // ------------------------------------------------------------------
  // Matching: wildcards, bins, the list and cancels
  // ------------------------------------------------------------------

  // One partition of two fragments, so that a bind frees no handle
  function automatic tme_message receive(logic [15:0] context_id, bit any_rank, bit any_tag);
    tme_message m = new(1, 2);
    m.context_id = context_id;
    m.any_rank = any_rank;
    m.any_tag = any_tag;
    return m;
  endfunction

  task automatic test_matching();
    tme_message wild_tag;
    tme_message wild_rank;
    tme_message wild_late;
    tme_message listed_one;
    tme_message listed_two;
    tme_message binned;
    tme_message behind;
    tme_message specific [$];
    tme_message crowd [$];
    tme_message same [$];
    tme_message full [$];
    tme_message fill [$];
    tme_message soup [$];
    tme_message m;
    logic [15:0] context_id = 16'($urandom);
    logic [15:0] other_context = context_id ^ 16'h8001;
    int forks;

    // Long-lived wildcards and many specific postings
    wild_tag = receive(context_id, 1'b1, 1'b0);
    wild_rank = receive(context_id, 1'b0, 1'b1);
    void'(give_post(wild_tag.post_data()));
    void'(give_post(wild_rank.post_data()));
    for (int i = 0; i < 40; i++) begin
      m = receive(context_id, 1'b0, 1'b0);
      specific.push_back(m);
      void'(give_post(m.post_data()));
    end
    listed_one = receive(context_id, 1'b0, 1'b0);
    listed_one.tag = wild_tag.tag;
    listed_two = receive(context_id, 1'b0, 1'b0);
    listed_two.rank = wild_rank.rank;
    binned = receive(context_id, 1'b0, 1'b0);
    wild_late = receive(context_id, 1'b1, 1'b0);
    wild_late.tag = binned.tag;
    behind = receive(context_id, 1'b0, 1'b0);
    behind.same_key(binned);
    void'(give_post(listed_one.post_data()));
    void'(give_post(listed_two.post_data()));
    void'(give_post(binned.post_data()));
    void'(give_post(wild_late.post_data()));
    void'(give_post(behind.post_data()));
    drain();
    status_check("after long-lived wildcards and 45 specific postings");

    // Oldest match: bin before list, list in order of posting
    m = receive(context_id, 1'b0, 1'b0);
    m.tag = wild_tag.tag;
    m.rank = listed_one.rank;
    void'(give_desc(m.first_data(0)));
    void'(give_desc(m.first_data(0)));
    m.rank = wild_rank.rank;
    m.tag = listed_two.tag;
    void'(give_desc(m.first_data(0)));
    void'(give_desc(m.first_data(0)));
    void'(give_desc(binned.first_data(0)));
    void'(give_desc(binned.first_data(0)));
    void'(give_desc(binned.first_data(0)));
    void'(give_desc(binned.first_data(0)));
    for (int i = 0; i < 40; i += 3) void'(give_desc(specific[i].first_data(0)));
    drain();
    status_check("after the wildcard binds");
    finish_all();

    // Full bins
    for (int i = 0; i < 5; i++) begin
      m = receive(other_context, 1'b0, 1'b0);
      m.aim(6'd17, 6'd0);
      crowd.push_back(m);
      void'(give_post(m.post_data()));
    end
    for (int i = 0; i < 5; i++) begin
      m = receive(other_context, 1'b0, 1'b0);
      if (i > 0) m.same_key(same[0]);
      else m.aim(6'd40, 6'd0);
      same.push_back(m);
      void'(give_post(m.post_data()));
    end
    drain();
    void'(give_desc(same[0].first_data(0)));
    drain();
    m = receive(other_context, 1'b0, 1'b0);
    m.same_key(same[0]);
    same.push_back(m);
    void'(give_post(m.post_data()));
    m = receive(other_context, 1'b0, 1'b0);
    m.aim(6'd40, 6'd0);
    void'(give_post(m.post_data()));
    crowd.push_back(m);
    m = receive(other_context, 1'b0, 1'b0);
    m.aim(6'd17, 6'd0);
    void'(give_post(m.post_data()));
    crowd.push_back(m);
    drain();
    status_check("with two full bins");
    for (int i = 1; i < 6; i++) void'(give_desc(same[0].first_data(0)));
    foreach (crowd[i]) void'(give_desc(crowd[crowd.size() - 1 - i].first_data(0)));
    finish_all();
    status_check("after the full bins were bound");

    // Full list, and a cancel behind a rejected posting
    for (int i = board.lead().list_used(); i < board.lead().list_depth; i++) begin
      m = receive(other_context ^ 16'h0F0F, 1'b1, 1'b1);
      fill.push_back(m);
      void'(give_post(m.post_data()));
    end
    drain();
    m = receive(other_context ^ 16'h0F0F, 1'b0, 1'b1);
    void'(give_post(m.post_data()));
    void'(give_post(fill[3].cancel_data()));
    m = receive(other_context ^ 16'h0F0F, 1'b0, 1'b0);
    void'(give_post(m.post_data()));
    m = receive(other_context ^ 16'h0F0F, 1'b0, 1'b0);
    void'(give_post(m.post_data()));
    void'(give_post(fill[4].cancel_data()));
    m = receive(other_context ^ 16'h7777, 1'b0, 1'b0);
    void'(give_post(m.post_data()));
    drain();
    status_check("with the list full");
    foreach (fill[i]) void'(give_post(fill[i].cancel_data()));
    void'(give_post(m.cancel_data()));
    drain();

    // Cancels
    m = receive(context_id, 1'b0, 1'b0);
    void'(give_post(m.post_data()));
    void'(give_post(m.cancel_data()));
    void'(give_post(m.cancel_data()));
    m = receive(context_id, 1'b1, 1'b0);
    void'(give_post(m.post_data()));
    m.any_tag = 1'b1;
    void'(give_post(m.cancel_data()));
    m.any_tag = 1'b0;
    m.base ^= 40'h1;
    void'(give_post(m.cancel_data()));
    m.base ^= 40'h1;
    m.context_id ^= 16'h1;
    void'(give_post(m.cancel_data()));
    m.context_id ^= 16'h1;
    void'(give_post(m.cancel_data()));
    drain();

    // Cancel against a bind on one receive
    m = receive(context_id, 1'b0, 1'b0);
    void'(give_post(m.post_data()));
    drain();
    void'(give_desc(m.first_data(0)));
    while (desc_edge[desc_count - 1] < 0) @(negedge clk);
    void'(give_post(m.cancel_data()));
    drain();
    m = receive(context_id, 1'b0, 1'b0);
    void'(give_post(m.post_data()));
    void'(give_post(m.cancel_data()));
    while (post_edge[post_count - 1] < 0) @(negedge clk);
    void'(give_desc(m.first_data(0)));
    finish_all();

    // Requests that meet at one edge
    forks = board.forks;
    for (int i = 0; i < 12; i++) begin
      m = receive(context_id, 1'b0, i % 3 == 2);
      void'(give_post(m.post_data()));
      drain();
      give_together(m.first_data(0), m.cancel_data());
      drain();
      m = receive(context_id, 1'b0, 1'b0);
      give_together(m.first_data(0), m.post_data());
      drain();
      void'(give_post(m.cancel_data()));
      drain();
    end
    finish_all();
    $display("matching: %0d posting and descriptor pairs taken at one edge", board.forks - forks);

    // Random requests over few keys
    outputs(70, 70);
    gaps(2, 2);
    for (int i = 0; i < 8; i++) begin
      m = receive(16'h5A00 + 16'(i % 2), i % 4 == 1, i % 4 == 2);
      m.rank = 24'(i % 3);
      m.tag = 24'(i % 2);
      soup.push_back(m);
    end
    for (int i = 0; i < 300; i++) begin
      tme_message key = soup[$urandom_range(soup.size() - 1, 0)];
      case ($urandom_range(9, 0))
        0, 1, 2: begin
          m = receive(key.context_id, key.any_rank, key.any_tag);
          m.rank = key.rank;
          m.tag = key.tag;
          void'(give_post(m.post_data()));
          soup.push_back(m);
        end
        3:       void'(give_post(key.cancel_data()));
        4:       void'(give_post({2'b11, 126'($urandom)}));
        default: void'(give_desc(key.first_data(0)));
      endcase
      if ($urandom_range(3, 0) == 0) cycles($urandom_range(4, 1));
      if (i % 100 == 99) finish_all();
    end
    outputs(100, 100);
    gaps(0, 0);
    finish_all();
    $display("matching: %0d pairs at one edge in all, %0d orderings open", board.forks - forks,
             board.candidate.size());
  endtask

  // ------------------------------------------------------------------
  // Templates: order, one-fragment partitions, map cache, reuse, exhaustion
  // ------------------------------------------------------------------

  task automatic test_templates();
    tme_message set [$];
    tme_message ones [$];
    tme_message six [$];
    tme_message others [$];
    tme_message many [$];
    tme_message x;
    tme_message t;
    tme_message u;
    tme_message spare;
    int order [$];
    logic [6:0] above [4] = '{7'h01, 7'h06, 7'h2A, 7'h55};
    int parity [4] = '{1, 0, 0, 1};
    int number;
    int next_handle;
    int after;

    // Out-of-order partitions
    bind_set(set, 1, 4, 2);
    x = set[0];
    void'(give_desc(x.later_data(3)));
    void'(give_desc(x.later_data(3)));
    void'(give_desc(x.later_data(1)));
    void'(give_desc(x.later_data(1)));
    void'(give_desc(x.later_data(0)));
    void'(give_desc(x.later_data(2)));
    void'(give_desc(x.later_data(2)));
    drain();

    // All 256 partitions, in order with one fragment each, then shuffled with two
    set.delete();
    others.delete();
    bind_set(set, 1, 256, 1);
    bind_set(others, 1, 256, 2);
    for (int p = 1; p < 256; p++) order.push_back(p);
    foreach (order[i]) void'(give_desc(set[0].later_data(order[i])));
    for (int p = 0; p < 256; p++) order.push_back(p);
    order.shuffle();
    foreach (order[i]) void'(give_desc(others[0].later_data(order[i])));
    drain();
    others.delete();

    // One-fragment partitions at the bind and later
    for (int i = 0; i < 3; i++) begin
      tme_message m = new(i == 2 ? 1 : 6, 1);
      ones.push_back(m);
      void'(give_post(m.post_data()));
    end
    drain();
    void'(give_desc(ones[0].first_data(0)));
    void'(give_desc(ones[1].first_data(2)));
    drain();
    take_handle(ones[0]);
    take_handle(ones[1]);
    void'(give_desc(ones[1].later_data(0)));
    void'(give_desc(ones[1].later_data(1)));
    void'(give_desc(ones[1].later_data(5)));
    void'(give_desc(ones[1].later_data(3)));
    void'(give_desc(ones[1].later_data(4)));
    for (int p = 1; p < 6; p++) void'(give_desc(ones[0].later_data(p)));
    drain();
    void'(give_desc(ones[2].first_data(0)));
    drain();

    // Every partition count from 1 to 64, one fragment each
    for (int batch = 0; batch < 4; batch++) begin
      set.delete();
      for (int i = 0; i < 16; i++) begin
        tme_message m = new(16 * batch + i + 1, 1);
        set.push_back(m);
        void'(give_post(m.post_data()));
      end
      drain();
      foreach (set[i]) void'(give_desc(set[i].first_data(0)));
      drain();
      foreach (set[i])
        if (!set[i].complete()) begin
          take_handle(set[i]);
          for (int p = 1; p < set[i].partitions(); p++) void'(give_desc(set[i].later_data(p)));
        end
      drain();
    end

    // Six templates interleaved through the four-entry map cache
    bind_set(six, 6, 8, 2);
    @(negedge clk);
    stripe(six);
    drain();

    // Binds that evict maps holding partitions above the pointer
    set.delete();
    others.delete();
    bind_set(set, 4, 8, 2);
    foreach (set[i])
      for (int p = 1; p < 8; p++)
        if (above[i][p - 1])
          repeat (2) void'(give_desc(set[i].later_data(p)));
    drain();
    bind_set(others, 4, 8, 2);
    foreach (set[i]) void'(give_desc(set[i].later_data(0)));
    finish_all();
    others.delete();

    // Binds that evict full maps of odd and even partitions
    // Templates bound into an empty cache fill slots 0 to 3 in turn, so slots
    // 0 and 2, and 1 and 3, hold maps that differ in every partition.
    set.delete();
    for (int i = 0; i < 4; i++) begin
      tme_message m = new(256, 1);
      set.push_back(m);
      void'(give_post(m.post_data()));
    end
    drain();
    foreach (set[i]) void'(give_desc(set[i].first_data(parity[i])));
    drain();
    foreach (set[i]) begin
      take_handle(set[i]);
      for (int p = parity[i] + 2; p < 256; p += 2) void'(give_desc(set[i].later_data(p)));
    end
    drain();
    bind_set(others, 4, 1, 2);
    foreach (set[i])
      for (int p = 0; p < 256; p++)
        if (set[i].left[p] > 0) void'(give_desc(set[i].later_data(p)));
    finish_all();
    others.delete();

    // Random completions of sixteen templates, with binds among them
    set.delete();
    others.delete();
    bind_set(set, 8, 16, 2);
    for (int i = 0; i < 8; i++) begin
      tme_message m = new(16, 2);
      others.push_back(m);
      void'(give_post(m.post_data()));
    end
    drain();
    foreach (others[i]) begin
      scatter(set, 12);
      void'(give_desc(others[i].first_data($urandom_range(15, 0))));
    end
    drain();
    foreach (others[i]) begin
      take_handle(others[i]);
      set.push_back(others[i]);
    end
    scatter(set, 1000);
    drain();
    others.delete();

    // Two completions in a row of a template that is not cached
    set.delete();
    bind_set(set, 1, 3, 2);
    x = set[0];
    void'(give_desc(x.later_data(1)));
    void'(give_desc(x.later_data(2)));
    drain();
    bind_set(others, 4, 4, 2);
    @(negedge clk);
    number = give_desc(x.later_data(1));
    void'(give_desc(x.later_data(2)));
    void'(give_desc(x.later_data(0)));
    drain();
    $display("templates: last fragments of partitions 1 and 2 of an evicted template accepted %0d edges apart",
             desc_edge[number + 1] - desc_edge[number]);
    u = new(2, 2);
    void'(give_post(u.post_data()));
    drain();
    next_handle = board.lead().lowest_free();
    void'(give_desc(u.first_data(0)));
    drain();
    take_handle(u);
    if (u.handle != next_handle)
      fail("bench: the freed handle was not predicted");

    // Protocol models, section 5.1: two completions of an evicted template
    set.delete();
    model_receives(set, 5);
    foreach (set[i]) void'(give_post(set[i].post_data()));
    drain();
    foreach (set[i]) void'(give_desc(set[i].first_data(0)));
    drain();
    foreach (set[i]) take_handle(set[i]);
    void'(give_desc(set[0].later_data(2)));
    void'(give_desc(set[0].later_data(1)));
    drain();
    finish_all();

    // A freed handle bound again at once, and after the window. Inside the
    // window the bind may take the lowest handle that was already free, so
    // the new template's fragments wait for its BIND there.
    for (int gap = 1; gap <= FREE_WINDOW + 3; gap++) begin
      set.delete();
      bind_set(set, 1, 2, 2);
      t = set[0];
      u = new(2, 2);
      void'(give_post(u.post_data()));
      void'(give_desc(t.later_data(1)));
      void'(give_desc(t.later_data(1)));
      drain();
      number = give_desc(t.later_data(0));
      give_after(number, gap, u.first_data(1), after);
      if (gap > FREE_WINDOW)
        u.handle = t.handle;
      else begin
        drain();
        take_handle(u);
      end
      void'(give_desc(u.later_data(0)));
      void'(give_desc(u.later_data(1)));
      void'(give_desc(u.later_data(0)));
      drain();
      $display("templates: bind %0d edges after the last fragment of handle %0d took handle %0d",
               desc_edge[after] - desc_edge[number], t.handle, u.handle);
    end

    // Protocol models, section 5.2: completion behind its bind on a reused handle
    set.delete();
    model_receives(set, 6);
    void'(give_post(set[0].post_data()));
    drain();
    void'(give_desc(set[0].first_data(1)));
    drain();
    take_handle(set[0]);
    void'(give_desc(set[0].later_data(2)));
    drain();
    for (int i = 1; i < 5; i++) void'(give_post(set[i].post_data()));
    drain();
    for (int i = 1; i < 5; i++) void'(give_desc(set[i].first_data(0)));
    drain();
    void'(give_desc(set[0].later_data(0)));
    drain();
    void'(give_post(set[5].post_data()));
    drain();
    set[5].handle = board.lead().lowest_free();
    if (set[5].handle != set[0].handle)
      fail("bench: the freed handle is not the lowest free one");
    void'(give_desc(set[5].first_data(0)));
    void'(give_desc(set[5].later_data(1)));
    drain();
    void'(give_desc(set[5].later_data(2)));
    finish_all();

    // All templates bound
    number = board.lead().free_templates();
    for (int i = 0; i < number + 1; i++) begin
      tme_message m = new(2, 2);
      many.push_back(m);
      void'(give_post(m.post_data()));
    end
    drain();
    for (int i = 0; i < number; i++) void'(give_desc(many[i].first_data(0)));
    drain();
    for (int i = 0; i < number; i++) take_handle(many[i]);
    spare = many[number];
    after = give_desc(spare.first_data(0));
    for (int i = 0; i < 8; i++) void'(give_desc(many[i].later_data(1)));
    drain();
    $display("templates: 8 descriptors after NO_TEMPLATE accepted over %0d edges", desc_edge[after + 8] - desc_edge[after]);
    if (desc_edge[after + 8] - desc_edge[after] > 40)
      fail("the descriptor stream stalled behind NO_TEMPLATE");
    void'(give_desc(many[0].later_data(1)));
    void'(give_desc(many[0].later_data(0)));
    drain();
    void'(give_desc(spare.first_data(1)));
    drain();
    take_handle(spare);
    if (spare.handle != many[0].handle)
      fail("bench: the freed handle was not predicted");
    finish_all();
  endtask

  // ------------------------------------------------------------------
  // Back-pressure and random ready patterns
  // ------------------------------------------------------------------

  task automatic soup_round(ref tme_message live [$], input int posts);
    tme_message fresh [$];
    tme_message m;

    for (int i = 0; i < posts; i++) begin
      m = new($urandom_range(8, 1), $urandom_range(4, 1));
      if (m.partitions() == 1 && m.fragments == 1) m.fragments = 4'd2;
      if ($urandom_range(5, 0) == 0) m.any_tag = 1'b1;
      fresh.push_back(m);
      void'(give_post(m.post_data()));
      if ($urandom_range(7, 0) == 0) void'(give_post(m.cancel_data()));
    end
    scatter(live, 200);
    drain();
    foreach (fresh[i]) begin
      int partition = $urandom_range(fresh[i].partitions() - 1, 0);
      if ($urandom_range(15, 0) == 0) partition = fresh[i].partitions();
      void'(give_desc(fresh[i].first_data(partition)));
      if ($urandom_range(9, 0) == 0)
        void'(give_desc(later_fragment(7'($urandom), 8'($urandom), 17'($urandom), 20'($urandom), 13'($urandom),
                                       16'($urandom), 24'($urandom))));
    end
    drain();
    foreach (fresh[i]) begin
      fresh[i].handle = board.lead().handle_of(fresh[i].base);
      if (fresh[i].handle >= 0) live.push_back(fresh[i]);
    end
    for (int i = live.size() - 1; i >= 0; i--)
      if (live[i].complete()) live.delete(i);
  endtask

  task automatic test_backpressure();
    tme_message set [$];
    tme_message live [$];

    // DMA writes held, events waiting behind them
    bind_set(set, 4, 8, 2);
    outputs(0, 100);
    @(negedge clk);
    stripe(set);
    cycles(400);
    $display("backpressure: %0d of %0d fragments taken while dma_ready was low", desc_count - desc_queue.size() - desc_busy,
             desc_count);
    outputs(100, 100);
    drain();

    // Events held
    set.delete();
    bind_set(set, 4, 8, 2);
    outputs(100, 0);
    @(negedge clk);
    stripe(set);
    cycles(300);
    outputs(100, 100);
    drain();

    // Random readies and gaps over mixed traffic
    outputs(50, 50);
    gaps(3, 3);
    for (int round = 0; round < 6; round++)
      soup_round(live, 10);
    outputs(15, 30);
    for (int round = 0; round < 2; round++)
      soup_round(live, 6);
    outputs(90, 20);
    scatter(live, 1000);
    outputs(100, 100);
    gaps(0, 0);
    drain();

    // Postings answered behind events that wait for DMA writes
    set.delete();
    bind_set(set, 4, 8, 2);
    outputs(0, 100);
    @(negedge clk);
    stripe(set);
    cycles(100);
    for (int i = 0; i < 3; i++) begin
      tme_message m = new(1, 1);
      void'(give_post(m.cancel_data()));
    end
    void'(give_post({2'b00, 126'($urandom)}));
    cycles(300);
    outputs(100, 100);
    drain();
  endtask

  // ------------------------------------------------------------------
  // Error causes
  // ------------------------------------------------------------------

  task automatic test_errors();
    tme_message set [$];
    tme_message many [$];
    tme_message m;
    tme_message r;
    tme_message former;
    tme_message current;
    logic [127:0] late;
    logic [127:0] out;
    int number;
    int after;
    int dma_before;
    int cpl_before;

    // Late fragment on a rebound handle
    // Partition 9 is out of range for the new template and the rank is
    // the old message's, so the fragment fails two checks at once and
    // must report SOURCE_MISMATCH.
    former = new(12, 1);
    void'(give_post(former.post_data()));
    drain();
    void'(give_desc(former.first_data(0)));
    drain();
    take_handle(former);
    for (int p = 1; p < 12; p++) void'(give_desc(former.later_data(p)));
    drain();

    current = new(4, 2);
    current.context_id = former.context_id;
    current.rank = former.rank ^ 24'h000001;
    void'(give_post(current.post_data()));
    drain();
    void'(give_desc(current.first_data(0)));
    drain();
    take_handle(current);
    if (current.handle != former.handle)
      fail("bench: the freed handle was not bound again");

    dma_before = dma_count;
    cpl_before = cpl_count;
    late = former.later_data(9);
    void'(give_desc(late));
    drain();
    if (last_error != error_event(CAUSE_SOURCE_MISMATCH, 7'(former.handle), 8'd9, late[94:75]))
      fail($sformatf("late fragment on a rebound handle gave %s, expected SOURCE_MISMATCH (cause 5)",
                     describe_event(last_error)));
    if (dma_count != dma_before || cpl_count != cpl_before + 1)
      fail($sformatf("late fragment on a rebound handle gave %0d DMA writes and %0d events, expected 0 and 1",
                     dma_count - dma_before, cpl_count - cpl_before));

    // IDCODE of revision 1.1
    tap_instruction(IR_IDCODE);
    tap_dr(32, 128'h0, 1'b0, out);
    if (out[31:0] != IDCODE)
      fail($sformatf("IDCODE reads %h after the late fragment, expected %h", out[31:0], IDCODE));

    // The new template is untouched
    for (int p = 0; p < 4; p++)
      while (current.left[p] > 0) void'(give_desc(current.later_data(p)));
    drain();
    if (last_done != advance_event(1'b1, 7'(current.handle), 9'd3, 9'd4))
      fail($sformatf("the rebound template ended with %s, expected TEMPLATE_DONE handle %0d 3->4",
                     describe_event(last_done), current.handle));
    if (dma_count != dma_before + 7)
      fail($sformatf("the rebound template gave %0d DMA writes, expected 7", dma_count - dma_before));
    $display("errors: late fragment of handle %0d, partition 9, another rank, after a rebind: cause %0d, IDCODE %h",
             former.handle, last_error[59:56], out[31:0]);

    // BAD_OPCODE
    void'(give_post({2'b00, 126'($urandom)}));
    void'(give_post({2'b11, 126'($urandom)}));
    drain();

    // BAD_COUNT leaves the receive posted
    r = new(2, 2);
    void'(give_post(r.post_data()));
    drain();
    r.fragments = 4'd0;
    void'(give_desc(r.first_data(0)));
    r.fragments = 4'd2;
    void'(give_desc(r.first_data(0)));
    drain();
    take_handle(r);

    // BAD_HANDLE, PARTITION_RANGE, SOURCE_MISMATCH, EXTRA_FRAGMENT and their order
    m = new(2, 2);
    m.handle = (r.handle + 1) % 128;
    void'(give_desc(m.later_data(0)));
    m = new(2, 2);
    m.handle = r.handle;
    void'(give_desc(m.later_data(5)));
    void'(give_desc(r.later_data(2)));
    void'(give_desc(r.later_data(255)));
    m.same_key(r);
    m.context_id ^= 16'h0100;
    void'(give_desc(m.later_data(1)));
    m.same_key(r);
    m.rank ^= 24'h000001;
    void'(give_desc(m.later_data(1)));
    void'(give_desc(r.later_data(0)));
    void'(give_desc(r.later_data(0)));
    void'(give_desc(m.later_data(0)));
    m.same_key(r);
    void'(give_desc(m.later_data(0)));
    m.rank ^= 24'h800000;
    void'(give_desc(m.later_data(7)));
    void'(give_desc(r.later_data(1)));
    void'(give_desc(r.later_data(1)));
    drain();
    void'(give_desc(r.later_data(1)));
    drain();

    // A handle named again in the edges after its TEMPLATE_DONE
    for (int gap = 1; gap <= FREE_WINDOW + 3; gap++) begin
      set.delete();
      bind_set(set, 1, 2, 2);
      r = set[0];
      void'(give_desc(r.later_data(1)));
      void'(give_desc(r.later_data(1)));
      number = give_desc(r.later_data(0));
      give_after(number, gap, r.later_data(1), after);
      drain();
      $display("errors: handle named %0d edges after the last fragment of its template, cause %0d",
               desc_edge[after] - desc_edge[number], last_cause);
    end

    // Protocol models, section 5.3: extra fragment of a finishing template
    set.delete();
    bind_set(set, 1, 1, 2);
    r = set[0];
    number = give_desc(r.later_data(0));
    give_after(number, 2, r.later_data(0), after);
    drain();
    $display("errors: extra fragment %0d edges after the last one, cause %0d", desc_edge[after] - desc_edge[number],
             last_cause);
    void'(give_desc(r.later_data(0)));
    drain();

    // PARTITION_RANGE on a first fragment keeps the template
    m = new(2, 2);
    void'(give_post(m.post_data()));
    drain();
    void'(give_desc(m.first_data(6)));
    drain();
    take_handle(m);
    for (int p = 0; p < 2; p++)
      while (m.left[p] > 0) void'(give_desc(m.later_data(p)));
    drain();
    void'(give_desc(m.later_data(0)));
    drain();

    // NO_TEMPLATE
    number = board.lead().free_templates();
    for (int i = 0; i < number + 2; i++) begin
      m = new(2, 1);
      many.push_back(m);
      void'(give_post(m.post_data()));
    end
    drain();
    for (int i = 0; i < number + 2; i++) void'(give_desc(many[i].first_data(1)));
    drain();
    take_handle(many[0]);
    void'(give_desc(many[0].later_data(0)));
    drain();
    void'(give_desc(many[number + 1].first_data(0)));
    void'(give_desc(many[number].first_data(0)));
    finish_all();
  endtask

  // ------------------------------------------------------------------
  // Each reset alone
  // ------------------------------------------------------------------

  task automatic busy_traffic(tme_message set [$], int fragments, int posts);
    tme_message m;
    scatter(set, fragments);
    for (int i = 0; i < posts; i++) begin
      m = new(2, 2);
      void'(give_post(m.post_data()));
    end
  endtask

  task automatic after_reset_access(string what);
    int number;
    int waited = 0;
    number = desc_item.number;
    while (desc_edge[number] < 0) begin
      @(negedge clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("the descriptor held through %s was never taken", what));
        return;
      end
    end
    $display("resets: descriptor held through %s taken at edge %0d, desc_ready rose at edge %0d", what,
             desc_edge[number], desc_rise);
    if (desc_edge[number] != desc_rise)
      fail($sformatf("the descriptor held through %s was not taken when desc_ready rose", what));
  endtask

  task automatic test_resets();
    tme_message set [$];
    tme_message m;
    tme_message h;

    // Core reset in mid-traffic, with accesses held through it
    bind_set(set, 4, 16, 3);
    outputs(70, 70);
    gaps(1, 1);
    busy_traffic(set, 120, 20);
    cycles(60);
    @(negedge clk);
    rst_n = 1'b0;
    desc_queue.delete();
    post_queue.delete();
    cycles(6);
    h = new(2, 2);
    void'(give_post(h.post_data()));
    for (int i = 0; i < 6; i++) void'(give_desc(set[i % 4].later_data(1)));
    cycles(4);
    rst_n = 1'b1;
    if (!desc_busy)
      fail("bench: no descriptor was held through the core reset");
    after_reset_access("a core reset");
    outputs(100, 100);
    gaps(0, 0);
    drain();
    void'(give_desc(h.first_data(0)));
    drain();
    take_handle(h);
    if (h.handle != 0)
      fail("bench: the first handle after a reset was not predicted");

    // Core reset returns the applied configuration to its default
    control_write(16'h0000);
    enable_off = 1'b1;
    void'(give_desc(h.later_data(1)));
    cycles(100);
    core_reset(8);
    wait_ready(300);
    drain();
    ring_expect_read(REG_CONTROL, 16'h0000);
    control_write(16'h0001);

    // Core reset with a configuration write in flight
    ring_write(REG_CONTROL, 16'h1501);
    core_reset(8);
    wait_ready(300);
    board.maybe_seed(6'h15);
    seed_probe(6'h15, 6'h00);

    // Ring reset in mid-traffic and in mid-frame, then a read at once
    set.delete();
    bind_set(set, 4, 16, 3);
    outputs(70, 70);
    busy_traffic(set, 150, 20);
    ring_write(REG_SCRATCH, 16'hA5C3);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {1'b0, 3'd0, REG_SCRATCH};
    @(negedge ring_clk);
    ring_in_data  = 8'h11;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_reset();
    @(negedge ring_clk);
    ring_expect_read(REG_RING_ID, RING_ID);
    ring_expect_read(REG_SCRATCH, 16'h0000);
    ring_expect_read(REG_CONTROL, 16'h0001);
    outputs(100, 100);
    drain();

    // Ring reset keeps the core's configuration
    control_write(16'h0000);
    enable_off = 1'b1;
    m = new(2, 2);
    void'(give_post(m.post_data()));
    ring_reset();
    repeat (30) @(negedge ring_clk);
    ring_expect_read(REG_CONTROL, 16'h0001);
    enable_off = 1'b0;
    control_write(16'h0001);
    drain();

    // Ring reset with a configuration write in flight
    ring_write(REG_CONTROL, 16'h2A01);
    ring_reset();
    repeat (12) @(negedge ring_clk);
    @(negedge clk);
    board.maybe_seed(6'h2A);
    seed_probe(6'h2A, 6'h00);

    // TAP reset in mid-traffic after a finished BIST run, with the request still high
    drain();
    bist_start(BIST_LEAST);
    wait_fence_end(6000);
    bist_check("after a run", 1'b1, -1, 8'h00);
    set.delete();
    bind_set(set, 4, 16, 3);
    stall_limit = 120;
    busy_traffic(set, 150, 20);
    cycles(30);
    tap_hard_reset();
    tap_idle(1);
    idcode_check("at once after a TAP reset");
    cycles(400);
    bist_check("after a TAP reset with no run", 1'b1, -1, 8'h00);
    stall_limit = 0;
    drain();

    // TAP reset aborts a BIST run
    bist_start(300);
    cycles(500);
    tap_hard_reset();
    tap_idle(1);
    idcode_check("at once after a TAP reset that aborted BIST");
    wait_fence_end(400);
    bist_check("after an abort by TAP reset", 1'b0, -1, 8'h00);
    set.delete();
    bind_set(set, 2, 4, 2);

    // Core reset aborts a BIST run, and the request held high starts nothing
    bist_start(0);
    cycles(500);
    void'(give_desc(set[0].later_data(1)));
    core_reset(8);
    after_reset_access("a core reset that aborted BIST");
    stall_limit = 120;
    drain();
    light_traffic(60);
    drain();
    stall_limit = 0;
    bist_check("after an abort by core reset", 1'b0, -1, 8'h00);
    bist_stop();
  endtask

  // ------------------------------------------------------------------
  // Ring and TAP
  // ------------------------------------------------------------------

  task automatic test_ring_tap();
    tme_message set [$];
    tme_message m;
    logic [15:0] value;
    logic [127:0] out;
    logic [3:0] captured;

    // TAP
    tap_idle(1);
    idcode_check("after TAP reset");
    tap_ir(IR_BYPASS, captured);
    if (captured != 4'b0001)
      fail($sformatf("the instruction register captured %b, expected 0001", captured));
    bypass_check(IR_BYPASS);
    bypass_check(4'b0011);
    bypass_check(4'b1000);
    bypass_check(4'b0000);
    bypass_check(IR_SCAN);
    tap_instruction(IR_IDCODE);
    idcode_check("selected by instruction");
    tap_instruction(IR_BIST_CTRL);
    tap_dr(1, 128'h0, 1'b0, out);
    if (out[0] != 1'b0)
      fail("BIST_CTRL captured 1 before any request");
    bist_check("before any run", 1'b0, -1, 8'h00);
    tap_ir_paused(IR_BYPASS, 2, captured);
    if (captured != 4'b0001)
      fail($sformatf("the instruction register captured %b through Pause-IR, expected 0001", captured));
    tap_dr_paused(16, 5, {112'h0, 16'hC3A5}, out);
    if (out[15:0] != 16'h874A)
      fail($sformatf("BYPASS through Pause-DR shifts %h for C3A5, expected 874A", out[15:0]));
    tap_ir_paused(IR_IDCODE, 3, captured);
    tap_dr_paused(32, 13, 128'h0, out);
    if (out[31:0] != IDCODE)
      fail($sformatf("IDCODE through Pause-DR reads %h, expected %h", out[31:0], IDCODE));

    // Pause straight after capture
    tap_ir_paused(IR_BYPASS, 0, captured);
    if (captured != 4'b0001)
      fail($sformatf("the instruction register captured %b after a pause before Shift-IR, expected 0001",
                     captured));
    tap_dr_paused(16, 0, {112'h0, 16'h5A0F}, out);
    if (out[15:0] != 16'hB41E)
      fail($sformatf("BYPASS after a pause before Shift-DR shifts %h for 5A0F, expected B41E", out[15:0]));
    tap_unshifted(1'b1);
    tap_dr_paused(32, 0, 128'h0, out);
    if (out[31:0] != IDCODE)
      fail($sformatf("an Update-IR with no shift left a register that reads %h, expected IDCODE %h", out[31:0],
                     IDCODE));
    tap_unshifted(1'b0);
    tap_instruction(IR_IDCODE);
    idcode_check("after an Update-DR with no shift");
    tap_logic_reset();
    idcode_check("after five TMS ones");
    @(negedge clk);

    // Ring registers
    ring_expect_read(REG_RING_ID, RING_ID);
    ring_expect_read(REG_CONTROL, 16'h0001);
    ring_expect_read(REG_SCRATCH, 16'h0000);
    status_check("after reset");
    ring_write(REG_SCRATCH, 16'hBEEF);
    ring_expect_read(REG_SCRATCH, 16'hBEEF);
    ring_frame(1'b0, 3'd0, REG_SCRATCH, 16'h1234, 3, value);
    ring_expect_read(REG_SCRATCH, 16'h1234);
    ring_frame(1'b1, 3'd0, REG_RING_ID, 16'h0000, 2, value);
    ring_write(REG_RING_ID, 16'h0000);
    ring_write(REG_STATUS, 16'hFFFF);
    ring_expect_read(REG_RING_ID, RING_ID);
    for (int a = 4; a < 16; a++) begin
      ring_write(4'(a), 16'hFFFF);
      ring_expect_read(4'(a), 16'h0000);
    end
    ring_write(REG_CONTROL, 16'hFFFF);
    ring_expect_read(REG_CONTROL, 16'h3F01);
    ring_write(REG_CONTROL, 16'h0001);
    repeat (12) @(negedge ring_clk);

    // Frames for other nodes
    for (int hop = 1; hop < 8; hop++) begin
      ring_frame(1'b0, 3'(hop), REG_SCRATCH, 16'(hop * 16'h1111), 0, value);
      ring_frame(1'b1, 3'(hop), REG_RING_ID, 16'h4321, 0, value);
      if (value != 16'h4321)
        fail($sformatf("a read frame with hop count %0d came back with data %h", hop, value));
    end
    ring_expect_read(REG_SCRATCH, 16'h1234);
    @(negedge clk);

    // CONTROL.ENABLE stops the readies
    control_write(16'h0000);
    enable_off = 1'b1;
    m = new(2, 2);
    void'(give_post(m.post_data()));
    void'(give_desc(m.first_data(0)));
    cycles(200);
    if (!desc_busy || !post_busy)
      fail("a transfer was taken while ENABLE was 0");
    enable_off = 1'b0;
    control_write(16'h0001);
    drain();

    // CONTROL writes queued behind a handshake
    // The seed changes here while a receive is posted, as in seed_probe. The receive must still
    // match after the burst, which holds only if the last value reached the core.
    m = new(1, 1);
    void'(give_post(m.post_data()));
    drain();
    control_burst('{16'h2B01, 16'h0000, 16'h0001});
    ring_expect_read(REG_CONTROL, 16'h0001);
    @(negedge clk);
    void'(give_desc(m.first_data(0)));
    drain();
    control_burst('{16'h0001, 16'h0000});
    ring_expect_read(REG_CONTROL, 16'h0000);
    enable_off = 1'b1;
    m = new(2, 2);
    void'(give_post(m.post_data()));
    void'(give_desc(m.first_data(0)));
    cycles(200);
    if (!desc_busy || !post_busy)
      fail("a transfer was taken after a queued CONTROL write set ENABLE to 0");
    enable_off = 1'b0;
    control_write(16'h0001);
    drain();

    // HASH_SEED moves the bins
    control_write(16'h2B01);
    board.set_seed(6'h2B);
    @(negedge clk);
    bind_set(set, 3, 4, 2);
    seed_probe(6'h2B, 6'h00);
    control_write(16'h2B01);
    board.set_seed(6'h2B);
    @(negedge clk);
    seed_probe(6'h00, 6'h2B);
    seed_probe(6'h00, 6'h00);

    // STATUS with receives posted and templates bound
    for (int i = 0; i < 3; i++) begin
      m = new(2, 2);
      m.any_rank = 1'b1;
      void'(give_post(m.post_data()));
    end
    drain();
    status_check("with three wildcards and three templates");
    stripe(set);
    drain();
    status_check("after the templates finished");
  endtask

  // ------------------------------------------------------------------
  // BIST with traffic around it
  // ------------------------------------------------------------------

  task automatic test_bist();
    tme_message set [$];
    logic [15:0] value;
    logic [127:0] out;

    // Traffic before and during the start
    bind_set(set, 4, 16, 2);
    outputs(80, 80);
    gaps(1, 1);
    busy_traffic(set, 60, 10);
    cycles(30);
    bist_start(BIST_LEAST);
    repeat (25) @(negedge ring_clk);
    ring_read(REG_STATUS, value);
    if (!value[13])
      fail($sformatf("STATUS reads %h during BIST, bit 13 expected set", value));
    bist_check("during the run", 1'b0, -1, 8'h00);
    @(negedge clk);
    desc_queue.delete();
    post_queue.delete();
    wait_fence_end(6000);
    bist_check("after the run", 1'b1, fault_macro, 8'(fault_address));
    outputs(100, 100);
    gaps(0, 0);
    drain();

    // Traffic after, and a request held high that starts nothing
    void'(give_desc(set[0].later_data(0)));
    set.delete();
    stall_limit = 120;
    bind_set(set, 3, 8, 2);
    stripe(set);
    drain();
    tap_instruction(IR_BIST_CTRL);
    tap_dr(1, 128'h1, 1'b0, out);
    if (out[0] != 1'b1)
      fail("BIST_CTRL did not capture the request level 1");
    @(negedge clk);
    light_traffic(60);
    drain();
    stall_limit = 0;
    bist_stop();

    // Start while a fragment waits for dma_ready
    set.delete();
    bind_set(set, 2, 4, 2);
    outputs(0, 100);
    @(negedge clk);
    void'(give_desc(set[0].later_data(0)));
    void'(give_desc(set[1].later_data(1)));
    void'(give_desc(set[1].later_data(1)));
    cycles(40);
    if (!dma_valid)
      fail("bench: no DMA write was waiting");
    bist_start(BIST_LEAST);
    cycles(60);
    outputs(100, 100);
    bist_check("during a second run", 1'b0, -1, 8'h00);
    wait_fence_end(6000);
    bist_check("after a run that discarded a waiting DMA write", 1'b1, fault_macro, 8'(fault_address));
    void'(give_desc(set[0].later_data(1)));
    set.delete();
    bind_set(set, 2, 4, 2);
    stripe(set);
    drain();

    // Abort by a falling request
    bist_stop();
    bist_start(600);
    cycles(800);
    bist_stop();
    wait_fence_end(400);
    bist_check("after an abort", 1'b0, -1, 8'h00);
    set.delete();
    bind_set(set, 2, 4, 2);
    stripe(set);
    drain();
  endtask

  // ------------------------------------------------------------------
  // BIST with a planted stuck bit (+stuck=u_counter2:165:77:1)
  // ------------------------------------------------------------------

  task automatic test_bist_fault();
    tme_message set [$];

    if (fault_macro < 0)
      fail("bench: the fault run needs +stuck=NAME:ADDR:BIT:VALUE");

    bind_set(set, 3, 8, 2);
    scatter(set, 20);
    drain();
    bist_start(BIST_LEAST);
    wait_fence_end(6000);
    bist_check("with a planted fault", 1'b1, fault_macro, 8'(fault_address));
    set.delete();
    bind_set(set, 3, 8, 2);
    stripe(set);
    drain();

    // A second run finds the fault again
    bist_stop();
    bist_start(BIST_LEAST);
    cycles(200);
    bist_check("during a second run", 1'b0, -1, 8'h00);
    wait_fence_end(6000);
    bist_check("after a second run", 1'b1, fault_macro, 8'(fault_address));
    set.delete();
    bind_set(set, 2, 4, 2);
    stripe(set);
    drain();
  endtask

  // ==================================================================
  // Run
  // ==================================================================

  task automatic start_up();
    #60;
    @(negedge tck);
    trst_n = 1'b1;
    tap_idle(1);
    tap_judged = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready(400);
    find_planted_fault();
    find_list_depth();
  endtask

  // Macro and word of a fault planted in the SRAM models, if any
  task automatic find_planted_fault();
    string planted;
    string names [12] = '{"u_bucket0", "u_bucket1", "u_template0", "u_template1", "u_arrival0", "u_arrival1",
                          "u_arrival2", "u_arrival3", "u_counter0", "u_counter1", "u_counter2", "u_counter3"};
    if (!$value$plusargs("stuck=%s", planted))
      return;
    foreach (names[i]) begin
      string prefix = {names[i], ":"};
      if (planted.len() > prefix.len() && planted.substr(0, prefix.len() - 1) == prefix) begin
        string rest = planted.substr(prefix.len(), planted.len() - 1);
        fault_macro = i;
        fault_address = rest.atoi();
      end
    end
    if (fault_macro < 0)
      fail($sformatf("bench: no macro named in +stuck=%s", planted));
  endtask

  // Wildcard postings past the deepest list, whose REJECTED events leave one ordering
  task automatic find_list_depth();
    tme_message set [$];
    logic [15:0] context_id = 16'($urandom);
    for (int i = 0; i <= MOST_DEPTH; i++) begin
      tme_message m = new(1, 1);
      m.context_id = context_id;
      m.any_tag = 1'b1;
      set.push_back(m);
      void'(give_post(m.post_data()));
    end
    drain();
    if (board.candidate.size() != 1)
      fail("bench: the wildcard list depth was not found");
    $display("wildcard list depth %0d", board.lead().list_depth);
    foreach (set[i]) void'(give_post(set[i].cancel_data()));
    drain();
  endtask

  initial begin : watchdog
    #200_000;
    fail("watchdog: the run did not end within 200 us");
  end

  initial begin : main
    string name;
    board = new(LEAST_DEPTH, MOST_DEPTH);
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    start_up();
    case (name)
      "workload":     test_workload();
      "one_bank":     test_one_bank();
      "binds":        test_binds();
      "latency":      test_latency();
      "matching":     test_matching();
      "templates":    test_templates();
      "backpressure": test_backpressure();
      "errors":       test_errors();
      "resets":       test_resets();
      "ring_tap":     test_ring_tap();
      "bist":         test_bist();
      "bist_fault":   test_bist_fault();
      default:        fail($sformatf("bench: unknown test %s", name));
    endcase
    drain();
    if (!failed) begin
      $display("%s: %0d descriptors, %0d postings, %0d DMA writes, %0d events, %0d clk edges", name, desc_count,
               post_count, dma_count, cpl_count, cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
