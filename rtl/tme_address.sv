// ======================================================================
// tme_address.sv    DMA address and write word
// ======================================================================

module tme_address
  import tme_pkg::*;
(
  input  logic         clk,
  input  logic         core_clear,

  // Stage 2
  input  logic         s2_valid,
  input  logic         s2_first,
  input  logic [127:0] s2_desc,
  input  logic         later_go,
  input  logic [39:0]  later_base,
  input  logic [10:0]  later_size,
  input  logic         bind_go,
  input  logic [39:0]  bind_base,
  input  logic [10:0]  bind_size,
  input  logic [6:0]   bind_handle,

  // To the DMA queue
  output logic         dma_skip,
  output logic         dma_enqueue,
  output logic [127:0] dma_word
);

  first_fragment_t s2_bind;
  later_fragment_t s2_later;

  assign s2_bind  = first_fragment_t'(s2_desc);
  assign s2_later = later_fragment_t'(s2_desc);

  // ====================================================================
  // Cycle 3: partition offset
  // ====================================================================

  logic        go;
  logic [10:0] size;
  logic [7:0]  partition;

  logic        s3_valid;
  logic [39:0] s3_base;
  logic [18:0] s3_product;
  logic [16:0] s3_offset;
  logic [19:0] s3_payload;
  logic [12:0] s3_length;
  logic [6:0]  s3_handle;
  logic [7:0]  s3_partition;
  logic        s3_first;

  assign go        = s2_valid && (s2_first ? bind_go : later_go);
  assign size      = s2_first ? bind_size : later_size;
  assign partition = s2_first ? s2_bind.partition : s2_later.partition;
  assign dma_skip  = s2_valid && !go;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      s3_base      <= s2_first ? bind_base : later_base;
      s3_product   <= partition * size;
      s3_offset    <= s2_first ? s2_bind.offset : s2_later.offset;
      s3_payload   <= s2_first ? s2_bind.payload : s2_later.payload;
      s3_length    <= s2_first ? s2_bind.length : s2_later.length;
      s3_handle    <= s2_first ? bind_handle : s2_later.handle;
      s3_partition <= partition;
      s3_first     <= s2_first;
    end
  end

  // ====================================================================
  // Cycle 4: address
  // ====================================================================

  logic [41:0] line;

  // Whole lines of the offset join the line sum, its low six bits pass
  assign line = 42'(s3_base) + 42'(s3_product) + 42'(s3_offset[16:6]);

  assign dma_enqueue = s3_valid;
  assign dma_word    = {line, s3_offset[5:0], s3_payload, s3_length, s3_handle, s3_partition, s3_first, 31'd0};

endmodule
