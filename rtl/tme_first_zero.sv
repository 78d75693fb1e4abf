// ======================================================================
// tme_first_zero.sv    Index of the lowest zero bit
// ======================================================================

// Two-level search in groups of 16, so the depth stays near log2(WIDTH).
// index is WIDTH when every bit is set.
module tme_first_zero #(
  parameter int WIDTH = 256
) (
  input  logic [WIDTH-1:0]       bits,
  output logic [$clog2(WIDTH):0] index
);

  localparam int GROUPS = WIDTH / 16;
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic [GROUPS-1:0] group_full;
  logic [3:0]        group_index [GROUPS];
  logic [GROUP_BITS-1:0] chosen;
  logic              all_full;

  // Within each group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_full[g]  = &bits[16*g +: 16];
      group_index[g] = 4'd0;
      for (int b = 15; b >= 0; b--) begin
        if (!bits[16*g + b]) begin
          group_index[g] = 4'(b);
        end
      end
    end
  end

  // First group with a zero
  always_comb begin
    chosen   = '0;
    all_full = &group_full;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (!group_full[g]) begin
        chosen = GROUP_BITS'(g);
      end
    end
  end

  assign index = all_full ? ($clog2(WIDTH)+1)'(WIDTH) : {1'b0, chosen, group_index[chosen]};

endmodule
