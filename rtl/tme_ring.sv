// ======================================================================
// tme_ring.sv    Configuration ring node and core crossings
// ======================================================================

module tme_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        clk,
  input  logic        rst,
  output logic        enable,
  output logic [5:0]  hash_seed,
  input  logic [13:0] status
);

  localparam logic [3:0]  ADDR_RING_ID = 4'h0;
  localparam logic [3:0]  ADDR_CONTROL = 4'h1;
  localparam logic [3:0]  ADDR_STATUS  = 4'h2;
  localparam logic [3:0]  ADDR_SCRATCH = 4'h3;
  localparam logic [15:0] RING_ID      = 16'h7E01;

  // Ring side
  logic [1:0]  byte_index_q;
  logic        frame_here_q;
  logic        frame_read_q;
  logic [3:0]  frame_addr_q;
  logic [15:0] read_word_q;
  logic [7:0]  low_byte_q;
  logic        out_valid_q;
  logic [7:0]  out_data_q;
  logic [15:0] register_word;
  logic [7:0]  forward_byte;
  logic        write_done;
  logic        control_enable_q;
  logic [5:0]  control_seed_q;
  logic [15:0] scratch_q;
  logic [13:0] status_q;
  logic        config_write;
  logic        config_pending_q;
  logic        config_req_q;
  logic        config_start;
  logic [6:0]  config_hold_q;
  logic        config_ack_sync;
  logic        status_req_sync;
  logic        status_req_prev_q;
  logic        status_ack_q;
  logic        status_rise;

  // Core side
  logic        config_req_sync;
  logic        config_req_prev_q;
  logic        config_rise;
  logic        config_ack_q;
  logic        enable_q;
  logic [5:0]  seed_q;
  logic        status_req_q;
  logic        status_start;
  logic [13:0] status_hold_q;
  logic        status_ack_sync;

  // ====================================================================
  // Ring side (ring_clk)
  // ====================================================================

  // Register read mux
  always_comb begin
    case (ring_in_data[3:0])
      ADDR_RING_ID: register_word = RING_ID;
      ADDR_CONTROL: register_word = {2'b00, control_seed_q, 7'b0000000, control_enable_q};
      ADDR_STATUS:  register_word = {2'b00, status_q};
      ADDR_SCRATCH: register_word = scratch_q;
      default:      register_word = 16'h0000;
    endcase
  end

  // Byte forwarding
  always_comb begin
    case (byte_index_q)
      2'd0:    forward_byte = {ring_in_data[7], ring_in_data[6:4] - 3'd1, ring_in_data[3:0]};
      2'd1:    forward_byte = (frame_here_q & frame_read_q) ? read_word_q[7:0] : ring_in_data;
      default: forward_byte = (frame_here_q & frame_read_q) ? read_word_q[15:8] : ring_in_data;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      byte_index_q <= 2'd0;
      frame_here_q <= 1'b0;
      out_valid_q  <= 1'b0;
      out_data_q   <= 8'h00;
    end else begin
      out_valid_q <= ring_in_valid;
      if (ring_in_valid) begin
        out_data_q   <= forward_byte;
        byte_index_q <= (byte_index_q == 2'd2) ? 2'd0 : byte_index_q + 2'd1;
      end
      if (ring_in_valid && byte_index_q == 2'd0) begin
        frame_here_q <= ring_in_data[6:4] == 3'd0;
      end
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data  = out_data_q;

  // Frame fields
  // A read returns the word as it stood at the header, so both data
  // bytes come from one snapshot.
  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && byte_index_q == 2'd0) begin
      frame_read_q <= ring_in_data[7];
      frame_addr_q <= ring_in_data[3:0];
      read_word_q  <= register_word;
    end
    if (ring_in_valid && byte_index_q == 2'd1) begin
      low_byte_q <= ring_in_data;
    end
  end

  assign write_done = ring_in_valid & (byte_index_q == 2'd2) & frame_here_q & ~frame_read_q;

  // Registers
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      control_enable_q <= 1'b1;
      control_seed_q   <= 6'd0;
      scratch_q        <= 16'h0000;
    end else begin
      if (config_write) begin
        control_enable_q <= low_byte_q[0];
        control_seed_q   <= ring_in_data[5:0];
      end
      if (write_done && frame_addr_q == ADDR_SCRATCH) begin
        scratch_q <= {ring_in_data, low_byte_q};
      end
    end
  end

  // Configuration request
  // A new handshake starts only when the previous one has fully
  // returned to idle. A write made meanwhile stays pending and its
  // latest value is sent.
  assign config_write = write_done & (frame_addr_q == ADDR_CONTROL);
  assign config_start = (config_write | config_pending_q) & ~config_req_q & ~config_ack_sync & ~ring_rst;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      config_pending_q <= 1'b0;
      config_req_q     <= 1'b0;
    end else begin
      if (config_start) begin
        config_pending_q <= 1'b0;
      end else if (config_write) begin
        config_pending_q <= 1'b1;
      end
      if (config_start) begin
        config_req_q <= 1'b1;
      end else if (config_ack_sync) begin
        config_req_q <= 1'b0;
      end
    end
  end

  // Held data stays out of the ring reset, so a request cut short by
  // that reset still carries a whole word.
  always_ff @(posedge ring_clk) begin
    if (config_start && config_write) begin
      config_hold_q <= {ring_in_data[5:0], low_byte_q[0]};
    end else if (config_start) begin
      config_hold_q <= {control_seed_q, control_enable_q};
    end
  end

  tme_sync u_config_ack_sync (
    .clk (ring_clk),
    .d   (config_ack_q),
    .q   (config_ack_sync)
  );

  // Status receive
  tme_sync u_status_req_sync (
    .clk (ring_clk),
    .d   (status_req_q),
    .q   (status_req_sync)
  );

  assign status_rise = status_req_sync & ~status_req_prev_q;

  // The previous value also loads during reset, so leaving reset with
  // the request high makes no edge.
  always_ff @(posedge ring_clk) begin
    status_req_prev_q <= status_req_sync;
  end

  // The acknowledge is held high through the ring reset, so the core
  // ends its request and starts no exchange until the ring runs again.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_ack_q <= 1'b1;
      status_q     <= 14'd0;
    end else begin
      status_ack_q <= status_req_sync;
      if (status_rise) begin
        status_q <= status_hold_q;
      end
    end
  end

  // ====================================================================
  // Core side (clk)
  // ====================================================================

  // Configuration receive
  tme_sync u_config_req_sync (
    .clk (clk),
    .d   (config_req_q),
    .q   (config_req_sync)
  );

  assign config_rise = config_req_sync & ~config_req_prev_q;

  always_ff @(posedge clk) begin
    config_req_prev_q <= config_req_sync;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_ack_q <= 1'b0;
      enable_q     <= 1'b1;
      seed_q       <= 6'd0;
    end else begin
      config_ack_q <= config_req_sync;
      if (config_rise) begin
        enable_q <= config_hold_q[0];
        seed_q   <= config_hold_q[6:1];
      end
    end
  end

  assign enable    = enable_q;
  assign hash_seed = seed_q;

  // Status request
  tme_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack_q),
    .q   (status_ack_sync)
  );

  // The core reset neither ends a request nor starts one. A request
  // that the ring may be sampling stays high, with its held word, until
  // the ring acknowledges it. The ring reset clears it at power-up.
  assign status_start = ~status_req_q & ~status_ack_sync & ~rst;

  always_ff @(posedge clk) begin
    if (status_start) begin
      status_req_q <= 1'b1;
    end else if (status_ack_sync) begin
      status_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_start) begin
      status_hold_q <= status;
    end
  end

endmodule
