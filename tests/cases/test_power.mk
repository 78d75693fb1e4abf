# ======================================================================
# test_power.mk    Power and static drop of the test loads
# ======================================================================

TEST_POWER_RESULTS  ?= $(FLOW_RESULTS)
TEST_POWER_DATABASE ?= $(TEST_POWER_RESULTS)/6_final.odb
TEST_POWER_NETLIST  ?= $(TEST_POWER_RESULTS)/6_final.v
TEST_POWER_CHAINS   ?= $(TEST_POWER_RESULTS)/scan_chains.txt

# Power runs of the sign-off command: the configured workload of make
# signoff, and the BIST run of make power-pair. The parasitics are the
# workload run's own extraction at the power corner.
TEST_POWER_WORKLOAD ?= build/signoff/tme
TEST_POWER_BIST     ?= build/checks/power_pair/other
TEST_POWER_SPEF     ?= $(TEST_POWER_WORKLOAD)/parasitics/SS.spef

TEST_POWER_BUILD    := build/test_power
TEST_POWER_BENCH    := tests/cases/test_power_tb.sv tests/cases/test_power_sram.sv
TEST_POWER_TIMEOUT  := 900

TEST_POWER_SCRIPT = FLOW_HOME=$(FLOW_HOME) \
                    TEST_POWER_DB=$(TEST_POWER_DATABASE) \
                    TEST_POWER_LIMITS=signoff/tme.limits.toml \
                    TEST_POWER_SETTINGS=signoff/implementation.toml \
                    TEST_POWER_SPEF=$(TEST_POWER_SPEF) \
                    timeout $(TEST_POWER_TIMEOUT) openroad -exit -no_splash -threads 4 tests/cases/test_power.tcl
TEST_POWER_TABLE  = tclsh tests/cases/test_power_table.tcl
TEST_POWER_LOADS  = $(addprefix $(TEST_POWER_BUILD)/,bist_run.txt workload_run.txt bist.txt shift.txt capture.txt)

.PHONY: test-power test-power-windows test-power-fault

# ----------------------------------------------------------------------
# Scan windows on the final netlist
# ----------------------------------------------------------------------
# One random-fill load, then 100 shift cycles at 100 MHz, or the launch
# and capture pulses at 850 MHz, or 400 cycles of BIST at 850 MHz. The
# three windows simulate side by side.

# The netlist is compiled on every run, since its rule belongs to the
# flow and is not a prerequisite here.
test-power-windows: $(TEST_POWER_BENCH) $(SCAN_CELLS)
	@test -s $(TEST_POWER_NETLIST) || { echo "test-power: no netlist $(TEST_POWER_NETLIST)"; exit 1; }
	@test -s $(TEST_POWER_CHAINS) || { echo "test-power: no chain description $(TEST_POWER_CHAINS)"; exit 1; }
	mkdir -p $(TEST_POWER_BUILD)
	rm -f $(TEST_POWER_BUILD)/test_power.vvp $(TEST_POWER_BUILD)/shift.* $(TEST_POWER_BUILD)/capture.* $(TEST_POWER_BUILD)/bist.*
	iverilog -g2012 -s test_power_tb -o $(TEST_POWER_BUILD)/test_power.vvp $(TEST_POWER_BENCH) \
		$(TEST_POWER_NETLIST) $(SCAN_CELLS) > $(TEST_POWER_BUILD)/iverilog.log 2>&1 \
		|| { tail -20 $(TEST_POWER_BUILD)/iverilog.log; exit 1; }
	jobs=; \
	for window in shift capture bist; do \
		timeout $(TEST_POWER_TIMEOUT) vvp -n $(TEST_POWER_BUILD)/test_power.vvp +chains=$(TEST_POWER_CHAINS) +window=$$window \
			+dump=$(TEST_POWER_BUILD)/$$window.vcd > $(TEST_POWER_BUILD)/$$window.log 2>&1 & \
		jobs="$$jobs $$!"; \
	done; \
	status=0; \
	for job in $$jobs; do wait $$job || status=1; done; \
	grep -H '^WINDOW\|BENCH' $(TEST_POWER_BUILD)/shift.log $(TEST_POWER_BUILD)/capture.log $(TEST_POWER_BUILD)/bist.log; \
	test $$status = 0
	for window in shift capture bist; do \
		awk -f tests/cases/test_power_activity.awk $(TEST_POWER_BUILD)/$$window.vcd \
			> $(TEST_POWER_BUILD)/$$window.activity.tcl || exit 1; \
	done

