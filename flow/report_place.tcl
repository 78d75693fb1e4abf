# ======================================================================
# report_place.tcl    Figures of the placed block in one mode
# ======================================================================
# Reads the placed database at both corners with a mode's SDC and prints
# area, Vt mix, slack, the worst paths and a global-route overflow
# estimate. REPORT_SDC names the SDC (default: the func mode).

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(REPORT_DB)

set sdc [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "constraints/tme_func.sdc"}]
read_sdc $sdc
source $::env(TME_ROOT)/flow/parasitics.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Area and cells
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set cells 0
set slvt 0
set taps 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} { incr slvt }
        if {[string match SDFH* [$master getName]]} { incr flops }
    }
}

puts [format "core            %.2f x %.2f um (%.0f um2)" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "cells           %d (scan flops %d, taps %d more)" $cells $flops $taps]
puts [format "cell area       %.0f um2, macros %.0f um2, taps %.0f um2" $cell_area $macro_area $tap_area]
puts [format "utilization     %.1f%%" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts [format "SLVT share      %.1f%% of cells" [expr {100.0 * $slvt / $cells}]]

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold  [sta::worst_slack_scene $scene min]
    set tns   [sta::total_negative_slack_scene_cmd $scene max]
    puts [format "%-5s           setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
        $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}

report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1

# ----------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------

if {[info exists ::env(REPORT_ROUTE)] && $::env(REPORT_ROUTE)} {
    source $::env(PLATFORM_DIR)/fastroute.tcl
    global_route -allow_congestion -verbose
}
