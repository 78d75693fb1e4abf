# ======================================================================
# eco_route_check.tcl    Router's checker around the ECO's routed nets
# ======================================================================
# The changed-net route sees the held nets as special metal, and the
# router does not hold corner spacing against special shapes (r15, r16).
# The routed layout is therefore checked around the routed nets, and
# every marker that involves one of them is written out with its nets:
# once on the spliced DEF, for flow/eco_corner_fix.py, and once on the
# routed database, where any marker left stops the stage.
#
# Environment: ECO_CHECK_DEF (a DEF to read with the flow's LEFs; else
# RESULTS_DIR/5_route.odb), ECO_CHECK_REPORT, ECO_CHECK_MARKERS.

if {[info exists ::env(ECO_CHECK_DEF)] && $::env(ECO_CHECK_DEF) ne ""} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
    read_def $::env(ECO_CHECK_DEF)
} else {
    read_db $::env(RESULTS_DIR)/5_route.odb
}
set block [ord::get_db_block]

set list [open $::env(RESULTS_DIR)/eco_routed_nets.txt]
set changed [split [string trim [read $list]] "\n"]
close $list

# Area around the routed nets' cells; wires can reach past the cells,
# so the margin is 10 um
set margin [expr {[$block getDbUnitsPerMicron] * 10}]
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
# The checker works in gcell tiles. A marker on a tile's edge can be
# missed in one tiling, and a shape cut by a tile's edge can show a
# marker that is not there (r17: one marker that the sign-off's tiles
# found and the flow's grid did not, and five in the flow's grid that
# no other tiling showed). The check runs in tiles of 13.1/7, 17/7 and
# 21/7 um from the die's corner, as the sign-off's routing check does,
# and a marker counts when two of the three tilings find it.
set report $::env(ECO_CHECK_REPORT)
if {[$block getGCellGrid] eq "NULL"} { odb::dbGCellGrid_create $block }
set grid [$block getGCellGrid]
set die [$block getDieArea]
set text ""
set tilings {13.1 17 21}
foreach tile $tilings {
    set step [expr {int($tile * [$block getDbUnitsPerMicron] / 7)}]
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
    drt::check_drc -box $area -output_file $report.$tile -marker_name eco_$tile
    set f [open $report.$tile]
    set texts($tile) [read $f]
    close $f
    append text $texts($tile)
}
set f [open $report w]
puts -nonewline $f $text
close $f

# Markers with a routed net among their sources
set changed_set [dict create]
foreach name $changed { dict set changed_set $name 1 }
set out [open $::env(ECO_CHECK_MARKERS) w]
set count 0
set total 0
foreach tile $tilings {
  array unset here
  foreach {all type sources x1 y1 x2 y2 layer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\tsrcs: ([^\n]*)\n\tbbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $texts($tile)] {
    incr total
    set nets [lmap source $sources { string map {net: ""} $source }]
    set hit 0
    foreach net $nets {
        if {[dict exists $changed_set $net]} { set hit 1 }
    }
    if {!$hit} continue
    set line "$layer $x1 $y1 $x2 $y2 [string map {" " _} $type] [join $nets ,]"
    if {[info exists here($line)]} continue
    set here($line) 1
    incr seen($line)
    if {$seen($line) != 2} continue
    puts $out $line
    incr count
  }
}
close $out
# Every marker of the report must have been read
set listed [regexp -all {violation type:} $text]
if {$listed != $total} { error "eco route check: $total of $listed markers parsed" }
puts "eco route check: $count markers on routed nets found in two of three tilings ($total markers in all)"
