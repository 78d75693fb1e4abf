# ======================================================================
# eco_route_check.tcl    Router's checker around the ECO's changed nets
# ======================================================================
# The changed-net route sees the held nets as special metal, and the
# router does not hold corner spacing against special shapes (run r15).
# The routed database is therefore checked around the routed nets, and
# every marker that involves one of them is written out with its nets.

read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

set list [open $::env(RESULTS_DIR)/eco_routed_nets.txt]
set changed [split [string trim [read $list]] "\n"]
close $list

# Area around the routed nets' cells
set margin [expr {[$block getDbUnitsPerMicron] * 2}]
set xs {}
set ys {}
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco route check: no net $name" }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
              [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set report $::env(REPORTS_DIR)/5_5_eco_route_check.rpt
drt::check_drc -box $area -output_file $report -marker_name eco

# Markers with a changed net among their sources
set changed_set [dict create]
foreach name $changed { dict set changed_set $name 1 }
set f [open $report]
set text [read $f]
close $f
set out [open $::env(REPORTS_DIR)/eco_route_markers.txt w]
set count 0
set total 0
foreach {all type sources x1 y1 x2 y2 layer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\tsrcs: ([^\n]*)\n\tbbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    incr total
    set nets [lmap source $sources { string map {net: ""} $source }]
    set hit 0
    foreach net $nets {
        if {[dict exists $changed_set $net]} { set hit 1 }
    }
    if {!$hit} continue
    puts $out "$layer $x1 $y1 $x2 $y2 [string map {" " _} $type] [join $nets ,]"
    incr count
}
close $out
puts "eco route check: $count of $total markers in the area involve a changed net"
