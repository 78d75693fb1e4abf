# ======================================================================
# route_check_fault.tcl    ECO route check on a database without patches
# ======================================================================

# Extraction drops the router's patches, so the check must then find
# markers; the run fails when it finds none. It reads the routed
# database that goes to the final stage, with or without the ECO.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TME_ROOT)/flow/route_check.tcl
load_design 5_route.odb 5_route.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
set database $::env(RESULTS_DIR)/route_check_fault.odb
write_db $database

set confirmed [route_check $database $::env(REPORTS_DIR)/route_check_fault 4 3 2 4]
file delete $database
if {[llength $confirmed] == 0} {
    error "route_check_fault: no marker confirmed on the database without patches"
}
puts "route_check_fault: [llength $confirmed] markers confirmed, as expected"
