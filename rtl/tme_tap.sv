// ======================================================================
// tme_tap.sv    IEEE 1149.1 test access port
// ======================================================================

module tme_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         test_mode,
  output logic         bist_request,
  input  logic         bist_done,
  input  logic [119:0] bist_status
);

  // Controller states, standard encoding
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  // Instructions
  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_SCAN        = 4'b0010;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;

  localparam logic [31:0] IDCODE = 32'h2A7E0001;

  logic [3:0]   state_q;
  logic [3:0]   state_next;
  logic [3:0]   ir_shift_q;
  logic [3:0]   ir_q;
  logic         select_idcode;
  logic         select_control;
  logic         select_status;
  logic         select_bypass;
  logic [31:0]  idcode_shift_q;
  logic         bypass_q;
  logic         control_shift_q;
  logic [119:0] status_shift_q;
  logic         request_q;
  logic         test_mode_q;
  logic         done_sync;
  logic         dr_out;
  logic         tdo_q;

  // ====================================================================
  // Controller
  // ====================================================================

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // ====================================================================
  // Instruction register
  // ====================================================================

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_IDCODE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // Update takes effect on the rising edge that leaves Update-IR, half
  // a cycle after the standard's falling edge, to keep tck single edged.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  assign select_idcode  = ir_q == IR_IDCODE;
  assign select_control = ir_q == IR_BIST_CTRL;
  assign select_status  = ir_q == IR_BIST_STATUS;
  assign select_bypass  = ~select_idcode & ~select_control & ~select_status;

  // ====================================================================
  // Data registers
  // ====================================================================

  // Identification
  always_ff @(posedge tck) begin
    if (select_idcode && state_q == CAPTURE_DR) begin
      idcode_shift_q <= IDCODE;
    end else if (select_idcode && state_q == SHIFT_DR) begin
      idcode_shift_q <= {tdi, idcode_shift_q[31:1]};
    end
  end

  // Bypass, also used by SCAN
  always_ff @(posedge tck) begin
    if (select_bypass && state_q == CAPTURE_DR) begin
      bypass_q <= 1'b0;
    end else if (select_bypass && state_q == SHIFT_DR) begin
      bypass_q <= tdi;
    end
  end

  // BIST request
  always_ff @(posedge tck) begin
    if (select_control && state_q == CAPTURE_DR) begin
      control_shift_q <= request_q;
    end else if (select_control && state_q == SHIFT_DR) begin
      control_shift_q <= tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      request_q <= 1'b0;
    end else if (select_control && state_q == UPDATE_DR) begin
      request_q <= control_shift_q;
    end
  end

  // BIST status
  // The status is held steady by the BIST while done is high, so it is
  // sampled only once done has passed the synchronizer.
  tme_sync u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  always_ff @(posedge tck) begin
    if (select_status && state_q == CAPTURE_DR) begin
      status_shift_q <= done_sync ? bist_status : 120'd0;
    end else if (select_status && state_q == SHIFT_DR) begin
      status_shift_q <= {tdi, status_shift_q[119:1]};
    end
  end

  // Test mode
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      test_mode_q <= 1'b0;
    end else begin
      test_mode_q <= ir_q == IR_SCAN;
    end
  end

  assign test_mode    = test_mode_q;
  assign bist_request = request_q;

  // ====================================================================
  // Test data out
  // ====================================================================

  always_comb begin
    if (select_idcode) begin
      dr_out = idcode_shift_q[0];
    end else if (select_control) begin
      dr_out = control_shift_q;
    end else if (select_status) begin
      dr_out = status_shift_q[0];
    end else begin
      dr_out = bypass_q;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_out;
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
