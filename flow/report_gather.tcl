# ======================================================================
# report_gather.tcl    Gather path and unit positions on the final block
# ======================================================================
# The gather path runs from the four arrival banks through stage B of the
# arrival unit and the completion unit's find-first-zero to the stored
# pointer. Timed at SS in func mode with the sign-off command's SS
# extraction.

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc constraints/tme_func.sdc
read_spef $::env(REPORT_SPEF)

report_checks -path_delay max -from [get_cells {u_arrival*.u_macro}] -to [get_cells {u_complete.store_pointer*}] \
    -format full -digits 1 -fields {fanout cap}

# ----------------------------------------------------------------------
# Unit positions
# ----------------------------------------------------------------------
# Centre of the named registers of each unit, and of the bank macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} continue
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set unit "$unit macro"
    } elseif {![llength [$inst findITerm CLK]] || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend points $unit [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
foreach unit [lsort [dict keys $points]] {
    set xs [lmap point [dict get $points $unit] { lindex $point 0 }]
    set ys [lmap point [dict get $points $unit] { lindex $point 1 }]
    set count [llength $xs]
    puts [format "unit centre  %-22s %5d cells  x %6.1f  y %6.1f um" $unit $count \
        [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
}
