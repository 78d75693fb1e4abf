# ======================================================================
# test_power_table.tcl    Test loads against the mission workload
# ======================================================================

if {[llength $argv] != 6} {
    puts "FAIL  arguments: TABLE BIST_RUN WORKLOAD_RUN BIST_WINDOW SHIFTS CAPTURES"
    exit 1
}
lassign $argv table bist_run_path workload_run_path bist_path shift_paths capture_paths

# Capture patterns needed for the statistics and the bound
set least_captures 16

set failures {}
set lines    {}

proc fail {message} {
    global failures
    lappend failures $message
}

set common {load instances_mw leakage_mw macro_liberty_mw macro_flat_mw macro_weighted_mw
            power_flat_mw power_weighted_mw drop_flat_pct drop_weighted_pct drop_limit_pct supply_v}
set window_keys {window_ns period_ns parasitics pattern flop_toggles}
set bound_keys  {power_bound_mw drop_bound_pct pulses scan_flops scan_changes toggle_ratio
            part_leakage_mw part_macro_mw part_tree_mw part_sink_mw part_data_mw
            full_tree_mw full_sink_mw scaled_data_mw every_pin_data_mw bound_data_mw}
set numbers [concat [lsearch -all -inline -not $common load] [lsearch -all -inline -not $window_keys parasitics] $bound_keys \
             signoff_power_mw signoff_workload_ns signoff_ir_drop_pct]

# ----------------------------------------------------------------------
# Results of test_power.tcl
# ----------------------------------------------------------------------
# A figure that is missing, not a number, or not above zero fails. A
# window may access no macro.

set loads {}
set shifts {}
set captures {}
foreach path [concat $bist_run_path $workload_run_path $bist_path $shift_paths $capture_paths] {
    set name [file rootname [file tail $path]]
    lappend loads $name
    switch -glob $name {
        bist_run     { set needed($name) [concat $common signoff_power_mw signoff_workload_ns] }
        workload_run { set needed($name) [concat $common signoff_power_mw signoff_workload_ns signoff_ir_drop_pct] }
        bist         { set needed($name) [concat $common $window_keys] }
        shift_*      { set needed($name) [concat $common $window_keys]; lappend shifts $name }
        capture_*    { set needed($name) [concat $common $window_keys $bound_keys]; lappend captures $name }
        default      { fail "$path is not a result of a known load" }
    }
}
if {[llength $loads] != [llength [lsort -unique $loads]]} {
    fail "a result is given twice: $loads"
}
if {[llength $captures] < $least_captures} {
    fail "capture: [llength $captures] patterns given, the statistics need at least $least_captures"
}
if {[llength $shifts] < 1} {
    fail "shift: no pattern given"
}

foreach name $loads path [concat $bist_run_path $workload_run_path $bist_path $shift_paths $capture_paths] {
    set result($name) {}
    if {![info exists needed($name)]} continue
    if {![file readable $path]} {
        fail "$name: no result $path"
        continue
    }
    set channel [open $path]
    set failed 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^FAIL  (.*)$} $line -> message]} {
            fail "$name: $message"
            set failed 1
        } elseif {[regexp {^(\S+)\s+(.*)$} $line -> key value]} {
            dict set result($name) $key [string trim $value "{} "]
        }
    }
    close $channel
    if {$failed} continue
    foreach key $needed($name) {
        if {![dict exists $result($name) $key]} {
            fail "$name: no $key in $path"
            continue
        }
        set value [dict get $result($name) $key]
        if {$key in $numbers && !([string is double -strict $value]
                                  && ($value > 0 || ($value == 0 && $key eq "macro_weighted_mw")))} {
            fail "$name: $key is '$value' in $path"
        }
    }
}

proc figure {name key} {
    global result
    if {[info exists result($name)] && [dict exists $result($name) $key]} {
        return [dict get $result($name) $key]
    }
    return -
}

# Each pattern must come from its own fill
foreach group [list $shifts $captures] {
    array unset seen
    foreach name $group {
        set pattern [figure $name pattern]
        if {$pattern eq "-"} continue
        if {[info exists seen($pattern)]} {
            fail "$seen($pattern) and $name are both pattern $pattern"
        }
        set seen($pattern) $name
    }
}

# The pattern of highest drop, then of highest power, stands for its window
proc heaviest {group} {
    set best [lindex $group 0]
    foreach name $group {
        set drop [figure $name drop_weighted_pct]
        set best_drop [figure $best drop_weighted_pct]
        if {![string is double -strict $drop]} continue
        if {![string is double -strict $best_drop] || $drop > $best_drop
            || ($drop == $best_drop && [figure $name power_weighted_mw] > [figure $best power_weighted_mw])} {
            set best $name
        }
    }
    return $best
}
set shift_row   [heaviest $shifts]
set capture_row [heaviest $captures]

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

