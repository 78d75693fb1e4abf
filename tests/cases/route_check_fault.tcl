# ======================================================================
# route_check_fault.tcl    ECO route check on a database without patches
# ======================================================================

# Extraction drops the router's patches, so the check must then find
# confirmed markers; the run fails when it finds none.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TME_ROOT)/flow/route_check.tcl
load_design 5_4_eco.odb 5_4_eco.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)

set report $::env(REPORTS_DIR)/route_check_fault.rpt
file delete -force $report
drt::check_drc -output_file $report
set confirmed [route_check $report 6.0 5]
if {[llength $confirmed] == 0} {
    error "route_check_fault: no marker confirmed on the database without patches"
}
puts "route_check_fault: [llength $confirmed] markers confirmed, as expected"
