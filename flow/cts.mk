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
