# ======================================================================
# flow.mk    ORFS stages of tme: synthesis to GDS
# ======================================================================

TME_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_CORES    = 8
FLOW_WORK     = $(TME_ROOT)/build/flow
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/tme/$(FLOW_VARIANT)
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/tme/$(FLOW_VARIANT)
# The release's final results: the ECO's while eco/ holds patches
ECO_VARIANT     ?= eco2
RELEASE_VARIANT  = $(if $(BASE_PATCHES),$(ECO_VARIANT),$(FLOW_VARIANT))
RELEASE_RESULTS  = $(FLOW_WORK)/results/asap7/tme/$(RELEASE_VARIANT)

# ----------------------------------------------------------------------
# Sources of the base layout
# ----------------------------------------------------------------------
# The checkout's rtl/ holds the release's RTL. While eco/ holds patches,
# the release is an ECO (eco_patch.mk) on the layout of the RTL before
# them: the flow lays out a copy of rtl/ with every patch applied in
# reverse, and synthesis follows the copy's checksum, not its date.
BASE_PATCHES = $(sort $(wildcard $(TME_ROOT)/eco/*.patch))
BASE_SOURCE  = $(FLOW_WORK)/base_src
RTL_NAMES    = $(notdir $(sort $(wildcard $(TME_ROOT)/rtl/*.sv)))

ifneq ($(BASE_PATCHES),)
FLOW_RTL      ?= $(addprefix $(BASE_SOURCE)/rtl/,$(RTL_NAMES))
FLOW_RTL_STAMP = $(BASE_SOURCE)/rtl.md5

$(FLOW_RTL_STAMP): $(sort $(wildcard $(TME_ROOT)/rtl/*.sv)) $(BASE_PATCHES)
	rm -rf $(BASE_SOURCE)/new
	mkdir -p $(BASE_SOURCE)/new
	cp -r $(TME_ROOT)/rtl $(BASE_SOURCE)/new/
	for patch in $$(printf '%s\n' $(BASE_PATCHES) | sort -r); do \
	  patch -R -p1 --no-backup-if-mismatch -s -d $(BASE_SOURCE)/new < $$patch || exit 1; \
	done
	cd $(BASE_SOURCE)/new && cat $(addprefix rtl/,$(RTL_NAMES)) | md5sum > rtl.md5
	if cmp -s $(BASE_SOURCE)/new/rtl.md5 $@; then rm -rf $(BASE_SOURCE)/new; \
	else rm -rf $(BASE_SOURCE)/rtl; mv $(BASE_SOURCE)/new/rtl $(BASE_SOURCE)/rtl; \
	  mv $(BASE_SOURCE)/new/rtl.md5 $@; rm -rf $(BASE_SOURCE)/new; fi
else
FLOW_RTL      ?= $(sort $(wildcard $(TME_ROOT)/rtl/*.sv))
FLOW_RTL_STAMP = $(FLOW_RTL)
endif

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(TME_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TME_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_CORES) \
	VERILOG_FILES='$(FLOW_RTL)' \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------
# Each stage writes its database and reruns when its inputs or hooks change.

.PHONY: synth floorplan place cts grt route final gds check-floorplan

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RTL_STAMP) $(TME_ROOT)/flow/config.mk
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Synthesis takes only the clock period from the SDC, so a new SDC
# restarts at the floorplan, which reads the copy beside the netlist.
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb \
		$(wildcard $(TME_ROOT)/constraints/*) \
		$(addprefix $(TME_ROOT)/flow/,floorplan.tcl macros.tcl pins.tcl pdn.tcl scan_swap.tcl scan_clock.tcl)
	cp $(TME_ROOT)/constraints/tme_flow.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb \
		$(addprefix $(TME_ROOT)/flow/,scan_stitch.tcl scan_clock.tcl parasitics.tcl place_repair.tcl)
	$(ORFS) do-place

# The tree and the routing take their settings from cts.mk, which adds
# to config.mk, so editing them leaves the placed database standing.
ORFS_CTS = $(ORFS) DESIGN_CONFIG=$(TME_ROOT)/flow/cts.mk
ORFS_ROUTE = $(ORFS) DESIGN_CONFIG=$(TME_ROOT)/flow/route.mk

# The tree's stage writes 4_1_cts.odb; the chains are stitched again
# along it and the design repaired in a session of its own.
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb \
		$(addprefix $(TME_ROOT)/flow/,cts.mk cts_pre.tcl cts_post.tcl cts_repair.tcl scan_restitch.tcl scan_clock.tcl)
	$(ORFS_CTS) do-cts
	rm -f $@
	$(ORFS_CTS) run RUN_SCRIPT=$(TME_ROOT)/flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair
	test -s $@

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb
	$(ORFS_CTS) do-grt

# Detailed routing, antenna repair and filler cells
$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb $(TME_ROOT)/flow/route.mk
	$(ORFS_ROUTE) do-5_2_route do-5_3_fillcell

# Setup, slew and hold repair on the routed database, in a stage of its
# own so that 5_3_fillcell.odb stays the flow's route. The flow's run
# target returns the status of its log pipe, so the files are the
# verdict. The repair (eco.tcl) leaves the changed nets unrouted; each
# route session (eco_route.tcl) either writes 5_4_eco.odb or stops on a
# pin without access point (DRT-1231), whose pin is added to the list
# for the next session, at most TME_ECO_ROUTE_SESSIONS sessions. The
# router's checker then reads the saved database afresh.
TME_ECO_ROUTE_SESSIONS ?= 6
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/tme/$(FLOW_VARIANT)

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb \
		$(addprefix $(TME_ROOT)/flow/,eco_extract.tcl eco.tcl eco_route.tcl eco_check.tcl \
		  route_check.tcl route_check_box.tcl route.mk)
	rm -f $@ $(FLOW_RESULTS)/5_4_eco*.sdc $(FLOW_RESULTS)/5_4_eco_start.spef \
		$(FLOW_RESULTS)/5_4_eco_repaired.odb $(FLOW_RESULTS)/5_4_eco_changed_nets.txt \
		$(FLOW_RESULTS)/5_4_eco_access_pins.txt $(FLOW_REPORTS)/5_5_eco_check.txt
	$(ORFS_ROUTE) run RUN_SCRIPT=$(TME_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	test -s $(FLOW_RESULTS)/5_4_eco_start.spef
	$(ORFS_ROUTE) run RUN_SCRIPT=$(TME_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $(FLOW_RESULTS)/5_4_eco_repaired.odb && test -s $(FLOW_RESULTS)/5_4_eco_repaired.sdc
	touch $(FLOW_RESULTS)/5_4_eco_access_pins.txt
	for session in $$(seq 1 $(TME_ECO_ROUTE_SESSIONS)); do \
	  $(ORFS_ROUTE) run RUN_SCRIPT=$(TME_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$$session; \
	  test -s $@ && break; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' \
	    $(FLOW_LOGS)/5_4_eco_route_$$session.log | head -1); \
	  test -n "$$pin" || { echo "eco route: session $$session ended without a database or DRT-1231"; exit 1; }; \
	  if grep -qxF "$$pin" $(FLOW_RESULTS)/5_4_eco_access_pins.txt; then \
	    echo "eco route: $$pin has no access point again"; exit 1; fi; \
	  echo "$$pin" >> $(FLOW_RESULTS)/5_4_eco_access_pins.txt; \
	done
	test -s $@ && test -s $(FLOW_RESULTS)/5_4_eco.sdc
	$(ORFS_ROUTE) run RUN_SCRIPT=$(TME_ROOT)/flow/eco_check.tcl RUN_LOG_NAME_STEM=5_5_eco_check
	grep -qx "markers 0" $(FLOW_REPORTS)/5_5_eco_check.txt || { rm -f $@; exit 1; }

# The ECO's route does not complete in time: on r12's routed database
# (flow scripts of commit 883d63d), the first route session of the 204
# changed nets ran its first two passes over the whole block in 28
# minutes (2,516, then 927 violations) and stopped on DRT-1231 at
# u_ingress.s1_desc[107]/D, a net that the repair had not touched; each
# further session would cost as much again. A route of every wire lost
# 44 ps of the repair (r12). So TME_ECO = 0 takes the flow's own route,
# which the global route's margins (config.mk) must bring to sign-off.
TME_ECO ?= 0

ifeq ($(TME_ECO),1)
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_4_eco.odb
	cp $< $@
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_route.sdc
else
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_4_swap.odb
	cp $< $@
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc
endif

# Drivers of nets near the slew limit take the SLVT flavour of their
# size on the routed database, with no new wiring (flow/slew_swap.tcl).
# The margin (%) covers the gap between the flow's extraction and the
# sign-off's.
TME_SWAP_SLEW_MARGIN ?= 3

$(FLOW_RESULTS)/5_4_swap.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(addprefix $(TME_ROOT)/flow/,eco_extract.tcl slew_swap.tcl)
	rm -f $@ $(FLOW_RESULTS)/5_4_eco_start.spef
	$(ORFS_ROUTE) run RUN_SCRIPT=$(TME_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_swap_extract
	test -s $(FLOW_RESULTS)/5_4_eco_start.spef
	$(ORFS_ROUTE) run RUN_SCRIPT=$(TME_ROOT)/flow/slew_swap.tcl RUN_LOG_NAME_STEM=5_4_swap \
		TME_SWAP_SLEW_MARGIN=$(TME_SWAP_SLEW_MARGIN)
	grep '^swap: ' $(FLOW_LOGS)/5_4_swap.log
	grep -q '^swap: 0 pins over the Liberty limit after' $(FLOW_LOGS)/5_4_swap.log
	test -s $@

# The final database, netlist, DEF and extraction, then the stream
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(ORFS_ROUTE) do-finish

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS_ROUTE) do-gds

# ----------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------
# These run in the flow's own environment, so they see its settings.

.PHONY: place-report cts-report hold-report scan-links shift-report gather-report route-check-fault bumps

place-report: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(TME_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=place_report \
		REPORT_DB=$(FLOW_RESULTS)/3_place.odb REPORT_ROUTE=1

cts-report: $(FLOW_RESULTS)/4_cts.odb
	$(ORFS_CTS) run RUN_SCRIPT=$(TME_ROOT)/flow/report_cts.tcl RUN_LOG_NAME_STEM=cts_report \
		REPORT_DB=$(FLOW_RESULTS)/4_cts.odb

# Hold buffers on scan links by cause, and sample paths, after the tree
scan-links: $(FLOW_RESULTS)/4_cts.odb
	$(ORFS_CTS) run RUN_SCRIPT=$(TME_ROOT)/flow/report_scan_links.tcl RUN_LOG_NAME_STEM=scan_links \
		REPORT_DB=$(FLOW_RESULTS)/4_cts.odb REPORT_LINKS=$(FLOW_REPORTS)/scan_links.txt
	grep '^scan links' $(FLOW_LOGS)/scan_links.log

# Gather path from the arrival banks to the stored pointer, and where
# each unit's registers sit, on the final database with the sign-off
# command's SS extraction
GATHER_SPEF ?= build/signoff/tme/parasitics/SS.spef

gather-report:
	test -s $(RELEASE_RESULTS)/6_final.odb
	test -s $(GATHER_SPEF)
	$(ORFS_CTS) run RUN_SCRIPT=$(TME_ROOT)/flow/report_gather.tcl RUN_LOG_NAME_STEM=gather_report \
		REPORT_DB=$(RELEASE_RESULTS)/6_final.odb REPORT_SPEF=$(abspath $(GATHER_SPEF))
	grep -E '^(unit centre|Startpoint|Endpoint| *-?[0-9.]+ +slack)' $(FLOW_LOGS)/gather_report.log

# Scan links between clk and ring_clk, and scan_en, in shift at SS and
# FF on the final database. SHIFT_SDC_ROOT may name a checkout of other
# constraints to time the same layout with. The database is never
# rebuilt for the report.
SHIFT_SPEF_DIR ?= build/signoff/tme/parasitics
SHIFT_SDC_ROOT ?= $(TME_ROOT)
SHIFT_STEM     ?= shift_report

shift-report:
	test -s $(RELEASE_RESULTS)/6_final.odb
	@set -e; for corner in SS FF; do \
	  test -s $(SHIFT_SPEF_DIR)/$$corner.spef; \
	  $(ORFS_CTS) run RUN_SCRIPT=$(TME_ROOT)/flow/report_shift.tcl RUN_LOG_NAME_STEM=$(SHIFT_STEM)_$$corner \
	    REPORT_DB=$(RELEASE_RESULTS)/6_final.odb REPORT_CORNER=$$corner \
	    REPORT_SPEF=$(abspath $(SHIFT_SPEF_DIR))/$$corner.spef REPORT_SDC_ROOT=$(SHIFT_SDC_ROOT) >/dev/null; \
	  grep '^shift ' $(FLOW_LOGS)/$(SHIFT_STEM)_$$corner.log; \
	  grep -q "^shift $$corner done" $(FLOW_LOGS)/$(SHIFT_STEM)_$$corner.log; \
	done

# The ECO's route check must find the patches that extraction drops
route-check-fault: $(FLOW_RESULTS)/5_route.odb
	$(ORFS_ROUTE) run RUN_SCRIPT=$(TME_ROOT)/tests/cases/route_check_fault.tcl \
		RUN_LOG_NAME_STEM=route_check_fault
	grep -q "route_check_fault: .* markers confirmed, as expected" \
		$(FLOW_WORK)/logs/asap7/tme/$(FLOW_VARIANT)/route_check_fault.log

# Hold buffers after the tree's repair and in the final database
hold-report:
	test -s $(FLOW_RESULTS)/4_cts.odb && test -s $(RELEASE_RESULTS)/6_final.odb
	REPORT_DB=$(FLOW_RESULTS)/4_cts.odb openroad -exit -no_splash $(TME_ROOT)/flow/report_hold.tcl
	REPORT_DB=$(RELEASE_RESULTS)/6_final.odb openroad -exit -no_splash $(TME_ROOT)/flow/report_hold.tcl

# Feed points for the [power] table of signoff/implementation.toml
bumps: $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) run RUN_SCRIPT=$(TME_ROOT)/flow/bumps.tcl RUN_LOG_NAME_STEM=bumps \
		BUMP_DB=$(FLOW_RESULTS)/2_floorplan.odb

# The second run moves a pin in memory, the third an SRAM off the M4
# tracks, and both must fail.
check-floorplan: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(TME_ROOT)/tests/cases/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_DB=$(FLOW_RESULTS)/3_place.odb
	! $(ORFS) run RUN_SCRIPT=$(TME_ROOT)/tests/cases/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_fault \
		CHECK_DB=$(FLOW_RESULTS)/3_place.odb CHECK_FAULT=pin
	! $(ORFS) run RUN_SCRIPT=$(TME_ROOT)/tests/cases/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_track \
		CHECK_DB=$(FLOW_RESULTS)/3_place.odb CHECK_FAULT=track
