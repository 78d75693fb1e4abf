# ======================================================================
# Makefile    Build, test and sign-off targets of tme
# ======================================================================

SHELL        := /bin/bash
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
CONFIG        = signoff/tme.toml

.PHONY: all ci bench mutants early placed-checks model infra-test picture picture-routed clean signoff own-checks

all: bench place

include flow/flow.mk
-include model/model.mk
include tests/cases/infra.mk
include tests/cases/scan_shift.mk
include tests/cases/own_checks.mk
include tests/cases/test_power.mk
include flow/handoff.mk
include flow/eco_patch.mk
include flow/cells_by_unit.mk

# ----------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench \
		--out build/signoff/bench

# Coverage is judged from RTL freeze on
mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out build/signoff/mutants

# ----------------------------------------------------------------------
# Constraints and taps on the placed database
# ----------------------------------------------------------------------

early: $(FLOW_RESULTS)/3_place.odb
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_RESULTS)/3_place.odb \
		-D flow_variant=$(FLOW_VARIANT) --out build/signoff/early

# Legal placement, macros, supply connections, netlist structure and
# crossings, read from the placed database
placed-checks: $(FLOW_RESULTS)/3_place.odb
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only placement,macros,grid,structure,crossings \
		-D flow_variant=$(FLOW_VARIANT) -D stage=3_place --out build/signoff/placed

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# The block is rebuilt to GDS (while eco/ holds patches, the base and
# then the ECO stage, flow/eco_patch.mk). Every check of the command
# then runs on the release's final results, followed by the project's
# own checks. A failure of any part fails the
# target, but every part always runs.

OWN_CHECKS = scan-shift scan-shift-fault four-state four-state-fault slvt-share slvt-share-fault \
             power-pair power-pair-fault test-power test-power-fault hold-buffers hold-buffers-fault

# SIGNOFF_RECORD=--record renews runs/signoff.csv from this run
SIGNOFF_RECORD ?=

signoff: $(RELEASE_RESULTS)/6_final.gds
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/tme || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

ci: infra-test mutants place early placed-checks check-floorplan

clean:
	rm -rf build/*

# ----------------------------------------------------------------------
# Layout pictures for the README
# ----------------------------------------------------------------------

# PICTURE_RESULTS=DIR takes the placed database from another flow run,
# PICTURE_ROUTED the final one
PICTURE_RESULTS ?= $(FLOW_RESULTS)
PICTURE_ROUTED  ?= $(RELEASE_RESULTS)

picture: $(PICTURE_RESULTS)/3_place.odb
	mkdir -p build/picture
	openroad -python -no_splash -exit flow/picture_shapes.py $< build/picture/placed.shapes
	$(PYTHON_EXE) flow/picture.py placed build/picture/placed.shapes doc/images/tme_placed.png 1000

picture-routed: $(PICTURE_ROUTED)/6_final.odb
	mkdir -p build/picture
	openroad -python -no_splash -exit flow/picture_shapes.py $< build/picture/routed.shapes
	$(PYTHON_EXE) flow/picture.py routed build/picture/routed.shapes doc/images/tme_routed.png 1000
