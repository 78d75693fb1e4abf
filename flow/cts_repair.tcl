# ======================================================================
# cts_repair.tcl    Scan chains along the tree, then repair
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc

set ::clock_tree_built 1
read_sdc $::env(TME_FLOW_SDC)

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# The new scan_in buffers, lockup latches and long port wires are placed
# and buffered before repair, so that hold repair sees the final links.

source $::env(TME_ROOT)/flow/scan_restitch.tcl
detailed_placement
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

report_clock_skew
report_tns
report_wns
report_worst_slack -min

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# Setup first, so that hold buffers go onto the final paths. Hold takes
# HOLD_SLACK_MARGIN and sees both corners.

repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/4_cts.odb
