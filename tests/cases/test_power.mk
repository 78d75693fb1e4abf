# ======================================================================
# test_power.mk    Power and static drop of the test loads
# ======================================================================

TEST_POWER_RESULTS  ?= $(RELEASE_RESULTS)
TEST_POWER_DATABASE ?= $(TEST_POWER_RESULTS)/6_final.odb
TEST_POWER_NETLIST  ?= $(TEST_POWER_RESULTS)/6_final.v
TEST_POWER_CHAINS   ?= $(TEST_POWER_RESULTS)/scan_chains.txt

# Power runs of the sign-off command: the configured workload of make
# signoff, and the BIST run of make power-pair. The parasitics are the
# workload run's own extraction at the power corner.
TEST_POWER_WORKLOAD ?= build/signoff/tme
TEST_POWER_BIST     ?= build/checks/power_pair/other
TEST_POWER_SPEF     ?= $(TEST_POWER_WORKLOAD)/parasitics/SS.spef

TEST_POWER_BUILD    ?= build/test_power
TEST_POWER_BENCH    := tests/cases/test_power_tb.sv tests/cases/test_power_sram.sv
TEST_POWER_TIMEOUT  := 900

# Random-fill patterns of each scan window, and the jobs that run at once
TEST_POWER_CAPTURES ?= 16
TEST_POWER_SHIFTS   ?= 4
TEST_POWER_JOBS     ?= 8

TEST_POWER_CAPTURE_LOADS = $(addprefix capture_,$(shell seq $(TEST_POWER_CAPTURES)))
TEST_POWER_SHIFT_LOADS   = $(addprefix shift_,$(shell seq $(TEST_POWER_SHIFTS)))
TEST_POWER_WINDOWS       = $(TEST_POWER_SHIFT_LOADS) bist $(TEST_POWER_CAPTURE_LOADS)

TEST_POWER_ENV    = FLOW_HOME=$(FLOW_HOME) \
                    TEST_POWER_BUILD=$(TEST_POWER_BUILD) \
                    TEST_POWER_CHAINS=$(TEST_POWER_CHAINS) \
                    TEST_POWER_DB=$(TEST_POWER_DATABASE) \
                    TEST_POWER_LIMITS=signoff/tme.limits.toml \
                    TEST_POWER_SETTINGS=signoff/implementation.toml \
                    TEST_POWER_SPEF=$(TEST_POWER_SPEF) \
                    TEST_POWER_WORKLOAD=$(TEST_POWER_WORKLOAD) \
                    TEST_POWER_BIST=$(TEST_POWER_BIST) \
                    TEST_POWER_TIMEOUT=$(TEST_POWER_TIMEOUT)
TEST_POWER_EACH   = xargs -n 1 -P $(TEST_POWER_JOBS) env $(TEST_POWER_ENV) sh tests/cases/test_power_load.sh
TEST_POWER_SCRIPT = $(TEST_POWER_ENV) \
                    timeout $(TEST_POWER_TIMEOUT) openroad -exit -no_splash -threads 4 tests/cases/test_power.tcl
TEST_POWER_TABLE  = tclsh tests/cases/test_power_table.tcl

# Results in the table's order: BIST run, workload run, BIST window,
# then the shift and capture patterns, each list as one argument
TEST_POWER_RESULT_FILES = $(addprefix $(TEST_POWER_BUILD)/,$(addsuffix .txt,$(1)))
TEST_POWER_TABLE_ARGS   = $(call TEST_POWER_RESULT_FILES,bist_run workload_run bist) \
                          '$(call TEST_POWER_RESULT_FILES,$(TEST_POWER_SHIFT_LOADS))' \
                          '$(call TEST_POWER_RESULT_FILES,$(TEST_POWER_CAPTURE_LOADS))'

.PHONY: test-power test-power-windows test-power-fault

# ----------------------------------------------------------------------
# Scan windows on the final netlist
# ----------------------------------------------------------------------
# Each pattern is one random-fill load, then 100 shift cycles at 100 MHz
# or the launch and capture pulses at 850 MHz. The BIST window is 400
# cycles at 850 MHz. The windows simulate TEST_POWER_JOBS at a time.

