# ======================================================================
# report_shift.tcl    Scan links between clocks and scan_en in shift
# ======================================================================
# One corner a session, on the final database with the sign-off
# command's extraction of that corner. REPORT_SDC_ROOT names the folder
# whose constraints/ are read, so that an earlier set can be compared on
# the same layout.

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner $::env(REPORT_CORNER)
if {$corner eq "SS"} {
    set libs $::env(SLOW_LIB_FILES)
} else {
    set libs $::env(FAST_LIB_FILES)
}
foreach lib $libs { read_liberty $lib }
read_db $::env(REPORT_DB)
read_spef $::env(REPORT_SPEF)

set ::clock_tree_built 1
cd $::env(REPORT_SDC_ROOT)
read_sdc constraints/tme_shift.sdc
read_spef $::env(REPORT_SPEF)

# Worst path of one kind, or the reason that there is none
proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
    if {![llength $paths]} { return [list "not timed" "" ""] }
    set path [lindex $paths 0]
    set slack [format "%.1f" [sta::time_sta_ui [$path slack]]]
    set arrival [format "%.1f" [sta::time_sta_ui [$path data_arrival_time]]]
    set required [format "%.1f" [sta::time_sta_ui [$path data_required_time]]]
    set end [get_full_name [$path pin]]
    return [list $slack "$end" "arrival $arrival required $required"]
}

# Links through the lockup latches
foreach latch [get_cells scan_lockup_*] {
    set name [get_full_name $latch]
    foreach delay {max min} check {setup hold} {
        lassign [worst $delay -from $latch] slack end times
        puts [format "shift %s link %-18s %-5s %8s ps  %s  %s" $corner $name $check $slack $end $times]
        if {$slack ne "not timed"} {
            report_checks -path_delay $delay -from $latch -format full_clock_expanded -digits 1
        }
    }
}

# scan_en to its enable pins
foreach delay {max min} check {setup hold} {
    lassign [worst $delay -from [get_ports scan_en]] slack end times
    puts [format "shift %s scan_en %-5s %8s ps  %s  %s" $corner $check $slack $end $times]
    if {$slack ne "not timed"} {
        report_checks -path_delay $delay -from [get_ports scan_en] -format full_clock_expanded -digits 1
    }
}

puts "shift $corner done"
