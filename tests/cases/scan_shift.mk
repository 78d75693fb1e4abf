# ======================================================================
# scan_shift.mk    Scan shift simulation of the final netlist
# ======================================================================

SCAN_BUILD    := build/scan
SCAN_DATABASE ?= $(RELEASE_RESULTS)/6_final.odb
SCAN_NETLIST  ?= $(RELEASE_RESULTS)/6_final.v
SCAN_CHAINS   ?= $(RELEASE_RESULTS)/scan_chains.txt
SCAN_BENCH    := tests/cases/scan_shift_tb.sv
SCAN_MODELS   := $(addprefix tb/models/,fakeram7_64x256.sv fakeram7_128x64.sv fakeram_256x128.sv)
SCAN_CELLS    := $(SCAN_BUILD)/cells.v
SCAN_TIMEOUT  := 1800

# The broken copy: chain and flop position, counted from scan_in
SCAN_FAULT_CHAIN    ?= 7
SCAN_FAULT_POSITION ?= 240

.PHONY: scan-shift scan-shift-fault

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------
# Functions come from the typical Liberty of the three Vt flavours. Yosys
# leaves out the clock gate, whose function is a state table, so its
# model is written here.

SCAN_LIBERTY_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY      = $(foreach vt,LVT RVT SLVT, \
                      $(SCAN_LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                      $(SCAN_LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                      $(SCAN_LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                      $(SCAN_LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                      $(SCAN_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
SCAN_CLOCK_GATES  = ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL

$(SCAN_CELLS): $(SCAN_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -l $(SCAN_BUILD)/cells.log \
	  -p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp'
	for cell in $(SCAN_CLOCK_GATES); do \
	  printf '%s\n' \
	    "module $$cell (output logic GCLK, input logic ENA, input logic SE, input logic CLK);" \
	    '  logic enable_latch;' \
	    '  always_latch if (!CLK) enable_latch = ENA | SE;' \
	    '  assign GCLK = CLK & enable_latch;' \
	    'endmodule' >> $@.tmp; \
	done
	mv $@.tmp $@

# ----------------------------------------------------------------------
# Shift through the final netlist
# ----------------------------------------------------------------------
# Icarus runs it, four-state, so a flop that is never reached shows X at
# scan_out and fails.

$(SCAN_BUILD)/scan_shift.vvp: $(SCAN_DATABASE) $(SCAN_NETLIST) $(SCAN_BENCH) $(SCAN_MODELS) $(SCAN_CELLS)
	iverilog -g2012 -s scan_shift_tb -o $@ $(SCAN_BENCH) $(SCAN_NETLIST) $(SCAN_CELLS) $(SCAN_MODELS) \
	  > $(SCAN_BUILD)/iverilog.log 2>&1 || { cat $(SCAN_BUILD)/iverilog.log; exit 1; }

scan-shift: $(SCAN_BUILD)/scan_shift.vvp $(SCAN_CHAINS)
	set -o pipefail; \
	timeout $(SCAN_TIMEOUT) vvp -n $< +chains=$(SCAN_CHAINS) 2>&1 | tee $(SCAN_BUILD)/scan_shift.log
	grep -qx 'SCAN SHIFT PASS' $(SCAN_BUILD)/scan_shift.log

# ----------------------------------------------------------------------
# Same shift through a broken chain, which must fail
# ----------------------------------------------------------------------
# Passes only when the simulation ran to its verdict and failed the
# broken chain alone.

$(SCAN_BUILD)/fault/netlist.v: $(SCAN_DATABASE) $(SCAN_NETLIST) $(SCAN_CHAINS) tests/cases/scan_break.tcl
	@mkdir -p $(@D)
	tclsh tests/cases/scan_break.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) \
	  $(SCAN_FAULT_CHAIN) $(SCAN_FAULT_POSITION) $@.tmp
	mv $@.tmp $@

$(SCAN_BUILD)/fault/scan_shift.vvp: $(SCAN_BUILD)/fault/netlist.v $(SCAN_BENCH) $(SCAN_MODELS) $(SCAN_CELLS)
	iverilog -g2012 -s scan_shift_tb -o $@ $(SCAN_BENCH) $< $(SCAN_CELLS) $(SCAN_MODELS) \
	  > $(SCAN_BUILD)/fault/iverilog.log 2>&1 || { cat $(SCAN_BUILD)/fault/iverilog.log; exit 1; }

scan-shift-fault: $(SCAN_BUILD)/fault/scan_shift.vvp $(SCAN_CHAINS)
	set -o pipefail; \
	! timeout $(SCAN_TIMEOUT) vvp -n $< +chains=$(SCAN_CHAINS) 2>&1 | tee $(SCAN_BUILD)/fault/scan_shift.log
	grep -q '^SCAN SHIFT FAIL' $(SCAN_BUILD)/fault/scan_shift.log
	test "$$(grep -E '^chain .* FAIL$$' $(SCAN_BUILD)/fault/scan_shift.log | awk '{print $$2}')" = "$(SCAN_FAULT_CHAIN)"
