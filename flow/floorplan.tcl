# ======================================================================
# floorplan.tcl    Die and core sized from the netlist area
# ======================================================================
# Runs before the stock floorplan step, which then takes DIE_AREA and
# CORE_AREA from here.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc master_area {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# ----------------------------------------------------------------------
# Netlist area
# ----------------------------------------------------------------------
# Every DFFHQN becomes the SDFH of its drive after floorplan, except the
# first stage of each synchronizer.

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master $dbu]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master $dbu]}]
    if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> drive suffix]
        && ![string match *sync_first* [$inst getName]]} {
        set twin [$db findMaster SDFH$drive$suffix]
        set scan_area [expr {$scan_area + [master_area $twin $dbu] - [master_area $master $dbu]}]
    }
}

set placed_area [expr {($cell_area + $scan_area) * $::env(TME_PLACED_GROWTH)}]
set core_area   [expr {($placed_area + $macro_area) / ($::env(TME_UTILIZATION) / 100.0)}]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
# Width on the site grid and height on whole rows, so the core stays 3:2.

set site_width 0.054
set row_height 0.270
set margin     $::env(CORE_MARGIN)

set width  [expr {sqrt($core_area * $::env(TME_ASPECT))}]
set height [expr {$width / $::env(TME_ASPECT)}]
set width  [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / $row_height) * $row_height}]
puts [format "tme floorplan: %.3f x %.3f um at %s%% of this netlist" $width $height $::env(TME_UTILIZATION)]

# The outline was frozen with the RTL (r09), so later netlists keep it
if {[info exists ::env(TME_CORE_WIDTH)]} {
    set width  $::env(TME_CORE_WIDTH)
    set height $::env(TME_CORE_HEIGHT)
}

set core_x1 [expr {$margin + $width}]
set core_y1 [expr {$margin + $height}]
set die_x1  [expr {$core_x1 + $margin}]
set die_y1  [expr {$core_y1 + $margin}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_x1 $core_y1]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 $die_x1 $die_y1]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "tme floorplan: cells %.0f um2, scan swap %.0f um2, macros %.0f um2" \
    $cell_area $scan_area $macro_area]
puts [format "tme floorplan: core %.3f x %.3f um for %.0f um2 placed" $width $height $placed_area]
