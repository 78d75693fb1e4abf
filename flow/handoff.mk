# ======================================================================
# handoff.mk    Hand-off views of the routed block
# ======================================================================

# HANDOFF_PARASITICS = placement takes placement estimates in place of
# the extraction, to try the views on a database without routing.
HANDOFF_DIR        ?= build/handoff
HANDOFF_WORK       ?= build/handoff_work
HANDOFF_SOURCE     ?= $(RELEASE_RESULTS)
HANDOFF_CHAINS     ?= handoff/tme_scan_chains.txt
HANDOFF_PARASITICS ?= extract
HANDOFF_MODES       = func shift capture bist
HANDOFF_CORNERS     = ss ff
HANDOFF_CORES       = 4

HANDOFF_COPIES = tme.gds tme.odb tme.v tme.def tme_scan_chains.txt tme_tap.txt
HANDOFF_BUILT  = tme.lef $(HANDOFF_CORNERS:%=tme_%.spef) $(HANDOFF_CORNERS:%=tme_%.lib) \
                 $(HANDOFF_MODES:%=tme_%.sdc)
HANDOFF_FILES  = $(HANDOFF_COPIES) $(HANDOFF_BUILT)
HANDOFF_VIEWS  = $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))

# Every script runs in the flow's environment, with its log in the work
# folder, and reads the views from HANDOFF_DIR
HANDOFF_RUN = $(ORFS_ROUTE) run NUM_CORES=$(HANDOFF_CORES) \
	LOG_DIR=$(abspath $(HANDOFF_WORK)) \
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
	HANDOFF_DB=$(abspath $(HANDOFF_DIR))/tme.odb \
	HANDOFF_PARASITICS=$(HANDOFF_PARASITICS)

.PHONY: handoff handoff-check handoff-fault handoff-chains handoff-chains-check

# Each session takes four threads, so one runs at a time even under -j
.NOTPARALLEL: $(HANDOFF_DIR)/MANIFEST handoff-check handoff-fault

handoff: $(HANDOFF_DIR)/MANIFEST
	$(handoff_manifest_check)

# The manifest is written only once every view has passed its check
HANDOFF_CHECKS = $(addprefix $(TME_ROOT)/flow/,handoff_check_gds.py handoff_check_db.tcl \
                   handoff_check_abstract.tcl handoff_check_views.tcl handoff_check_sdc.tcl \
                   handoff_check_tap.py handoff_manifest.tcl)

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	$(handoff_checks)
	tclsh $(TME_ROOT)/flow/handoff_manifest.tcl $(HANDOFF_DIR) \
		$(patsubst $(TME_ROOT)/%,%,$(abspath $(HANDOFF_SOURCE))) \
		"$$(git -C $(TME_ROOT) describe --always --dirty)" $(HANDOFF_FILES)

# ----------------------------------------------------------------------
# Copies of the flow's results
# ----------------------------------------------------------------------
# The final stage writes the netlist and the DEF beside its database.

$(HANDOFF_DIR)/tme.odb: $(HANDOFF_SOURCE)/6_final.odb
	mkdir -p $(@D) $(HANDOFF_WORK)
	cp $< $@

$(HANDOFF_DIR)/tme.gds: $(HANDOFF_SOURCE)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tme.v: $(HANDOFF_SOURCE)/6_final.odb
	mkdir -p $(@D)
	cp $(HANDOFF_SOURCE)/6_final.v $@

$(HANDOFF_DIR)/tme.def: $(HANDOFF_SOURCE)/6_final.odb
	mkdir -p $(@D)
	cp $(HANDOFF_SOURCE)/6_final.def $@

# The committed TAP map, once it agrees with the RTL and the interface
# specification and its BIST procedure has run in simulation
# HANDOFF_TAP_ROOT names another tree with rtl/, doc/, handoff/ and
# tests/, such as the patched copy of a revision.
HANDOFF_TAP_ROOT  ?= $(TME_ROOT)
HANDOFF_TAP        = handoff/tme_tap.txt
HANDOFF_TAP_CHECK  = $(PYTHON_EXE) $(TME_ROOT)/flow/handoff_check_tap.py
HANDOFF_TAP_INPUTS = $(addprefix $(HANDOFF_TAP_ROOT)/,rtl/tme.sv rtl/tme_tap.sv rtl/tme_mbist.sv rtl/tme_sync.sv \
                       doc/interface.rst tests/cases/tap_bist_tb.sv) $(TME_ROOT)/flow/handoff_check_tap.py

