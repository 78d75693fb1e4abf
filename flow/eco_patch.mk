# ======================================================================
# eco_patch.mk    ECO of the release on the layout of the RTL before it
# ======================================================================

# While eco/ holds patches, the checkout's rtl/ is the release's RTL and
# the flow (flow.mk) lays out a copy of rtl/ with the patches applied in
# reverse, the base. This stage carries the change into the base's
# final database as the flow variant ECO_VARIANT (set in flow.mk), and
# make signoff signs off that variant with signoff/tme.toml. Release
# 1.2.1 holds eco/ring_status.patch, so its base is release 1.2's RTL.
ECO_CONFIG  ?= $(CONFIG)
ECO_BUILD    = build/eco

.PHONY: eco-source

eco-source:
	@test -n "$(BASE_PATCHES)" || { echo "eco: eco/ holds no patch"; exit 1; }
	@echo "eco: base of $(words $(BASE_PATCHES)) patch(es) reversed, into $(BASE_SOURCE)"
	@$(MAKE) --no-print-directory $(FLOW_RTL_STAMP)

# ----------------------------------------------------------------------
# ECO stage on the base's final database
# ----------------------------------------------------------------------
# Every step reads the base's results of the same build folder and
# writes the ECO's own flow variant.

BASE_RESULTS = $(FLOW_WORK)/results/asap7/tme/base
ECO_RESULTS  = $(FLOW_WORK)/results/asap7/tme/$(ECO_VARIANT)
ECO_REPORTS  = $(FLOW_WORK)/reports/asap7/tme/$(ECO_VARIANT)
ECO_LOGS     = $(FLOW_WORK)/logs/asap7/tme/$(ECO_VARIANT)
ECO_RTL      = $(sort $(wildcard $(TME_ROOT)/rtl/*.sv))
ECO_THREADS  = 8
# Nets whose driver has less setup slack than the worst path's plus this
# margin (ps) take no new load. Empty: every net may be reused, and the
# cone report gives each reused net's slack. With 10 ps (r17), no net
# carried the function at 1.0's worst path, the cones were copied back
# to the SRAM outputs (24 cells), and the copies' paths missed setup by
# 302 ps and slew on 3 pins; the stage therefore reuses freely.
ECO_SLACK_MARGIN =

ORFS_ECO       = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) VERILOG_FILES='$(ECO_RTL)'
ORFS_ECO_ROUTE = $(ORFS_ROUTE) FLOW_VARIANT=$(ECO_VARIANT) VERILOG_FILES='$(ECO_RTL)'

PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
ECO_LEFS     = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,fakeram7_64x256 fakeram7_128x64 fakeram_256x128,$(PLATFORM_LEF)/$(macro).lef)
ECO_LIBERTY  = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib.gz)

.PHONY: eco-synth eco-patch eco-patch-equiv eco-route eco-final eco-gds

eco-synth: $(ECO_RESULTS)/1_2_yosys.v
eco-patch: $(ECO_RESULTS)/5_4_patched.odb
eco-route: $(ECO_RESULTS)/5_route.odb
eco-final: $(ECO_RESULTS)/6_final.odb
eco-gds: $(ECO_RESULTS)/6_final.gds

# Synthesis of the checkout's RTL with the base's settings. It follows
# the checksum of the RTL, not the files' dates.
$(ECO_BUILD)/rtl.md5: $(ECO_RTL)
	@test -n "$(BASE_PATCHES)" || { echo "eco: eco/ holds no patch"; exit 1; }
	mkdir -p $(@D)
	cat $(ECO_RTL) | md5sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_BUILD)/rtl.md5 $(TME_ROOT)/flow/config.mk
	$(ORFS_ECO) do-yosys-canonicalize do-yosys

# The base's synthesized netlist comes with its synthesis stage
$(BASE_RESULTS)/1_2_yosys.v: $(BASE_RESULTS)/1_synth.odb
	test -s $@

# The base's final database, the stage's starting point
$(ECO_RESULTS)/6_base.odb: $(BASE_RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	cp $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_base.odb
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_base.sdc
	cp $(BASE_RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt

# Setup slack of every driver pin of the base, so that the cone search keeps off
# the nets of the worst paths
$(ECO_RESULTS)/eco_slack.txt: $(ECO_RESULTS)/6_base.odb $(TME_ROOT)/flow/eco_slack.tcl
	rm -f $@
	$(ORFS_ECO_ROUTE) run RUN_SCRIPT=$(TME_ROOT)/flow/eco_slack.tcl RUN_LOG_NAME_STEM=5_4_slack \
		ECO_SLACK=$@ ECO_BASE_SPEF=$(BASE_RESULTS)/6_final.spef
	grep '^eco slack' $(ECO_LOGS)/5_4_slack.log
	test -s $@

# Changed registers and their cones
$(ECO_RESULTS)/eco_patch_commands.tcl: $(ECO_RESULTS)/1_2_yosys.v $(BASE_RESULTS)/1_2_yosys.v \
		$(ECO_RESULTS)/6_base.odb $(ECO_RESULTS)/eco_slack.txt $(TME_ROOT)/flow/eco_cones.py $(TME_ROOT)/flow/eco_cells.tcl
	ECO_DB=$(BASE_RESULTS)/6_final.odb ECO_CELLS=$(ECO_RESULTS)/base_cells.txt \
		openroad -exit -no_splash $(TME_ROOT)/flow/eco_cells.tcl > $(ECO_RESULTS)/base_cells.log 2>&1
	python3 $(TME_ROOT)/flow/eco_cones.py $(BASE_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v \
		$(ECO_RESULTS)/base_cells.txt --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) \
		--slack $(ECO_RESULTS)/eco_slack.txt $(if $(ECO_SLACK_MARGIN),--margin $(ECO_SLACK_MARGIN)) \
		-o $@ -r $(ECO_REPORTS)/eco_cones.txt
	cat $(ECO_REPORTS)/eco_cones.txt

# The cones into the database, dead gates out, new cells placed
$(ECO_RESULTS)/5_4_patched.odb: $(ECO_RESULTS)/eco_patch_commands.tcl $(ECO_RESULTS)/6_base.odb $(TME_ROOT)/flow/eco_patch.tcl
	rm -f $@
	$(ORFS_ECO_ROUTE) run RUN_SCRIPT=$(TME_ROOT)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=5_4_patch
	test -s $(ECO_RESULTS)/5_4_patched.odb && test -s $(ECO_RESULTS)/5_4_patched.def
	$(MAKE) --no-print-directory eco-patch-equiv || { rm -f $@; exit 1; }

# The cone search rests on simulation, so the patched netlist is proved
# equal to the resynthesized one before any routing.
eco-patch-equiv:
	$(SIGNOFF) run $(ECO_CONFIG) -j 2 --only equiv -D stage=5_4_patched --out build/signoff/eco_patch_equiv

# Only the changed nets are routed, every other net held as special
# metal with its patch rectangles; their wiring goes into the patched
# DEF. The router does not hold corner spacing against the held metal,
# so in up to three rounds the router's checker lists the markers on
# routed nets of the DEF (reports/.../eco_route_markers_N.txt, those
# found in two of three tilings) and flow/eco_corner_fix.py mends them
# on the routed nets (reports/.../eco_corner_fixes_N.txt). The checker
# runs again on the routed database and lists what is left for the
# sign-off to judge (eco_route_markers_final.txt; r17).
ECO_ROUTE_ARGS = $(ECO_RESULTS)/5_4_patched.def $(ECO_RESULTS)/eco_changed_nets.txt $(ECO_RESULTS)/eco_routed_nets.txt \
                 $(ECO_RESULTS)/5_4_changed_routed.def $(ECO_REPORTS)/5_4_route_drc.rpt $(ECO_THREADS) $(ECO_VARIANT)_cell $(ECO_LEFS)
# The first route stops at this iteration: a clean route of the changed
# nets took at most 5 (r15 to r17), and one that stalls keeps its count
# from the 4th on (r17).
ECO_ROUTE_FIRST_ITER = 16
ECO_ROUTE_SCRIPTS = $(addprefix $(TME_ROOT)/flow/,eco_route_changed.py eco_splice.py eco_corner_fix.py \
                      eco_read_def.tcl eco_route_check.tcl)

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_4_patched.odb $(ECO_ROUTE_SCRIPTS)
	rm -f $@ $(ECO_RESULTS)/5_4_changed_routed.def $(ECO_RESULTS)/5_4_spliced.def $(ECO_RESULTS)/5_4_routed.def \
		$(ECO_RESULTS)/5_4_mended*.def $(ECO_RESULTS)/eco_routed_nets.txt $(ECO_REPORTS)/eco_route_markers*.txt \
		$(ECO_REPORTS)/eco_corner_fixes*.txt
	rm -f $(ECO_REPORTS)/5_4_route_drc.rpt.hold $(ECO_LOGS)/5_4_route_changed_first.log
	status=0; ( time ECO_ROUTE_END_ITER=$(ECO_ROUTE_FIRST_ITER) openroad -python -no_splash -exit -threads $(ECO_THREADS) \
	    $(TME_ROOT)/flow/eco_route_changed.py $(ECO_ROUTE_ARGS) ) > $(ECO_LOGS)/5_4_route_changed.log 2>&1 || status=$$?; \
	if [ $$status = 3 ]; then \
	  grep -E '^(eco route|real)' $(ECO_LOGS)/5_4_route_changed.log; \
	  mv $(ECO_LOGS)/5_4_route_changed.log $(ECO_LOGS)/5_4_route_changed_first.log; \
	  echo "eco route: routed again with the nets of the violations held"; \
	  ( time ECO_ROUTE_HOLD=$(ECO_REPORTS)/5_4_route_drc.rpt.hold openroad -python -no_splash -exit -threads $(ECO_THREADS) \
	      $(TME_ROOT)/flow/eco_route_changed.py $(ECO_ROUTE_ARGS) ) > $(ECO_LOGS)/5_4_route_changed.log 2>&1 || status=$$?; \
	  [ $$status = 3 ] && status=1; \
	  grep -q '^eco route: 0 violations' $(ECO_LOGS)/5_4_route_changed.log && status=0; \
	fi; \
	if [ $$status != 0 ]; then tail -30 $(ECO_LOGS)/5_4_route_changed.log; exit 1; fi
	grep -E '^(eco route|real)' $(ECO_LOGS)/5_4_route_changed.log
	python3 $(TME_ROOT)/flow/eco_splice.py $(ECO_RESULTS)/5_4_patched.def $(ECO_RESULTS)/5_4_changed_routed.def \
	    $(ECO_RESULTS)/eco_routed_nets.txt $(ECO_RESULTS)/5_4_spliced.def
	cp $(ECO_RESULTS)/5_4_spliced.def $(ECO_RESULTS)/5_4_mended0.def
	set -e; for round in 1 2 3; do \
	  previous=$$((round - 1)); \
	  $(ORFS_ECO_ROUTE) run RUN_SCRIPT=$(TME_ROOT)/flow/eco_route_check.tcl RUN_LOG_NAME_STEM=5_5_route_check_$$round \
	    ECO_CHECK_DEF=$(ECO_RESULTS)/5_4_mended$$previous.def \
	    ECO_CHECK_REPORT=$(ECO_REPORTS)/5_5_eco_route_check_$$round.rpt \
	    ECO_CHECK_MARKERS=$(ECO_REPORTS)/eco_route_markers_$$round.txt > /dev/null; \
	  echo "round $$round: $$(grep '^eco route check' $(ECO_LOGS)/5_5_route_check_$$round.log)"; \
	  cp $(ECO_RESULTS)/5_4_mended$$previous.def $(ECO_RESULTS)/5_4_routed.def; \
	  if [ ! -s $(ECO_REPORTS)/eco_route_markers_$$round.txt ]; then break; fi; \
	  openroad -python -no_splash -exit $(TME_ROOT)/flow/eco_corner_fix.py $(ECO_RESULTS)/5_4_mended$$previous.def \
	    $(ECO_REPORTS)/eco_route_markers_$$round.txt $(ECO_RESULTS)/eco_routed_nets.txt \
	    $(ECO_RESULTS)/5_4_mended$$round.def $(ECO_REPORTS)/eco_corner_fixes_$$round.txt $(ECO_LEFS) \
	    > $(ECO_LOGS)/5_5_corner_fix_$$round.log 2>&1 || { tail -20 $(ECO_LOGS)/5_5_corner_fix_$$round.log; exit 1; }; \
	  echo "round $$round: $$(tail -1 $(ECO_REPORTS)/eco_corner_fixes_$$round.txt)"; \
	  cp $(ECO_RESULTS)/5_4_mended$$round.def $(ECO_RESULTS)/5_4_routed.def; \
	done
	$(ORFS_ECO_ROUTE) run RUN_SCRIPT=$(TME_ROOT)/flow/eco_read_def.tcl RUN_LOG_NAME_STEM=5_5_read_def
	$(ORFS_ECO_ROUTE) run RUN_SCRIPT=$(TME_ROOT)/flow/eco_route_check.tcl RUN_LOG_NAME_STEM=5_5_route_check \
	    ECO_CHECK_DEF= ECO_CHECK_REPORT=$(ECO_REPORTS)/5_5_eco_route_check.rpt \
	    ECO_CHECK_MARKERS=$(ECO_REPORTS)/eco_route_markers_final.txt > /dev/null
	grep '^eco route check' $(ECO_LOGS)/5_5_route_check.log
	@if [ -s $(ECO_REPORTS)/eco_route_markers_final.txt ]; then \
	  echo "eco route: markers left on routed nets, for the sign-off to judge:"; \
	  cat $(ECO_REPORTS)/eco_route_markers_final.txt; fi
	cp $(ECO_RESULTS)/6_base.sdc $(ECO_RESULTS)/5_route.sdc
	test -s $@

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	$(ORFS_ECO_ROUTE) do-finish

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS_ECO_ROUTE) do-gds

# ----------------------------------------------------------------------
# Sign-off, own checks and hand-off
# ----------------------------------------------------------------------
# make signoff, the own checks and make handoff read the ECO's final
# results (RELEASE_RESULTS in flow.mk) while eco/ holds patches.
