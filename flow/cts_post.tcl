# ======================================================================
# cts_post.tcl    SRAM clocks, tree constraints and repair
# ======================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------
# Each SRAM joins the leaf net of the nearest flop whose clock comes
# from its old net through tree buffers only, so never a gated branch.

proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return [$net getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set leaves {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    lassign [$pin getAvgXY] found x y
    lappend leaves [list $x $y $net]
}

foreach entry $::sram_clock_pins {
    lassign $entry pin root
    lassign [$pin getAvgXY] found sram_x sram_y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf x y net
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$distance >= $best_distance} continue
        if {[tree_root $net] ne $root} continue
        set best $net
        set best_distance $distance
    }
    if {$best eq ""} {
        error "no leaf of $root for [[$pin getInst] getName]"
    }
    $pin connect $best
    puts [format "cts_post: %-22s on %-28s %6.1f um" [[$pin getInst] getName] \
        [$best getName] [expr {$best_distance / 1000.0}]]
}

# ----------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(TME_FLOW_SDC)
estimate_parasitics -placement

report_clock_skew
report_tns
report_wns
report_worst_slack -min

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# Setup first, so that hold buffers go onto the final paths. Hold takes
# HOLD_SLACK_MARGIN and sees both corners.

repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
