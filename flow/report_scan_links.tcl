# ======================================================================
# report_scan_links.tcl    Hold buffers on scan links by cause
# ======================================================================
# A scan link runs from a flop's QN (or a lockup latch, or the scan_in
# buffer) to the next flop's SI, through any hold buffers. A buffered
# link whose two ends hang on different leaf nets of the tree is a skew
# link, one within a leaf a short link. Timing at FF gives each
# buffered link's skew and hold time, with the flow's SDC that hold
# repair read. Shift mode holds test mode at 1, and OpenSTA passes no
# edge through a clock gate whose SE is held at 1, so the gated flops
# would go untimed there.

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(REPORT_DB)

set ::clock_tree_built 1
read_sdc constraints/tme_flow.sdc
source $::env(TME_ROOT)/flow/parasitics.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set out [open $::env(REPORT_LINKS) w]

proc driver_of {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc leaf_of {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} { return NULL }
    return [$clock getNet]
}

# Clock arrival at each scan flop, late at FF, read at its own SI
proc clock_arrival {inst} {
    global arrival_cache
    set name [$inst getName]
    if {![info exists arrival_cache($name)]} {
        set ends [find_timing_paths -path_delay min -to [get_pins $name/SI] -scene fast]
        set arrival_cache($name) [expr {[llength $ends] ? [[lindex $ends 0] target_clk_delay] : ""}]
    }
    return $arrival_cache($name)
}

# Tree buffers from the root down to a clock pin's net
proc tree_path {net} {
    set path {}
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set path [linsert $path 0 [$inst getName]]
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $path
}

# Tree levels of the capture path below the last buffer shared with the launch path
proc levels_apart {launch capture} {
    set launch_path [tree_path [leaf_of $launch]]
    set capture_path [tree_path [leaf_of $capture]]
    set common 0
    while {$common < [llength $launch_path] && [lindex $launch_path $common] eq [lindex $capture_path $common]} {
        incr common
    }
    expr {[llength $capture_path] - $common}
}

# ----------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------

set links 0
set counts [dict create]
set samples [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    set net [$si getNet]
    set driver [driver_of $net]
    set buffers 0
    while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
        incr buffers
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [driver_of $net]
    }
    incr links
    if {$driver eq "NULL"} {
        set class port
    } else {
        set launch [$driver getInst]
        set launch_leaf [leaf_of $launch]
        if {![string match SDFH* [[$launch getMaster] getName]]} {
            set class lockup_or_input
        } elseif {$launch_leaf eq [leaf_of $inst]} {
            set class short
        } else {
            set class skew
        }
    }
    dict incr counts "$class links"
    if {$buffers == 0} continue
    dict incr counts "$class buffered"
    dict incr counts "$class buffers" $buffers

    # Timing of the buffered link at FF. A path end is read before the
    # next search, which frees it.
    set ends [find_timing_paths -path_delay min -to [get_pins [$inst getName]/SI] -scene fast]
    if {![llength $ends]} {
        puts $out "[$inst getName] $class buffers $buffers untimed"
        dict incr counts "$class untimed"
        continue
    }
    set end [lindex $ends 0]
    set capture_latency [$end target_clk_delay]
    set slack [$end slack]
    set hold [$end margin]
    set launch_latency $capture_latency
    if {$class ne "lockup_or_input" && $class ne "port"} {
        set launch_latency [clock_arrival $launch]
    }
    if {$launch_latency eq ""} {
        puts $out "[$inst getName] $class buffers $buffers launch clock untimed"
        dict incr counts "$class untimed"
        continue
    }
    set skew [expr {$capture_latency - $launch_latency}]
    set apart [expr {$class eq "skew" ? [levels_apart $launch $inst] : 0}]
    dict incr counts "$class apart $apart"
    puts $out [format "%-44s %-15s buffers %d  slack %6.1f  launch %6.1f  capture %6.1f  skew %6.1f  hold %5.1f  apart %d" \
        [$inst getName] $class $buffers [expr {$slack * 1e12}] [expr {$launch_latency * 1e12}] \
        [expr {$capture_latency * 1e12}] [expr {$skew * 1e12}] [expr {$hold * 1e12}] $apart]
    if {$class eq "skew"} {
        dict incr counts [expr {$skew > 0 ? "skew later" : "skew earlier"}]
    }
    dict incr samples $class
    if {[dict get $samples $class] <= 2} {
        lappend ::report_pins [list $class [$inst getName]]
    }
}
close $out

# ----------------------------------------------------------------------
# Counts and sample paths
# ----------------------------------------------------------------------

puts "scan links      $links"
foreach class {skew short lockup_or_input port} {
    set get [list apply {{counts key} { expr {[dict exists $counts $key] ? [dict get $counts $key] : 0} }} $counts]
    puts [format "scan links      %-15s links %5d  buffered %5d  hold buffers %5d" $class \
        [{*}$get "$class links"] [{*}$get "$class buffered"] [{*}$get "$class buffers"]]
}
foreach key [concat {"skew later" "skew earlier" "skew untimed" "short untimed"} \
        [lmap levels {1 2 3 4 5 6 7 8 9 10} { string cat "skew apart " $levels }]] {
    if {[dict exists $counts $key]} { puts [format "scan links      %-15s %5d" $key [dict get $counts $key]] }
}
if {[info exists ::report_pins]} {
    foreach item $::report_pins {
        lassign $item class name
        puts "sample path     $class $name"
        report_checks -path_delay min -to [get_pins $name/SI] -scene fast -format full_clock_expanded -digits 1
    }
}