$(HANDOFF_DIR)/tme_tap.txt: $(HANDOFF_TAP_ROOT)/$(HANDOFF_TAP) $(HANDOFF_TAP_INPUTS)
	mkdir -p $(@D)
	$(HANDOFF_TAP_CHECK) $< $(HANDOFF_TAP_ROOT) $(abspath $(HANDOFF_WORK))/tap
	cp $< $@

# ----------------------------------------------------------------------
# Scan chain description
# ----------------------------------------------------------------------
# The committed description is traced from the final database and held
# to the chain file of the stitch. The hand-off takes the committed file
# only when a fresh trace gives the same text.

HANDOFF_TRACE = $(HANDOFF_WORK)/tme_scan_chains.txt

$(HANDOFF_TRACE): $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SOURCE)/scan_chains.txt \
		$(TME_ROOT)/flow/handoff_chains.tcl
	mkdir -p $(@D)
	$(HANDOFF_RUN) RUN_SCRIPT=$(TME_ROOT)/flow/handoff_chains.tcl RUN_LOG_NAME_STEM=chains \
		HANDOFF_CHAIN_DB=$(abspath $<) HANDOFF_CHAIN_FILE=$(abspath $(HANDOFF_SOURCE))/scan_chains.txt \
		HANDOFF_CHAIN_OUT=$(abspath $@)

handoff-chains: $(HANDOFF_TRACE)
	mkdir -p $(dir $(HANDOFF_CHAINS))
	cp $< $(HANDOFF_CHAINS)

# $(1) is the committed description
handoff_chain_check = \
	if ! test -s $(1); then echo "FAIL  $(1) is missing or empty"; exit 1; \
	elif ! diff -q $(1) $(HANDOFF_TRACE) > /dev/null; then \
		echo "FAIL  $(1) differs from the trace of the final database"; \
		diff $(1) $(HANDOFF_TRACE) | head -8; exit 1; \
	else echo "pass  $(1) equals the trace of the final database"; fi

handoff-chains-check: $(HANDOFF_TRACE)
	@$(call handoff_chain_check,$(HANDOFF_CHAINS))

$(HANDOFF_DIR)/tme_scan_chains.txt: $(HANDOFF_TRACE) $(HANDOFF_CHAINS)
	@$(call handoff_chain_check,$(HANDOFF_CHAINS))
	mkdir -p $(@D)
	cp $(HANDOFF_CHAINS) $@

# ----------------------------------------------------------------------
# Abstract and parasitics
# ----------------------------------------------------------------------

$(HANDOFF_DIR)/tme.lef $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/tme_%.spef) &: $(HANDOFF_DIR)/tme.odb \
		$(TME_ROOT)/flow/handoff_views.tcl
	$(HANDOFF_RUN) RUN_SCRIPT=$(TME_ROOT)/flow/handoff_views.tcl RUN_LOG_NAME_STEM=views

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# Each mode also records its worst slacks, which the check repeats with
# the written file on the netlist.

$(HANDOFF_DIR)/tme_%.sdc: $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/tme_%.spef) \
		$(TME_ROOT)/constraints/tme_%.sdc $(TME_ROOT)/constraints/tme_common.tcl \
		$(TME_ROOT)/flow/handoff_sdc.tcl
	$(HANDOFF_RUN) RUN_SCRIPT=$(TME_ROOT)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$* HANDOFF_MODE=$*

# ----------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------
# The models take the func constraints without driving cells, because
# write_timing_model adds the delay of the cell that drives clk to every
# arc, and without derates, which the chip applies to the block's arcs
# in its own timing. Each corner has a session of its own, because with
# both loaded the fast model takes the slow clock-to-output delays.

