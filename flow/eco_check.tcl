# ======================================================================
# eco_check.tcl    Router's checker on the saved ECO database
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TME_ROOT)/flow/route_check.tcl
load_design 5_4_eco.odb 5_4_eco.sdc

set report $::env(REPORTS_DIR)/5_5_eco_check.rpt
file delete -force $report
drt::check_drc -output_file $report
set confirmed [route_check $report 6.0]

set summary [open $::env(REPORTS_DIR)/5_5_eco_check.txt w]
puts $summary "markers [llength $confirmed]"
foreach marker $confirmed {
    puts $summary $marker
}
close $summary