# ----------------------------------------------------------------------
# Power and drop of each load, then the table
# ----------------------------------------------------------------------
# Every load runs even when one fails, so that the table shows all that
# could be computed.

test-power: test-power-windows
	status=0; \
	for window in shift capture bist; do \
		TEST_POWER_STEP=instances TEST_POWER_LOAD=$$window \
		TEST_POWER_ACTIVITY=$(TEST_POWER_BUILD)/$$window.activity.tcl \
		TEST_POWER_INSTANCES=$(TEST_POWER_BUILD)/$$window.instances.tsv \
		TEST_POWER_RESULT=$(TEST_POWER_BUILD)/$$window.instances.txt \
		$(TEST_POWER_SCRIPT) > $(TEST_POWER_BUILD)/$$window.instances.log 2>&1 || status=1; \
		TEST_POWER_STEP=drop TEST_POWER_LOAD=$$window \
		TEST_POWER_INSTANCES=$(TEST_POWER_BUILD)/$$window.instances.tsv \
		TEST_POWER_SIM_LOG=$(TEST_POWER_BUILD)/$$window.log TEST_POWER_RESULT=$(TEST_POWER_BUILD)/$$window.txt \
		$(TEST_POWER_SCRIPT) > $(TEST_POWER_BUILD)/$$window.drop.log 2>&1 || status=1; \
	done; \
	for run in workload bist; do \
		directory=$(TEST_POWER_WORKLOAD); \
		test $$run = bist && directory=$(TEST_POWER_BIST); \
		TEST_POWER_STEP=drop TEST_POWER_LOAD=run:$$run TEST_POWER_RUN_DIR=$$directory \
		TEST_POWER_RESULT=$(TEST_POWER_BUILD)/$${run}_run.txt \
		$(TEST_POWER_SCRIPT) > $(TEST_POWER_BUILD)/$${run}_run.drop.log 2>&1 || status=1; \
	done; \
	$(TEST_POWER_TABLE) $(TEST_POWER_BUILD)/test_power.txt $(TEST_POWER_LOADS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------
# Bad inputs, which must fail
# ----------------------------------------------------------------------
# The shift window's VCD cut after its header holds no activity, which
# must not pass as a load of leakage alone. The table without the
# capture window's power has a figure missing.

test-power-fault: $(TEST_POWER_BUILD)/shift.vcd $(TEST_POWER_BUILD)/test_power.txt
	sed '/^\$$enddefinitions/q' $(TEST_POWER_BUILD)/shift.vcd > $(TEST_POWER_BUILD)/fault_header.vcd
	-awk -f tests/cases/test_power_activity.awk $(TEST_POWER_BUILD)/fault_header.vcd \
		> $(TEST_POWER_BUILD)/fault_header.activity.tcl
	! TEST_POWER_STEP=instances TEST_POWER_LOAD=shift \
		TEST_POWER_ACTIVITY=$(TEST_POWER_BUILD)/fault_header.activity.tcl \
		TEST_POWER_INSTANCES=$(TEST_POWER_BUILD)/fault_header.instances.tsv \
		TEST_POWER_RESULT=$(TEST_POWER_BUILD)/fault_header.instances.txt \
		$(TEST_POWER_SCRIPT) > $(TEST_POWER_BUILD)/fault_header.instances.log 2>&1
	grep '^FAIL' $(TEST_POWER_BUILD)/fault_header.instances.txt
	grep -q '^FAIL  .*VCD spans no time' $(TEST_POWER_BUILD)/fault_header.instances.txt
	grep -v '^power_weighted_mw' $(TEST_POWER_BUILD)/capture.txt > $(TEST_POWER_BUILD)/fault_figure.txt
	! $(TEST_POWER_TABLE) $(TEST_POWER_BUILD)/fault_table.txt $(filter-out %/capture.txt,$(TEST_POWER_LOADS)) \
		$(TEST_POWER_BUILD)/fault_figure.txt
	grep -q '^FAIL  capture: no power_weighted_mw' $(TEST_POWER_BUILD)/fault_table.txt
