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
# Leaf arrivals for the scan chains
# ----------------------------------------------------------------------
# Clock arrival at FF of each leaf net that clocks scan flops, read at
# one flop's SI while the placement's chains still time it. The chains
# are stitched again, and the design repaired, in a session of its own
# (cts_repair.tcl): net edits after a parasitic estimate left the
# estimator inconsistent (EST-0104) and crashed repair_design.

set ::clock_tree_built 1
read_sdc $::env(TME_FLOW_SDC)
estimate_parasitics -placement

set arrivals [open $::env(TME_LEAF_ARRIVALS) w]
set leaves_read 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {[info exists leaf_read([$leaf getName])]} continue
    set ends [find_timing_paths -path_delay min -to [get_pins [$inst getName]/SI] -scene fast]
    if {![llength $ends]} { error "cts_post: no timed SI on leaf [$leaf getName]" }
    set leaf_read([$leaf getName]) 1
    puts $arrivals [list [$leaf getName] [[lindex $ends 0] target_clk_delay]]
    incr leaves_read
}
close $arrivals
puts "cts_post: clock arrival of $leaves_read scan leaves in $::env(TME_LEAF_ARRIVALS)"
