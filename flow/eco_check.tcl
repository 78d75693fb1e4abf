# ======================================================================
# eco_check.tcl    Router's checker on the saved ECO database
# ======================================================================

source $::env(TME_ROOT)/flow/route_check.tcl

set confirmed [route_check $::env(RESULTS_DIR)/5_4_eco.odb $::env(REPORTS_DIR)/5_5_eco_check \
                   4 3 2 4]

set summary [open $::env(REPORTS_DIR)/5_5_eco_check.txt w]
puts $summary "markers [llength $confirmed]"
foreach marker $confirmed {
    puts $summary $marker
}
close $summary
