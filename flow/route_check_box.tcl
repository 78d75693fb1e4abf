# ======================================================================
# route_check_box.tcl    Router's checker on one box of a database
# ======================================================================

read_db $::env(ROUTE_CHECK_DB)

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set box {}
foreach value $::env(ROUTE_CHECK_BOX) {
    lappend box [expr {round($value * $dbu)}]
}
set report $::env(ROUTE_CHECK_REPORT)
drt::check_drc -box $box -output_file $report

# The checker writes no report when it finds nothing, so the stamp
# tells a finished check from a lost one
close [open $report.done w]
