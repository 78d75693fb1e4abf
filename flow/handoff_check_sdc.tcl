# ======================================================================
# handoff_check_sdc.tcl    Written mode SDC against the netlist
# ======================================================================
# Reads one written SDC onto the hand-off netlist and parasitics at both
# corners. It must name only objects that exist and give the worst setup
# and hold slacks that the source SDC gave on the routed database, read
# in the same order.

set views $::env(HANDOFF_DIR)
set mode  $::env(HANDOFF_MODE)
set failures 0

# The first few items of a list, for a verdict line
proc sample {items} {
    if {![llength $items]} { return "" }
    return " ([llength $items]: [join [lrange $items 0 3] {, }])"
}

proc verdict {ok text} {
    upvar failures failures
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
define_corners ss ff
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner ss $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner ff $lib }
read_verilog $views/tme.v
link_design tme
foreach corner {ss ff} { read_spef -corner $corner $views/tme_$corner.spef }

# ----------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------

sta::redirect_string_begin
set failed [catch {read_sdc $views/tme_$mode.sdc} message]
set text [sta::redirect_string_end]
set complaints {}
foreach line [split $text "\n"] {
    if {[regexp {^(\[)?(WARNING|ERROR|Warning|Error)} $line]} { lappend complaints $line }
}
if {$failed} { lappend complaints $message }
verdict [expr {![llength $complaints]}] "tme_$mode.sdc reads without complaint[sample $complaints]"
foreach corner {ss ff} { read_spef -corner $corner $views/tme_$corner.spef }

set clocks {}
foreach clock [all_clocks] {
    if {[$clock is_propagated]} { lappend clocks [get_name $clock] }
}
verdict [expr {[lsort $clocks] eq {clk ring_clk tck}}] "propagated clocks: [lsort $clocks]"

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

set record [open $::env(HANDOFF_WORK)/tme_$mode.slack]
set corners 0
while {[gets $record line] >= 0} {
    incr corners
    lassign $line corner setup hold
    set scene [sta::find_scene $corner]
    set written_setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set written_hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    verdict [expr {abs($written_setup - $setup) < 0.01 && abs($written_hold - $hold) < 0.01}] \
        [format "%s %s: setup %.3f ps, hold %.3f ps, as from the source SDC (%.3f, %.3f)" \
            $mode $corner $written_setup $written_hold $setup $hold]
}
close $record
verdict [expr {$corners == 2}] "slacks of the source SDC recorded at $corners corners"

if {$failures} {
    puts "handoff_check_sdc: $mode, $failures failed"
    exit 1
}
puts "handoff_check_sdc: $mode, all passed"
