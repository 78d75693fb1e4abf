# ======================================================================
# place_repair.tcl    Setup repair on the legal placement
# ======================================================================
# Ideal clocks still, so hold waits for the tree. The margin covers what
# legalization takes back.

estimate_parasitics -placement
repair_timing_helper -setup -setup_margin 20
detailed_placement
check_placement
estimate_parasitics -placement
report_tns
report_wns

# Buffers from repair_design and repair_timing have no supply yet
global_connect
