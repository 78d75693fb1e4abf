# ======================================================================
# own_checks.mk    Four-state, SLVT and power-pair checks of tme
# ======================================================================

OWN_BUILD := build/checks

.PHONY: four-state four-state-fault slvt-share slvt-share-fault power-pair power-pair-fault

# ----------------------------------------------------------------------
# Four-state simulation of the final netlist
# ----------------------------------------------------------------------
# Icarus does not read the RTL (assignment patterns of named structs), so
# only the netlist is simulated.

FOUR_STATE_BUILD   := $(OWN_BUILD)/four_state
FOUR_STATE_NETLIST ?= $(RELEASE_RESULTS)/6_final.v
FOUR_STATE_CELLS   := $(FOUR_STATE_BUILD)/cells.v
FOUR_STATE_MODELS  := $(addprefix tb/models/,fakeram7_64x256.sv fakeram7_128x64.sv fakeram_256x128.sv)
FOUR_STATE_BENCH   := tests/cases/four_state_tb.sv
FOUR_STATE_TIMEOUT := 600

FOUR_STATE_COMPILE = iverilog -g2012 -s four_state_tb $(FOUR_STATE_BENCH) $(FOUR_STATE_CELLS) $(FOUR_STATE_MODELS)
FOUR_STATE_RUN     = timeout $(FOUR_STATE_TIMEOUT) vvp -n

$(FOUR_STATE_CELLS): tests/cases/four_state_cells.sh
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) sh tests/cases/four_state_cells.sh $@

four-state: $(FOUR_STATE_CELLS)
	@test -s $(FOUR_STATE_NETLIST) || { echo "four-state: no netlist $(FOUR_STATE_NETLIST)"; exit 1; }
	$(FOUR_STATE_COMPILE) -o $(FOUR_STATE_BUILD)/netlist.vvp $(FOUR_STATE_NETLIST) \
		> $(FOUR_STATE_BUILD)/netlist.iverilog.log 2>&1 \
		|| { tail -20 $(FOUR_STATE_BUILD)/netlist.iverilog.log; exit 1; }
	$(FOUR_STATE_RUN) $(FOUR_STATE_BUILD)/netlist.vvp > $(FOUR_STATE_BUILD)/netlist.log 2>&1; \
		tail -7 $(FOUR_STATE_BUILD)/netlist.log
	grep -qx 'FOUR-STATE PASS' $(FOUR_STATE_BUILD)/netlist.log

# The D input of the first flop of the core reset synchronizer is left
# open in a copy of the netlist. The target passes only when the bench
# then reports an unknown control output.
four-state-fault: $(FOUR_STATE_CELLS)
	@test -s $(FOUR_STATE_NETLIST) || { echo "four-state-fault: no netlist $(FOUR_STATE_NETLIST)"; exit 1; }
	sed '/^ *[A-Za-z0-9_]* \\u_reset_core\.sync_first\$$/,/;/ s/\.D([^)]*)/.D()/' $(FOUR_STATE_NETLIST) \
		> $(FOUR_STATE_BUILD)/fault.v
	test "$$(diff $(FOUR_STATE_NETLIST) $(FOUR_STATE_BUILD)/fault.v | grep -c '^>')" -eq 1
	$(FOUR_STATE_COMPILE) -o $(FOUR_STATE_BUILD)/fault.vvp $(FOUR_STATE_BUILD)/fault.v \
		> $(FOUR_STATE_BUILD)/fault.iverilog.log 2>&1 \
		|| { tail -20 $(FOUR_STATE_BUILD)/fault.iverilog.log; exit 1; }
	$(FOUR_STATE_RUN) $(FOUR_STATE_BUILD)/fault.vvp > $(FOUR_STATE_BUILD)/fault.log 2>&1; \
		grep '^FOUR-STATE' $(FOUR_STATE_BUILD)/fault.log
	grep -q '^FOUR-STATE FAIL at .*: [a-z_]* is [xz]$$' $(FOUR_STATE_BUILD)/fault.log

# ----------------------------------------------------------------------
# SLVT share of the standard cells
# ----------------------------------------------------------------------
# The specification limits SLVT cells by count, not by area.

SLVT_DB        ?= $(RELEASE_RESULTS)/6_final.odb
SLVT_LIMIT_PCT  = 28
SLVT_CHECK      = SLVT_DB=$(SLVT_DB) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
                  openroad -exit -no_splash -threads 4 tests/cases/slvt_share.tcl

slvt-share:
	$(SLVT_CHECK)

slvt-share-fault:
	@mkdir -p $(OWN_BUILD)
	SLVT_FAULT=swap $(SLVT_CHECK) > $(OWN_BUILD)/slvt_share_fault.log 2>&1; \
		status=$$?; cat $(OWN_BUILD)/slvt_share_fault.log; test $$status -ne 0
	grep -q '^FAIL  SLVT share .* above' $(OWN_BUILD)/slvt_share_fault.log

