# ======================================================================
# test_power_table.tcl    Test loads against the mission workload
# ======================================================================

if {[llength $argv] != 6} {
    puts "FAIL  arguments: TABLE BIST_RUN WORKLOAD_RUN BIST_WINDOW SHIFT CAPTURE"
    exit 1
}
lassign $argv table bist_run_path workload_run_path bist_path shift_path capture_path
set loads {bist_run workload_run bist shift capture}

set failures {}
set lines    {}

proc fail {message} {
    global failures
    lappend failures $message
}

set common {load instances_mw leakage_mw macro_liberty_mw macro_flat_mw macro_weighted_mw
            power_flat_mw power_weighted_mw drop_flat_pct drop_weighted_pct drop_limit_pct supply_v}
set numbers {instances_mw leakage_mw macro_liberty_mw macro_flat_mw macro_weighted_mw
             power_flat_mw power_weighted_mw drop_flat_pct drop_weighted_pct drop_limit_pct supply_v
             signoff_power_mw signoff_workload_ns signoff_ir_drop_pct window_ns period_ns}
set needed(bist_run)     [concat $common signoff_power_mw signoff_workload_ns]
set needed(workload_run) [concat $common signoff_power_mw signoff_workload_ns signoff_ir_drop_pct]
set needed(bist)         [concat $common window_ns period_ns parasitics]
set needed(shift)        $needed(bist)
set needed(capture)      $needed(bist)

# ----------------------------------------------------------------------
# Results of test_power.tcl
# ----------------------------------------------------------------------
# A figure that is missing, not a number, or not above zero fails.

foreach name $loads path [list $bist_run_path $workload_run_path $bist_path $shift_path $capture_path] {
    set result($name) {}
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
        if {$key in $numbers && !([string is double -strict $value] && $value > 0)} {
            fail "$name: $key is '$value' in $path"
        }
    }
}

proc figure {name key} {
    global result
    if {[dict exists $result($name) $key]} {
        return [dict get $result($name) $key]
    }
    return -
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

set format "%-13s %-18s %9s %9s %9s %8s %8s"
lappend lines [format $format Load "Clock, window" "Flat mW" "Macro mW" "Wtd mW" "Flat %" "Wtd %"]
foreach name $loads {
    if {[string match *_run $name]} {
        set window [figure $name signoff_workload_ns]
        set clock "1.176 ns, [expr {[string is double -strict $window] ? [format %.0f $window] : "-"}] ns"
    } else {
        set window [figure $name window_ns]
        set clock "[figure $name period_ns] ns, [expr {[string is double -strict $window] ? [format %.0f $window] : "-"}] ns"
    }
    lappend lines [format $format $name $clock [figure $name power_flat_mw] [figure $name macro_weighted_mw] \
                       [figure $name power_weighted_mw] [figure $name drop_flat_pct] [figure $name drop_weighted_pct]]
}
lappend lines ""

# Accesses per core cycle of each macro, from the rate_ figures
set macros {}
foreach name $loads {
    foreach key [dict keys $result($name) rate_*] {
        if {[string range $key 5 end] ni $macros} {
            lappend macros [string range $key 5 end]
        }
    }
}
set rate_format "%-22s %9s %13s %9s %9s %9s"
lappend lines [format $rate_format "Accesses per cycle" {*}$loads]
foreach macro [lsort $macros] {
    set row {}
    foreach name $loads {
        lappend row [figure $name rate_$macro]
    }
    lappend lines [format $rate_format $macro {*}$row]
}
lappend lines ""
lappend lines "Flat: every macro adds its whole specification figure, as the sign-off command counts it."
lappend lines "Macro, Wtd: each macro adds that figure times its measured accesses per core cycle."
lappend lines "Drops: the worse of VDD and VSS, as a share of the [figure workload_run supply_v] V supply;\
               the limit at the load is [figure workload_run drop_limit_pct]%."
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

    foreach name {shift capture} {
        set mw   [figure $name power_weighted_mw]
        set drop [figure $name drop_weighted_pct]
        set leak [figure $name leakage_mw]
        if {$drop <= $heavier_drop && $mw <= $heavier} {
            lappend lines "$name: $mw mW and $drop% stay below the heaviest mission load ($heavier mW, $heavier_drop%)"
        } else {
            lappend lines "$name: $mw mW and $drop% exceed the heaviest mission load ($heavier mW, $heavier_drop%)"
        }
        if {$name eq "shift"} {
            # Shift power less leakage scales with the shift clock
            set period [figure shift period_ns]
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
