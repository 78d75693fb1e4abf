// ======================================================================
// fakeram7_64x256.sv    Behavioural model of the 64 by 256 kit SRAM
// ======================================================================

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam int BITS  = 256;
  localparam int DEPTH = 64;

  logic [BITS-1:0] mem [DEPTH];

  // Planted fault
  bit    stuck_on;
  int    stuck_addr;
  int    stuck_bit;
  bit    stuck_value;
  string stuck_arg;
  string stuck_path;
  string stuck_suffix;
  string stuck_field;
  int    colon [3];
  int    colons;

  // +stuck=NAME:ADDR:BIT:VALUE, decimal fields, NAME is the wrapper instance
  initial begin
    stuck_on = 1'b0;
    if ($value$plusargs("stuck=%s", stuck_arg)) begin
      colons = 0;
      for (int i = 0; i < stuck_arg.len(); i++) begin
        if (stuck_arg[i] == ":" && colons < 3) begin
          colon[colons] = i;
          colons++;
        end
      end
      if (colons == 3) begin
        // A flattened netlist names the macro u_arrival2.u_macro as one
        // escaped identifier, which the gate-level bench may prefix with
        // u_, so the name may follow a dot or an underscore.
        stuck_path   = $sformatf("%m");
        stuck_suffix = {stuck_arg.substr(0, colon[0] - 1), ".u_macro"};
        if (stuck_path.len() > stuck_suffix.len()) begin
          if (stuck_path.substr(stuck_path.len() - stuck_suffix.len(), stuck_path.len() - 1) == stuck_suffix
              && (stuck_path[stuck_path.len() - stuck_suffix.len() - 1] == "."
                  || stuck_path[stuck_path.len() - stuck_suffix.len() - 1] == "_")) begin
            stuck_field = stuck_arg.substr(colon[0] + 1, colon[1] - 1);
            stuck_addr  = stuck_field.atoi();
            stuck_field = stuck_arg.substr(colon[1] + 1, colon[2] - 1);
            stuck_bit   = stuck_field.atoi();
            stuck_field = stuck_arg.substr(colon[2] + 1, stuck_arg.len() - 1);
            stuck_value = stuck_field.atoi() != 0;
            stuck_on    = 1'b1;
            $display("%m: bit %0d of word %0d stuck at %0d", stuck_bit, stuck_addr, stuck_value);
          end
        end
      end
    end
  end

  function automatic logic [BITS-1:0] apply_stuck(input logic [BITS-1:0] word, input int word_addr);
    logic [BITS-1:0] result;
    result = word;
    if (stuck_on && word_addr == stuck_addr) begin
      result[stuck_bit] = stuck_value;
    end
    return result;
  endfunction

  // Access
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && ^{ce_in, we_in, addr_in} === 1'bx) begin
      if (we_in !== 1'b0) begin
        for (int i = 0; i < DEPTH; i++) begin
          mem[i] <= 'x;
        end
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= apply_stuck(wd_in, int'(addr_in));
        rd_out       <= apply_stuck(wd_in, int'(addr_in));
      end else begin
        rd_out <= apply_stuck(mem[addr_in], int'(addr_in));
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