# ----------------------------------------------------------------------
# Power of the configured workload against the BIST run
# ----------------------------------------------------------------------
# The power check of the sign-off command runs twice on the final
# database, once with the run that the configuration names in power_run
# and once with the BIST run. The BIST run goes without its planted SRAM
# fault, which plays no part in power.

POWER_BUILD      := $(OWN_BUILD)/power_pair
POWER_CONFIGURED  = $(shell sed -n 's/^power_run *= *"\([^"]*\)".*/\1/p' $(CONFIG))
POWER_OTHER      := +test=bist
POWER_RUN         = $(SIGNOFF) run $(CONFIG) -j 4 --only power
POWER_REPORTS     = $(POWER_BUILD)/configured/report.json $(POWER_BUILD)/other/report.json
POWER_COMPARE     = tclsh tests/cases/power_pair.tcl

$(POWER_BUILD)/configured/report.json:
	-$(POWER_RUN) --out $(@D)

$(POWER_BUILD)/other/report.json:
	-$(POWER_RUN) -D 'power_run=$(POWER_OTHER)' --out $(@D)

power-pair:
	@test -n '$(POWER_CONFIGURED)' || { echo "power-pair: $(CONFIG) names no power_run"; exit 1; }
	rm -f $(POWER_REPORTS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(POWER_REPORTS)
	$(POWER_COMPARE) $(POWER_BUILD)/power_pair.txt \
		'$(POWER_CONFIGURED)' $(POWER_BUILD)/configured/report.json \
		'$(POWER_OTHER)' $(POWER_BUILD)/other/report.json

# The reports of the last pair, with the BIST run's power raised above
# the configured run's, must fail the comparison, and so must a report
# without its power figure.
power-pair-fault: $(POWER_REPORTS)
	@test -n '$(POWER_CONFIGURED)' || { echo "power-pair-fault: $(CONFIG) names no power_run"; exit 1; }
	jq '.checks.power.figures.power_mw.value = 2 * ([input.checks.power.figures.power_mw.value, 1] | max)' \
		$(POWER_BUILD)/other/report.json $(POWER_BUILD)/configured/report.json \
		> $(POWER_BUILD)/fault_heavier.json
	! $(POWER_COMPARE) $(POWER_BUILD)/fault_heavier.txt \
		'$(POWER_CONFIGURED)' $(POWER_BUILD)/configured/report.json \
		'$(POWER_OTHER)' $(POWER_BUILD)/fault_heavier.json
	grep -q '^FAIL  .* draws more than' $(POWER_BUILD)/fault_heavier.txt
	jq 'del(.checks.power.figures.power_mw)' $(POWER_BUILD)/other/report.json > $(POWER_BUILD)/fault_figure.json
	! $(POWER_COMPARE) $(POWER_BUILD)/fault_figure.txt \
		'$(POWER_CONFIGURED)' $(POWER_BUILD)/configured/report.json \
		'$(POWER_OTHER)' $(POWER_BUILD)/fault_figure.json
	grep -q '^FAIL  .*no power_mw' $(POWER_BUILD)/fault_figure.txt

# ----------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------
# Goals of release 1.2, set before its release run: at most 400 hold
# buffers on scan links and 800 in all (1,592 and 1,872 in release 1.1).
# The faults are release 1.1's count and a report without its line.

HOLD_DATABASE  ?= $(RELEASE_RESULTS)/6_final.odb
HOLD_SCAN_MAX  := 400
HOLD_TOTAL_MAX := 800
HOLD_CHECK      = awk -v scan_max=$(HOLD_SCAN_MAX) -v total_max=$(HOLD_TOTAL_MAX) -f tests/cases/hold_buffers.awk

.PHONY: hold-buffers hold-buffers-fault

hold-buffers:
	@mkdir -p $(OWN_BUILD)
	REPORT_DB=$(HOLD_DATABASE) timeout 600 openroad -exit -no_splash flow/report_hold.tcl > $(OWN_BUILD)/hold_buffers.log 2>&1 \
		|| { tail -5 $(OWN_BUILD)/hold_buffers.log; exit 1; }
	$(HOLD_CHECK) $(OWN_BUILD)/hold_buffers.log

hold-buffers-fault:
	@mkdir -p $(OWN_BUILD)
	echo "hold buffers    1872: 1592 on scan paths (1580 chains), 280 on functional paths (280 chains)" \
		> $(OWN_BUILD)/hold_buffers_fault.log
	! $(HOLD_CHECK) $(OWN_BUILD)/hold_buffers_fault.log > $(OWN_BUILD)/hold_buffers_fault.txt
	cat $(OWN_BUILD)/hold_buffers_fault.txt
	grep -q '^FAIL  hold buffers on scan links 1592' $(OWN_BUILD)/hold_buffers_fault.txt
	: > $(OWN_BUILD)/hold_buffers_empty.log
	! $(HOLD_CHECK) $(OWN_BUILD)/hold_buffers_empty.log
