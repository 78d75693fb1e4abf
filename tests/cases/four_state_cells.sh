#!/bin/sh
# ======================================================================
# four_state_cells.sh    ASAP7 cell models from the typical Liberty
# ======================================================================

set -eu

output=$1
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM

# Typical Liberty of the three threshold voltages
files=
for vt in LVT RVT SLVT; do
    files="$files
        $liberty/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
        $liberty/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
        $liberty/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
        $liberty/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
        $liberty/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib"
done

script=
for file in $files; do
    if [ ! -r "$file" ]; then
        echo "four_state_cells: cannot read $file" >&2
        exit 1
    fi
    script="$script read_liberty -ignore_miss_func $file;"
done

# Cells with a Liberty function
yosys -q -l "$output.log" -p "$script write_verilog -noattr $output.part"

# Clock gates
# Yosys leaves out the ICG cells because their function is a state
# table, so the latch and the AND gate of that table are written here.
gates=$(zcat -f $files | sed -n 's/^ *cell *(\(ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\)).*/\1/p' | sort -u)
if [ -z "$gates" ]; then
    echo "four_state_cells: no ICG cell in the Liberty" >&2
    exit 1
fi
for cell in $gates; do
    cat >> "$output.part" <<EOF

module $cell(GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;
  always @*
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
done

mv "$output.part" "$output"
echo "four_state_cells: $(grep -c '^module' "$output") cell models in $output"