HANDOFF_MODEL_DROP = set_driving_cell set_timing_derate
HANDOFF_MODEL_SDC  = $(HANDOFF_WORK)/tme_func_model.sdc
handoff_empty     :=
handoff_space     := $(handoff_empty) $(handoff_empty)
handoff_dropped    = ^($(subst $(handoff_space),|,$(HANDOFF_MODEL_DROP)))

$(HANDOFF_MODEL_SDC): $(HANDOFF_DIR)/tme_func.sdc
	mkdir -p $(@D)
	awk -v drop='$(handoff_dropped)( |$$)' \
		'{ command = command $$0 } /\\$$/ { sub(/\\$$/, "", command); next } \
		command !~ drop { print command } { command = "" }' $< > $@.part
	grep -q '^create_clock' $@.part
	! grep -E '$(handoff_dropped)' $@.part
	mv $@.part $@

$(HANDOFF_DIR)/tme_%.lib: $(HANDOFF_MODEL_SDC) $(HANDOFF_DIR)/tme_%.spef $(TME_ROOT)/flow/handoff_model.tcl
	$(HANDOFF_RUN) RUN_SCRIPT=$(TME_ROOT)/flow/handoff_model.tcl RUN_LOG_NAME_STEM=model_$* \
		HANDOFF_CORNER=$* HANDOFF_MODEL_SDC=$(abspath $<)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
# Every view must exist and not be empty, and each is read back into a
# fresh session. The chain check runs where its file is copied.

define handoff_checks
	for view in $(HANDOFF_FILES); do \
		test -s $(HANDOFF_DIR)/$$view || { echo "FAIL  $(HANDOFF_DIR)/$$view is missing or empty"; exit 1; }; \
	done
	$(PYTHON_EXE) $(TME_ROOT)/flow/handoff_check_gds.py $(HANDOFF_DIR)/tme.gds $(HANDOFF_DIR)/tme.def
	$(HANDOFF_RUN) RUN_SCRIPT=$(TME_ROOT)/flow/handoff_check_db.tcl RUN_LOG_NAME_STEM=check_db
	$(HANDOFF_RUN) RUN_SCRIPT=$(TME_ROOT)/flow/handoff_check_abstract.tcl RUN_LOG_NAME_STEM=check_abstract
	$(HANDOFF_RUN) RUN_SCRIPT=$(TME_ROOT)/flow/handoff_check_views.tcl RUN_LOG_NAME_STEM=check_views
	for mode in $(HANDOFF_MODES); do \
		$(HANDOFF_RUN) RUN_SCRIPT=$(TME_ROOT)/flow/handoff_check_sdc.tcl RUN_LOG_NAME_STEM=check_sdc_$$mode \
			HANDOFF_MODE=$$mode || exit 1; \
	done
	$(HANDOFF_TAP_CHECK) $(HANDOFF_DIR)/tme_tap.txt $(HANDOFF_TAP_ROOT) $(abspath $(HANDOFF_WORK))/tap
endef

# The checksums of the manifest, as sha256sum reads them, cover every view
define handoff_manifest_check
	test "$$(grep -cE '^[0-9a-f]{64}  ' $(HANDOFF_DIR)/MANIFEST)" = "$(words $(HANDOFF_FILES))"
	cd $(HANDOFF_DIR) && grep -E '^[0-9a-f]{64}  ' MANIFEST | sha256sum --check --strict --quiet
	@echo "pass  MANIFEST checksums of $(words $(HANDOFF_FILES)) views"
endef

handoff-check: handoff-chains-check
	$(handoff_checks)
	$(handoff_manifest_check)

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------
# Each fault is planted in a copy beside the good views and must fail
# its check with the expected line: an outline that the layout
# overhangs, the placed database and the synthesized netlist of the same
# run handed over as the routed ones, a pin dropped from the abstract,
# the first loaded net dropped from the slow SPEF, the slow model
# shipped as the fast one, a slow model written with the driving cells
# of the func SDC, a reference pin that the netlist lacks, a
# capture SDC with a faster clock, two flops swapped in the chain
# description, a flop dropped from the stitch's chain file, a TAP map
# with a wrong code and too short a BIST wait, and a view changed after
# the manifest. Then every check is run on an empty folder and must fail
# there too.