set rows [list bist_run bist_run workload_run workload_run bist bist shift $shift_row capture $capture_row]
set format "%-13s %-18s %9s %9s %9s %8s %8s"
lappend lines [format $format Load "Clock, window" "Flat mW" "Macro mW" "Wtd mW" "Flat %" "Wtd %"]
foreach {label name} $rows {
    if {[string match *_run $name]} {
        set window_ns [figure $name signoff_workload_ns]
        set clock "1.176 ns, [expr {[string is double -strict $window_ns] ? [format %.0f $window_ns] : "-"}] ns"
    } else {
        set window_ns [figure $name window_ns]
        set clock "[figure $name period_ns] ns, [expr {[string is double -strict $window_ns] ? [format %.0f $window_ns] : "-"}] ns"
    }
    lappend lines [format $format $label $clock [figure $name power_flat_mw] [figure $name macro_weighted_mw] \
                       [figure $name power_weighted_mw] [figure $name drop_flat_pct] [figure $name drop_weighted_pct]]
}
lappend lines ""

# Accesses per core cycle of each macro, from the rate_ figures
set macros {}
foreach {label name} $rows {
    if {![info exists result($name)]} continue
    foreach key [dict keys $result($name) rate_*] {
        if {[string range $key 5 end] ni $macros} {
            lappend macros [string range $key 5 end]
        }
    }
}
set rate_format "%-22s %9s %13s %9s %9s %9s"
lappend lines [format $rate_format "Accesses per cycle" {*}[dict keys $rows]]
foreach macro [lsort $macros] {
    set row {}
    foreach {label name} $rows {
        lappend row [figure $name rate_$macro]
    }
    lappend lines [format $rate_format $macro {*}$row]
}
lappend lines ""
lappend lines "Flat: every macro adds its whole specification figure, as the sign-off command counts it."
lappend lines "Macro, Wtd: each macro adds that figure times its measured accesses per core cycle."
lappend lines "Drops: the worse of VDD and VSS, as a share of the [figure workload_run supply_v] V supply;\
               the limit at the load is [figure workload_run drop_limit_pct]%."
lappend lines "Shift and capture: the pattern of highest drop, [figure $shift_row pattern] of\
               [llength $shifts] and [figure $capture_row pattern] of [llength $captures]."
proc rounded {name key} {
    set value [figure $name $key]
    if {[string is double -strict $value]} {
        return [format %.3f $value]
    }
    return $value
}
lappend lines "The command's own figures: workload run [rounded workload_run signoff_power_mw] mW,\
               drop [rounded workload_run signoff_ir_drop_pct]%; BIST run [rounded bist_run signoff_power_mw] mW."
lappend lines ""

# ----------------------------------------------------------------------
# Patterns of each scan window
# ----------------------------------------------------------------------
# A table of the patterns, then these lines, each a name and its figures:
#
#   capture_patterns  number of patterns and their fill seeds (+pattern)
#   capture_worst     highest weighted power and highest drop, with the
#                     pattern of each
#   capture_mean      mean weighted power and mean drop
#   capture_spread    lowest to highest weighted power and drop
#   capture_bound     bound on the capture load in mW and as a drop,
#                     against the limit at the load, followed by the
#                     figures of its derivation
#   shift_*           the same for the shift patterns, without a bound
#
# Powers are weighted by macro accesses, and each drop is the worse of
# VDD and VSS at that power. The rows shift and capture of the first
# table, and the lines that set them against the mission loads, are the
# pattern of highest drop. The lines are written only when every pattern
# of the window gave all its figures.

