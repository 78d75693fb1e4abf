# ======================================================================
# report_cts.tcl    Figures of the block after the clock tree
# ======================================================================

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(REPORT_DB)

set ::clock_tree_built 1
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
set used_area 0.0
set clock_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { incr clock_buffers }
    if {[string match hold* [$inst getName]]} { incr hold_buffers }
}

puts [format "cells           %d (clock buffers %d, hold buffers %d)" $cells $clock_buffers $hold_buffers]
puts [format "utilization     %.1f%%" [expr {100 * $used_area / $core_area}]]

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
}

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold  [sta::worst_slack_scene $scene min]
    set tns   [sta::total_negative_slack_scene_cmd $scene max]
    set hold_tns [sta::total_negative_slack_scene_cmd $scene min]
    puts [format "%-5s           setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
        $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] \
        [sta::time_sta_ui $hold] [sta::time_sta_ui $hold_tns]]
}

report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -format end -digits 1
report_checks -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -format end -digits 1
report_checks -scenes slow -path_delay max -fields {fanout cap slew} -digits 1
report_checks -scenes fast -path_delay min -fields {fanout cap slew} -digits 1