HANDOFF_FAULT   = $(HANDOFF_WORK)/fault
HANDOFF_STAGED  = $(HANDOFF_WORK)/fault_placed
HANDOFF_SYNTH   = $(HANDOFF_WORK)/fault_synthesized
HANDOFF_DRIVEN  = $(HANDOFF_WORK)/fault_driven
HANDOFF_EMPTY   = $(HANDOFF_WORK)/empty
HANDOFF_SHADOWS = $(HANDOFF_FAULT) $(HANDOFF_STAGED) $(HANDOFF_SYNTH) $(HANDOFF_DRIVEN)

handoff-fault: $(HANDOFF_DIR)/MANIFEST $(HANDOFF_TRACE)
	rm -rf $(HANDOFF_SHADOWS) $(HANDOFF_EMPTY)
	mkdir -p $(HANDOFF_SHADOWS) $(HANDOFF_EMPTY)
	for folder in $(HANDOFF_SHADOWS); do \
		for view in $(HANDOFF_FILES) MANIFEST; do ln -s $(abspath $(HANDOFF_DIR))/$$view $$folder/$$view; done; \
	done
	rm $(HANDOFF_FAULT)/tme.lef $(HANDOFF_FAULT)/tme_ss.spef $(HANDOFF_FAULT)/tme_ff.lib \
		$(HANDOFF_FAULT)/tme_func.sdc $(HANDOFF_FAULT)/tme_capture.sdc $(HANDOFF_FAULT)/tme_tap.txt
	sed 's/^DIEAREA ( 0 0 ) ( [0-9]* /DIEAREA ( 0 0 ) ( 1000 /' $(HANDOFF_DIR)/tme.def > $(HANDOFF_FAULT)/narrow.def
	ln -sf $(abspath $(HANDOFF_SOURCE))/3_place.odb $(HANDOFF_STAGED)/tme.odb
	ln -sf $(abspath $(HANDOFF_SOURCE))/1_2_yosys.v $(HANDOFF_SYNTH)/tme.v
	rm $(HANDOFF_DRIVEN)/tme_ss.lib
	{ cat $(HANDOFF_MODEL_SDC); grep '^set_driving_cell' $(HANDOFF_DIR)/tme_func.sdc; } > $(HANDOFF_DRIVEN)/driven.sdc
	grep -q '^set_driving_cell .*clk' $(HANDOFF_DRIVEN)/driven.sdc
	$(HANDOFF_RUN) RUN_SCRIPT=$(TME_ROOT)/flow/handoff_model.tcl RUN_LOG_NAME_STEM=fault_driven_model \
		HANDOFF_DIR=$(abspath $(HANDOFF_DRIVEN)) HANDOFF_CORNER=ss \
		HANDOFF_MODEL_SDC=$(abspath $(HANDOFF_DRIVEN))/driven.sdc > /dev/null
	sed '/^  PIN desc_valid$$/,/^  END desc_valid$$/d' $(HANDOFF_DIR)/tme.lef > $(HANDOFF_FAULT)/tme.lef
	awk '/^\*D_NET/ { block = ""; conns = 0; inside = 1 } \
		inside { block = block $$0 "\n"; if (/^\*[IP] /) conns++; \
			if (/^\*END/) { inside = 0; if (!dropped && conns >= 2) dropped = 1; else printf "%s", block } next } \
		{ print }' $(HANDOFF_DIR)/tme_ss.spef > $(HANDOFF_FAULT)/tme_ss.spef
	sed 's/^library ("\?tme_ss"\?)/library (tme_ff)/' $(HANDOFF_DIR)/tme_ss.lib > $(HANDOFF_FAULT)/tme_ff.lib
	sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {u_absent\/CLK}]/' \
		$(HANDOFF_DIR)/tme_func.sdc > $(HANDOFF_FAULT)/tme_func.sdc
	sed 's/^\(create_clock -name clk -period \)[0-9.]*/\11100/' $(HANDOFF_DIR)/tme_capture.sdc \
		> $(HANDOFF_FAULT)/tme_capture.sdc
	! cmp -s $(HANDOFF_DIR)/tme_capture.sdc $(HANDOFF_FAULT)/tme_capture.sdc
	awk '/^  flop / && !swapped { if (held) { print; print held; swapped = 1; next } held = $$0; next } \
		{ if (held && !swapped) { print held; held = "" } print }' $(HANDOFF_CHAINS) > $(HANDOFF_FAULT)/chains.txt
	awk '/^  flop / && !dropped { dropped = 1; next } { print }' \
		$(HANDOFF_SOURCE)/scan_chains.txt > $(HANDOFF_FAULT)/stitch.txt
	sed 's/^0010   SCAN/0011   SCAN/; s/at least 200 cycles    -                    200$$/at least 100 cycles    -                    100/' \
		$(HANDOFF_TAP) > $(HANDOFF_FAULT)/tap_map.txt
	test "$$(diff $(HANDOFF_TAP) $(HANDOFF_FAULT)/tap_map.txt | grep -c '^>')" -eq 2
	echo "changed after the manifest" > $(HANDOFF_FAULT)/tme_tap.txt

	! $(PYTHON_EXE) $(TME_ROOT)/flow/handoff_check_gds.py $(HANDOFF_DIR)/tme.gds $(HANDOFF_FAULT)/narrow.def \
		> $(HANDOFF_WORK)/fault_gds.log
	grep '^FAIL  layout' $(HANDOFF_WORK)/fault_gds.log
	! $(HANDOFF_RUN) RUN_SCRIPT=$(TME_ROOT)/flow/handoff_check_db.tcl RUN_LOG_NAME_STEM=fault_db \
		HANDOFF_DIR=$(abspath $(HANDOFF_STAGED)) > /dev/null
	grep '^FAIL  [0-9]* signal nets routed, none without wires' $(HANDOFF_WORK)/fault_db.log
	! $(HANDOFF_RUN) RUN_SCRIPT=$(TME_ROOT)/flow/handoff_check_db.tcl RUN_LOG_NAME_STEM=fault_netlist \
		HANDOFF_DIR=$(abspath $(HANDOFF_SYNTH)) > /dev/null
	grep '^FAIL  every netlist instance in the database under its master' $(HANDOFF_WORK)/fault_netlist.log
	! $(HANDOFF_RUN) RUN_SCRIPT=$(TME_ROOT)/flow/handoff_check_abstract.tcl RUN_LOG_NAME_STEM=fault_abstract \
		HANDOFF_DIR=$(abspath $(HANDOFF_FAULT)) > /dev/null
	grep '^FAIL  every port has a pin (1: desc_valid)' $(HANDOFF_WORK)/fault_abstract.log
	! $(HANDOFF_RUN) RUN_SCRIPT=$(TME_ROOT)/flow/handoff_check_views.tcl RUN_LOG_NAME_STEM=fault_views \
		HANDOFF_DIR=$(abspath $(HANDOFF_FAULT)) > /dev/null
	grep '^FAIL  tme_ss.spef: every driver with a load has parasitics' $(HANDOFF_WORK)/fault_views.log
	grep '^FAIL  fast model at most' $(HANDOFF_WORK)/fault_views.log
	! $(HANDOFF_RUN) RUN_SCRIPT=$(TME_ROOT)/flow/handoff_check_views.tcl RUN_LOG_NAME_STEM=fault_driven \
		HANDOFF_DIR=$(abspath $(HANDOFF_DRIVEN)) > /dev/null
	grep '^FAIL  tme_ss clock tree paths within 3 ps' $(HANDOFF_WORK)/fault_driven.log
	! $(HANDOFF_RUN) RUN_SCRIPT=$(TME_ROOT)/flow/handoff_check_sdc.tcl RUN_LOG_NAME_STEM=fault_sdc \
		HANDOFF_DIR=$(abspath $(HANDOFF_FAULT)) HANDOFF_MODE=func > /dev/null
	grep '^FAIL  tme_func.sdc reads without complaint' $(HANDOFF_WORK)/fault_sdc.log
	! $(HANDOFF_RUN) RUN_SCRIPT=$(TME_ROOT)/flow/handoff_check_sdc.tcl RUN_LOG_NAME_STEM=fault_sdc_capture \
		HANDOFF_DIR=$(abspath $(HANDOFF_FAULT)) HANDOFF_MODE=capture > /dev/null
	grep '^FAIL  capture ss: setup .* as from the source SDC' $(HANDOFF_WORK)/fault_sdc_capture.log
	! ( $(call handoff_chain_check,$(HANDOFF_FAULT)/chains.txt) ) > $(HANDOFF_WORK)/fault_chains.log
	grep '^FAIL  .* differs from the trace' $(HANDOFF_WORK)/fault_chains.log
	! $(HANDOFF_RUN) RUN_SCRIPT=$(TME_ROOT)/flow/handoff_chains.tcl RUN_LOG_NAME_STEM=fault_stitch \
		HANDOFF_CHAIN_DB=$(abspath $(HANDOFF_SOURCE))/6_final.odb \
		HANDOFF_CHAIN_FILE=$(abspath $(HANDOFF_FAULT))/stitch.txt \
		HANDOFF_CHAIN_OUT=$(abspath $(HANDOFF_FAULT))/stitch_trace.txt > /dev/null
	grep '^FAIL  traced chains equal those of' $(HANDOFF_WORK)/fault_stitch.log
	! test -e $(HANDOFF_FAULT)/stitch_trace.txt
	! $(HANDOFF_TAP_CHECK) $(HANDOFF_FAULT)/tap_map.txt $(HANDOFF_TAP_ROOT) $(abspath $(HANDOFF_FAULT))/tap \
		> $(HANDOFF_WORK)/fault_tap.log
	grep '^FAIL  codes and lengths of .* (differ: SCAN 0011 1)' $(HANDOFF_WORK)/fault_tap.log
	grep '^FAIL  the read shows done in 0 of 12 fields' $(HANDOFF_WORK)/fault_tap.log
	! ( cd $(HANDOFF_FAULT) && grep -E '^[0-9a-f]{64}  ' MANIFEST | sha256sum --check --strict --quiet ) \
		> $(HANDOFF_WORK)/fault_manifest.log 2>&1
	grep 'tme_tap.txt: FAILED' $(HANDOFF_WORK)/fault_manifest.log

	! $(PYTHON_EXE) $(TME_ROOT)/flow/handoff_check_gds.py $(HANDOFF_EMPTY)/tme.gds $(HANDOFF_EMPTY)/tme.def \
		> $(HANDOFF_WORK)/empty_gds.log 2>&1
	for check in db abstract views sdc; do \
		! $(HANDOFF_RUN) RUN_SCRIPT=$(TME_ROOT)/flow/handoff_check_$$check.tcl RUN_LOG_NAME_STEM=empty_$$check \
			HANDOFF_DIR=$(abspath $(HANDOFF_EMPTY)) HANDOFF_MODE=func > /dev/null || exit 1; \
	done
	! $(HANDOFF_RUN) RUN_SCRIPT=$(TME_ROOT)/flow/handoff_chains.tcl RUN_LOG_NAME_STEM=empty_stitch \
		HANDOFF_CHAIN_DB=$(abspath $(HANDOFF_EMPTY))/tme.odb \
		HANDOFF_CHAIN_FILE=$(abspath $(HANDOFF_EMPTY))/scan_chains.txt \
		HANDOFF_CHAIN_OUT=$(abspath $(HANDOFF_EMPTY))/trace.txt > /dev/null
	! $(HANDOFF_TAP_CHECK) $(HANDOFF_EMPTY)/tme_tap.txt $(HANDOFF_TAP_ROOT) $(abspath $(HANDOFF_EMPTY))/tap \
		> $(HANDOFF_WORK)/empty_tap.log 2>&1
	! ( cd $(HANDOFF_EMPTY) && grep -E '^[0-9a-f]{64}  ' MANIFEST | sha256sum --check --strict --quiet ) \
		> $(HANDOFF_WORK)/empty_manifest.log 2>&1
	! ( $(call handoff_chain_check,$(HANDOFF_EMPTY)/chains.txt) ) > $(HANDOFF_WORK)/empty_chains.log
	@echo "handoff-fault: every planted fault and every empty folder failed its check"