foreach {window group} [list shift $shifts capture $captures] {
    set complete [expr {[llength $group] > 0}]
    foreach failure $failures {
        if {[string match "$window*" $failure]} {
            set complete 0
        }
    }
    if {!$complete} continue

    set pattern_format "%-12s %6s %12s %9s %9s"
    set columns [list Pattern Seed "Flop changes" "Wtd mW" "Wtd %"]
    set keys {pattern flop_toggles power_weighted_mw drop_weighted_pct}
    if {$window eq "capture"} {
        append pattern_format " %9s %9s"
        lappend columns "Bound mW" "Bound %"
        lappend keys power_bound_mw drop_bound_pct
    }
    lappend lines [format $pattern_format {*}$columns]
    set powers {}
    set drops {}
    set seeds {}
    foreach name $group {
        lappend powers [figure $name power_weighted_mw]
        lappend drops  [figure $name drop_weighted_pct]
        lappend seeds  [figure $name pattern]
        lappend lines [format $pattern_format $name {*}[lmap key $keys {figure $name $key}]]
    }
    lappend lines ""

    set count [llength $group]
    set power_max [tcl::mathfunc::max {*}$powers]
    set drop_max  [tcl::mathfunc::max {*}$drops]
    set power_at  [lindex $group [lsearch -real $powers $power_max]]
    set drop_at   [lindex $group [lsearch -real $drops $drop_max]]
    set power_mean [expr {[tcl::mathop::+ {*}$powers] / $count}]
    set drop_mean  [expr {[tcl::mathop::+ {*}$drops] / $count}]
    set stat_format "%-17s %s"
    lappend lines [format $stat_format ${window}_patterns "$count, seeds [join [lsort -integer $seeds] {, }]"]
    lappend lines [format $stat_format ${window}_worst \
                       [format "%.3f mW (pattern %s), %.3f%% (pattern %s)" \
                            $power_max [figure $power_at pattern] $drop_max [figure $drop_at pattern]]]
    lappend lines [format $stat_format ${window}_mean [format "%.3f mW, %.3f%%" $power_mean $drop_mean]]
    lappend lines [format $stat_format ${window}_spread \
                       [format "%.3f to %.3f mW, %.3f to %.3f%%" [tcl::mathfunc::min {*}$powers] $power_max \
                            [tcl::mathfunc::min {*}$drops] $drop_max]]
    if {$window eq "shift"} {
        lappend lines ""
        continue
    }

    # ------------------------------------------------------------------
    # Bound on the capture load
    # ------------------------------------------------------------------
    # test_power.tcl derives it for each pattern: fixed parts with every
    # clock gate open and every macro at its full figure, and the data
    # switching scaled to every scan flop changing at every pulse, capped
    # at every pin changing once at each pulse and spread over the cells.
    # The bound is the pattern of highest bound drop, and the lines below
    # give its figures.

    set bound_drops {}
    foreach name $group {
        lappend bound_drops [figure $name drop_bound_pct]
    }
    set bound_drop [tcl::mathfunc::max {*}$bound_drops]
    set name [lindex $group [lsearch -real $bound_drops $bound_drop]]
    set limit [figure $name drop_limit_pct]
    set relation [expr {$bound_drop <= $limit ? "within" : "above"}]
    lappend lines [format $stat_format capture_bound \
                       [format "%.3f mW, %.3f%% (pattern %s), %s the limit of %s%% at the load" \
                            [figure $name power_bound_mw] $bound_drop [figure $name pattern] $relation $limit]]
    set derivation_format "  %-56s %9.3f mW"
    foreach {label value} [list \
        "leakage"                                   [figure $name part_leakage_mw] \
        "macros, Liberty"                           [figure $name part_macro_mw] \
        "macros, every access at its full figure"   [figure $name macro_flat_mw] \
        "clock tree, every gate open ([figure $name part_tree_mw] mW measured)" [figure $name full_tree_mw] \
        "flop clocks, every gate open ([figure $name part_sink_mw] mW measured)" [figure $name full_sink_mw] \
        "data switching, the smaller of A and B"    [figure $name bound_data_mw] \
        "A  measured [figure $name part_data_mw] mW times ratio [figure $name toggle_ratio]" \
                                                    [figure $name scaled_data_mw] \
        "B  every pin changing once at each pulse"  [figure $name every_pin_data_mw]] {
        lappend lines [format $derivation_format $label $value]
    }
    lappend lines "  Ratio: [figure $name scan_changes] scan flop changes at every pulse ([figure $name pulses] pulses\
                   of [figure $name scan_flops] scan flops on clk) over [figure $name flop_toggles] counted."
    lappend lines "  The drop is solved on the grid, with the data switching spread over the cells."
    lappend lines ""
}

# ----------------------------------------------------------------------
# Heavier loads
# ----------------------------------------------------------------------

if {[llength $failures] == 0} {
    set workload_mw [figure workload_run power_weighted_mw]
    set bist_mw     [figure bist_run power_weighted_mw]
    if {$workload_mw >= $bist_mw} {
        lappend lines "runs weighted by accesses: the workload ($workload_mw mW) stays heavier than BIST ($bist_mw mW)"
    } else {
        lappend lines "runs weighted by accesses: BIST ($bist_mw mW) is heavier than the workload ($workload_mw mW)"
    }
    set window_mw [figure bist power_weighted_mw]
    set relation [expr {$window_mw > $workload_mw ? "above" : "below"}]
    lappend lines "BIST at speed, inside its window: $window_mw mW, $relation the workload run"

    # The heaviest mission load, by weighted power and by drop
    set heavier 0.0
    set heavier_drop 0.0
    foreach name {bist_run workload_run bist} {
        set heavier      [expr {max($heavier, [figure $name power_weighted_mw])}]
        set heavier_drop [expr {max($heavier_drop, [figure $name drop_weighted_pct])}]
    }

    foreach {label name} [list shift $shift_row capture $capture_row] {
        set mw   [figure $name power_weighted_mw]
        set drop [figure $name drop_weighted_pct]
        set leak [figure $name leakage_mw]
        if {$drop <= $heavier_drop && $mw <= $heavier} {
            lappend lines "$label: $mw mW and $drop% stay below the heaviest mission load ($heavier mW, $heavier_drop%)"
        } else {
            lappend lines "$label: $mw mW and $drop% exceed the heaviest mission load ($heavier mW, $heavier_drop%)"
        }
        if {$label eq "shift"} {
            # Shift power less leakage scales with the shift clock
            set period [figure $name period_ns]
            set limit_mhz [expr {1e3 / $period * ($heavier - $leak) / ($mw - $leak)}]
            lappend lines [format "shift: with random fill it reaches that load at a shift clock of %.0f MHz" $limit_mhz]
        }
    }
}

foreach failure $failures {
    lappend lines "FAIL  $failure"
}
if {[llength $failures] == 0} {
    lappend lines "pass  every figure computed"
}

set channel [open $table w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
