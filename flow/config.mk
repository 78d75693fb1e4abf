# ======================================================================
# config.mk    ORFS settings for the flat tme block
# ======================================================================

export TME_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = tme
export DESIGN_NICKNAME = tme
export PLATFORM        = asap7

# ----------------------------------------------------------------------
# Sources and libraries
# ----------------------------------------------------------------------
export VERILOG_FILES      ?= $(sort $(wildcard $(TME_ROOT)/rtl/*.sv))
export SDC_FILE            = $(TME_ROOT)/constraints/tme_flow.sdc
export SYNTH_HDL_FRONTEND  = slang

# LVT gives the flops and the clock buffers; SLVT is kept under 28% of cells
export ASAP7_USE_VT        = LVT RVT SLVT

TME_MACROS                 = fakeram7_64x256 fakeram7_128x64 fakeram_256x128
export ADDITIONAL_LEFS     = $(foreach m,$(TME_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS     = $(foreach m,$(TME_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Synthesis maps at the slow corner; repair sees both
export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
export SYNTH_HIERARCHICAL     = 0
# FSM extraction is off, so every register keeps its RTL name and coding.
# It recoded u_post.list_same_index as one-hot, which the sign-off
# comparison with the RTL could not pair.
export SYNTH_ARGS             = -noabc -nofsm
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1176

# The pointers, wildcard list and map cache are flop arrays by design
export SYNTH_MEMORY_MAX_BITS  = 16384

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# floorplan.tcl sizes the core for TME_UTILIZATION from the synthesized area
# and the scan swap. TME_PLACED_GROWTH allows for the clock tree and the hold
# buffers on the macro inputs, so the placed block sits about 2 points lower.
# Since RTL freeze the core is fixed, TME_CORE_WIDTH by TME_CORE_HEIGHT,
# and the computed size is only reported. r09's outline (229.392 by
# 152.820 um) held 54.5% with 5,706 hold buffers; with the derived hold
# margin r12 placed 53.34% there, so the core is 4,218 sites wide instead
# of 4,248 (53.7% of r12's cells and macros, 1.4905:1). The height stays
# at 566 rows: the bucket and template macros stand on a 2.16 um step
# from the core's origin, and 563 rows left a 0.39 um M5 channel above
# them that the grid could not fill (PDN-0179).
export TME_UTILIZATION     = 54
export TME_ASPECT          = 1.5
export TME_PLACED_GROWTH   = 1.12
export CORE_MARGIN         = 2.16
export TME_CORE_WIDTH      = 227.772
export TME_CORE_HEIGHT     = 152.820

export PRE_FLOORPLAN_TCL   = $(TME_ROOT)/flow/floorplan.tcl
export FOOTPRINT_TCL       = $(TME_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(TME_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TME_ROOT)/flow/macros.tcl
export PDN_TCL             = $(TME_ROOT)/flow/pdn.tcl

export MACRO_PLACE_HALO    = 4 4
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
export LAYER_PARASITICS_FILE = $(TME_ROOT)/flow/parasitics.tcl
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TME_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TME_ROOT)/flow/place_repair.tcl
export TME_SCAN_CHAINS       = 16
export TME_CHAIN_FILE        = $(RESULTS_DIR)/scan_chains.txt

# ----------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------
# From the gap between the global route's estimate and the extraction
# after detailed routing: setup lost 32 ps (r09) and 39 ps (r05 to r08),
# hold lost 9 ps (r09). The derivation is in doc/specification.rst,
# section 16.
export SETUP_SLACK_MARGIN  = 40
export HOLD_SLACK_MARGIN   = 12
export TNS_END_PERCENT     = 100

# Slew repair aims 30% under the limit. In r12, 49 pins passed the
# estimate after global routing and exceeded 0.32 ns after extraction,
# by up to 1.41 times their estimate (u_complete's scan-enable tree and
# its neighbours); 1 - 1/1.41 = 29%. Derivation: doc/specification.rst,
# section 16.
export SLEW_MARGIN         = 30

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
