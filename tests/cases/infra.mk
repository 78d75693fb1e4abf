# ======================================================================
# infra.mk    Unit test of the test, ring and memory wrappers
# ======================================================================

INFRA_BUILD  := build/rtl_infra
INFRA_RTL    := $(addprefix rtl/,tme_sync.sv tme_reset_sync.sv tme_clock_gate.sv \
                  tme_sram_64x256.sv tme_sram_128x64.sv tme_sram_256x128.sv \
                  tme_ring.sv tme_tap.sv tme_mbist.sv)
INFRA_MODELS := $(addprefix tb/models/,fakeram7_64x256.sv fakeram7_128x64.sv fakeram_256x128.sv)
INFRA_BENCH  := tests/cases/infra_tb.sv
INFRA_ICG    := $(INFRA_BUILD)/ICGx1_ASAP7_75t_R.sv
INFRA_SOURCES = $(INFRA_BENCH) $(INFRA_RTL) $(INFRA_MODELS) $(INFRA_ICG)
RING_STATUS_SOURCES := tests/cases/ring_status_reset_tb.sv $(addprefix rtl/,tme_sync.sv tme_reset_sync.sv tme_ring.sv)

# Planted faults, one for each macro depth: +stuck and the expected result
INFRA_FAULTS := u_bucket1:40:200:0,1,40 \
                u_arrival2:127:63:1,6,127 \
                u_counter2:17:5:1,10,17

.PHONY: infra-test infra-lint ring-status-test

infra-test: infra-lint ring-status-test $(INFRA_BUILD)/obj/Vinfra_tb $(INFRA_BUILD)/infra_tb.vvp
	$(INFRA_BUILD)/obj/Vinfra_tb
	@set -e; for fault in $(INFRA_FAULTS); do \
	  set -- $$(echo $$fault | tr ',' ' '); \
	  echo "fault $$1"; \
	  $(INFRA_BUILD)/obj/Vinfra_tb +stuck=$$1 +fail_macro=$$2 +fail_address=$$3; \
	done
	vvp -n $(INFRA_BUILD)/infra_tb.vvp
	vvp -n $(INFRA_BUILD)/infra_tb.vvp +stuck=u_counter2:17:5:1 +fail_macro=10 +fail_address=17

infra-lint: $(INFRA_RTL) $(INFRA_MODELS) $(INFRA_ICG)
	verilator --lint-only -Wall --top-module tme_sram_64x256 rtl/tme_sram_64x256.sv tb/models/fakeram7_64x256.sv
	verilator --lint-only -Wall --top-module tme_sram_128x64 rtl/tme_sram_128x64.sv tb/models/fakeram7_128x64.sv
	verilator --lint-only -Wall --top-module tme_sram_256x128 rtl/tme_sram_256x128.sv tb/models/fakeram_256x128.sv
	verilator --lint-only -Wall --top-module tme_clock_gate rtl/tme_clock_gate.sv $(INFRA_ICG)
	verilator --lint-only -Wall --top-module tme_reset_sync rtl/tme_reset_sync.sv
	verilator --lint-only -Wall --top-module tme_ring rtl/tme_ring.sv rtl/tme_sync.sv
	verilator --lint-only -Wall --top-module tme_tap rtl/tme_tap.sv rtl/tme_sync.sv
	verilator --lint-only -Wall --top-module tme_mbist rtl/tme_mbist.sv rtl/tme_sync.sv

# STATUS crossing under short core resets
ring-status-test: $(INFRA_BUILD)/ring_status_reset_tb.vvp
	vvp -n $<

$(INFRA_BUILD)/ring_status_reset_tb.vvp: $(RING_STATUS_SOURCES)
	@mkdir -p $(@D)
	iverilog -g2012 -s ring_status_reset_tb -o $@ $(RING_STATUS_SOURCES) 2> $(INFRA_BUILD)/ring_status_iverilog.log

# Local stand-in for the kit clock gate, kept in the build tree only
$(INFRA_ICG):
	@mkdir -p $(@D)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

$(INFRA_BUILD)/obj/Vinfra_tb: $(INFRA_SOURCES)
	verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module infra_tb -Mdir $(INFRA_BUILD)/obj -o Vinfra_tb $(INFRA_SOURCES) > $(INFRA_BUILD)/verilator.log

$(INFRA_BUILD)/infra_tb.vvp: $(INFRA_SOURCES)
	iverilog -g2012 -s infra_tb -o $@ $(INFRA_SOURCES) 2> $(INFRA_BUILD)/iverilog.log
