# ======================================================================
# cts.mk    Settings of tme from the clock tree on
# ======================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# These stay out of config.mk, which synthesis lists as an input, so
# that a change here restarts at the tree and leaves the placement.
# Clock wires take M5's resistance from parasitics.tcl.

export CTS_BUF_LIST            = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL             = $(TME_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL            = $(TME_ROOT)/flow/cts_post.tcl

# Port budgets count from the built tree, so cts_post.tcl reads the
# SDC again before it repairs. The flow unsets SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING  = 1
export TME_FLOW_SDC            = $(TME_ROOT)/constraints/tme_flow.sdc
export TME_LEAF_ARRIVALS       = $(RESULTS_DIR)/4_1_leaf_arrivals.txt

# ----------------------------------------------------------------------
# Setup margin from the tree on
# ----------------------------------------------------------------------
# The repairs after the tree and after global routing take the largest
# gap measured between the global route's estimate and the extraction
# after detailed routing, rounded up: 46 ps in r20 (+39.3 ps estimated,
# -6.7 ps extracted). Derivation: doc/specification.rst, section 16.1.
# The floorplan's sizing keeps config.mk's 40 ps, so the placement stands.
export SETUP_SLACK_MARGIN = 50

# ----------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------
# The platform bars every xp cell to ease congestion. The HB delay cells
# are freed from the tree on, so that hold repair on the scan paths uses
# one delay cell where it would string several buffers.

TME_HOLD_CELLS_FREE = *x1p*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* \
	A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* \
	NAND*xp*_ASAP7* NOR*xp*_ASAP7* O2A1O1I*xp*_ASAP7* OAI*xp*_ASAP7* \
	XNOR2xp*_ASAP7* XOR2xp*_ASAP7*
override DONT_USE_CELLS := $(TME_HOLD_CELLS_FREE)
export DONT_USE_CELLS