# The netlist is compiled on every run, since its rule belongs to the
# flow and is not a prerequisite here.
TEST_POWER_SIMULATE = ( \
	test -s $(TEST_POWER_NETLIST) || { echo "test-power: no netlist $(TEST_POWER_NETLIST)"; exit 1; }; \
	test -s $(TEST_POWER_CHAINS) || { echo "test-power: no chain description $(TEST_POWER_CHAINS)"; exit 1; }; \
	mkdir -p $(TEST_POWER_BUILD); \
	rm -f $(TEST_POWER_BUILD)/test_power.vvp $(TEST_POWER_BUILD)/shift* $(TEST_POWER_BUILD)/capture* \
		$(TEST_POWER_BUILD)/bist.*; \
	iverilog -g2012 -s test_power_tb -o $(TEST_POWER_BUILD)/test_power.vvp $(TEST_POWER_BENCH) \
		$(TEST_POWER_NETLIST) $(SCAN_CELLS) > $(TEST_POWER_BUILD)/iverilog.log 2>&1 \
		|| { tail -20 $(TEST_POWER_BUILD)/iverilog.log; exit 1; }; \
	printf '%s\n' $(TEST_POWER_WINDOWS) | $(TEST_POWER_EACH) simulate )

test-power-windows: $(TEST_POWER_BENCH) $(SCAN_CELLS)
	$(TEST_POWER_SIMULATE)

# ----------------------------------------------------------------------
# Power and drop of each load, then the table
# ----------------------------------------------------------------------
# Every load runs even when a window or another load fails, so that the
# table shows all that could be computed.

test-power: $(TEST_POWER_BENCH) $(SCAN_CELLS)
	status=0; \
	$(TEST_POWER_SIMULATE) || status=1; \
	printf '%s\n' $(TEST_POWER_WINDOWS) workload_run bist_run | $(TEST_POWER_EACH) power || status=1; \
	$(TEST_POWER_TABLE) $(TEST_POWER_BUILD)/test_power.txt $(TEST_POWER_TABLE_ARGS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------
# Bad inputs, which must fail
# ----------------------------------------------------------------------
# The first shift window's VCD cut after its header holds no activity,
# which must not pass as a load of leakage alone. The table without the
# first capture pattern's power has a figure missing, and so does the
# table whose seventh capture pattern left no result.

TEST_POWER_FAULT_MISSING = $(TEST_POWER_BUILD)/fault_missing/capture_7.txt

test-power-fault: $(TEST_POWER_BUILD)/shift_1.vcd $(TEST_POWER_BUILD)/test_power.txt
	sed '/^\$$enddefinitions/q' $(TEST_POWER_BUILD)/shift_1.vcd > $(TEST_POWER_BUILD)/fault_header.vcd
	-awk -f tests/cases/test_power_activity.awk $(TEST_POWER_BUILD)/fault_header.vcd \
		> $(TEST_POWER_BUILD)/fault_header.activity.tcl
	! TEST_POWER_STEP=instances TEST_POWER_LOAD=shift \
		TEST_POWER_ACTIVITY=$(TEST_POWER_BUILD)/fault_header.activity.tcl \
		TEST_POWER_INSTANCES=$(TEST_POWER_BUILD)/fault_header.instances.tsv \
		TEST_POWER_RESULT=$(TEST_POWER_BUILD)/fault_header.instances.txt \
		$(TEST_POWER_SCRIPT) > $(TEST_POWER_BUILD)/fault_header.instances.log 2>&1
	grep '^FAIL' $(TEST_POWER_BUILD)/fault_header.instances.txt
	grep -q '^FAIL  .*VCD spans no time' $(TEST_POWER_BUILD)/fault_header.instances.txt
	mkdir -p $(TEST_POWER_BUILD)/fault_figure
	grep -v '^power_weighted_mw' $(TEST_POWER_BUILD)/capture_1.txt > $(TEST_POWER_BUILD)/fault_figure/capture_1.txt
	! $(TEST_POWER_TABLE) $(TEST_POWER_BUILD)/fault_figure.txt \
		$(subst $(TEST_POWER_BUILD)/capture_1.txt,$(TEST_POWER_BUILD)/fault_figure/capture_1.txt,$(TEST_POWER_TABLE_ARGS))
	grep -q '^FAIL  capture_1: no power_weighted_mw' $(TEST_POWER_BUILD)/fault_figure.txt
	rm -rf $(dir $(TEST_POWER_FAULT_MISSING))
	! $(TEST_POWER_TABLE) $(TEST_POWER_BUILD)/fault_missing.txt \
		$(subst $(TEST_POWER_BUILD)/capture_7.txt,$(TEST_POWER_FAULT_MISSING),$(TEST_POWER_TABLE_ARGS))
	grep '^FAIL' $(TEST_POWER_BUILD)/fault_missing.txt
	grep -q '^FAIL  capture_7: no result $(TEST_POWER_FAULT_MISSING)$$' $(TEST_POWER_BUILD)/fault_missing.txt
	! grep -q '^capture_\(worst\|mean\|spread\|bound\) ' $(TEST_POWER_BUILD)/fault_missing.txt
