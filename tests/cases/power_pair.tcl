# ======================================================================
# power_pair.tcl    Heavier of the configured and the BIST power load
# ======================================================================

package require json

if {[llength $argv] != 5} {
    puts "FAIL  arguments: TABLE CONFIGURED_RUN CONFIGURED_REPORT OTHER_RUN OTHER_REPORT"
    exit 1
}
lassign $argv table configured_name configured_report other_name other_report

set columns  {power_mw internal_power_mw switching_power_mw leakage_power_mw macro_power_mw workload_ns}
set failures {}

# Power check of one report
proc load {name path} {
    global columns failures
    if {![file readable $path]} {
        lappend failures "$name: no report $path"
        return {}
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} report]} {
        lappend failures "$name: $path is not JSON"
        return {}
    }
    if {![dict exists $report checks power status]} {
        lappend failures "$name: $path has no power check"
        return {}
    }
    set check [dict get $report checks power]
    set row [dict create status [dict get $check status]]
    foreach column $columns {
        set value -
        if {[dict exists $check figures $column value]} {
            set value [dict get $check figures $column value]
        }
        dict set row $column $value
    }
    # The total item names the run, so that a -D that selected nothing
    # cannot compare a run with itself.
    set run {}
    foreach item [dict get $check items] {
        if {[dict get $item name] eq "total"} {
            regexp {on the run (.+), mode } [dict get $item text] -> run
        }
    }
    if {$run ne $name} {
        lappend failures "$name: $path gives the power of run '$run'"
    }

    set power [dict get $row power_mw]
    if {![string is double -strict $power] || $power <= 0} {
        lappend failures "$name: no power_mw in $path"
    }
    if {[dict get $row status] ne "pass"} {
        lappend failures "$name: power check is [dict get $row status]"
    }
    return $row
}

set configured [load $configured_name $configured_report]
set other      [load $other_name $other_report]

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

set format "%-24s %9s %9s %9s %9s %9s %10s  %s"
set lines  [list [format $format Run "Total mW" Internal Switching Leakage Macros "Window ns" Check]]
foreach {name row} [list "$configured_name (IR)" $configured $other_name $other] {
    if {$row eq {}} {
        lappend lines [format "%-24s %9s" $name "no report"]
        continue
    }
    set values {}
    foreach column $columns {
        set value [dict get $row $column]
        if {[string is double -strict $value]} {
            set value [format [expr {$column eq "workload_ns" ? "%.0f" : "%.3f"}] $value]
        }
        lappend values $value
    }
    lappend lines [format $format $name {*}$values [dict get $row status]]
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
# IR drop is judged at the power of the configured run, so that run must
# be the heavier load.

if {[llength $failures] == 0} {
    set configured_power [dict get $configured power_mw]
    set other_power      [dict get $other power_mw]
    if {$configured_power >= $other_power} {
        lappend lines "heavier load: $configured_name, [format %.3f $configured_power] mW"
    } else {
        lappend lines "heavier load: $other_name, [format %.3f $other_power] mW"
        lappend failures "$other_name draws more than $configured_name, which the configuration names for IR"
    }
}

foreach failure $failures {
    lappend lines "FAIL  $failure"
}
if {[llength $failures] == 0} {
    lappend lines "pass  IR is judged at the heavier load"
}

set channel [open $table w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
