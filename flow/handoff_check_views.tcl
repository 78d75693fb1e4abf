# ======================================================================
# handoff_check_views.tcl    Netlist, parasitics, chains and timing models
# ======================================================================
# Links the hand-off netlist against the slow libraries, reads both SPEF
# files and the chain description onto it, and reads both timing models
# back.

set views $::env(HANDOFF_DIR)
set failures 0

proc verdict {ok text} {
    upvar failures failures
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

# The first few items of a list, for a verdict line
proc sample {items} {
    if {![llength $items]} { return "" }
    return " ([llength $items]: [join [lrange $items 0 3] {, }])"
}

# Runs a command and returns the warnings and errors that it reported
proc complaints {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\[)?(WARNING|ERROR|Warning|Error)} $line]} { lappend found $line }
    }
    if {$failed} { lappend found $message }
    return $found
}

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }

set problems [complaints {
    read_verilog $views/tme.v
    link_design tme
}]
verdict [expr {![llength $problems]}] "netlist links without complaint[sample $problems]"

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros }
}
verdict [expr {[dict size $ports] > 0 && $macros == 12}] \
    "[dict size $ports] port bits, [llength [$block getInsts]] instances, $macros macros"

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# A driver pin or input port whose net reaches nothing else
proc unloaded {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set net [$pin net]
        if {$net eq "NULL"} { return 1 }
        set ports [get_ports -quiet -of_objects $net]
        return [expr {[llength [get_pins -of_objects $net]] == 1 && ![llength $ports]}]
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return 0 }
    set net [$bterm getNet]
    return [expr {$net eq "NULL" || (![llength [$net getITerms]] && [llength [$net getBTerms]] == 1)}]
}

# A driver without a load, such as a dummy load of the clock tree, an
# unused half-adder output or an unread input, has nothing to annotate
# and is left aside
foreach corner {ss ff} {
    set problems [complaints { read_spef $views/tme_$corner.spef }]
    verdict [expr {![llength $problems]}] "tme_$corner.spef reads onto the netlist without complaint[sample $problems]"

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set section ""
    set unannotated {}
    set unloaded 0
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ unannotated} $line]} {
            set section whole
        } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
            set section partly
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            if {$section eq "whole" && [unloaded $name]} {
                incr unloaded
            } else {
                lappend unannotated $name
            }
        }
    }
    verdict [expr {$section eq "partly" && ![llength $unannotated]}] \
        "tme_$corner.spef: every driver with a load has parasitics, $unloaded without one[sample $unannotated]"
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# Every cell that the description names must stand in the netlist under
# the same name.

set chains 0
set declared 0
set listed 0
set absent {}
set description [open $views/tme_scan_chains.txt]
while {[gets $description line] >= 0} {
    if {[regexp {^chain\s+\d+\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)} $line -> scan_in scan_out flops lockups]} {
        incr chains
        incr declared [expr {$flops + $lockups}]
        foreach port [list $scan_in $scan_out] {
            if {![dict exists $ports $port]} { lappend absent $port }
        }
        continue
    }
    if {![regexp {^\s+(flop|lockup)\s+(\S+)} $line -> kind name]} continue
    incr listed
    if {[$block findInst $name] eq "NULL" && [$block findInst [string map {\\ ""} $name]] eq "NULL"} {
        lappend absent $name
    }
}
close $description
verdict [expr {$chains == 16 && $listed > 0 && $listed == $declared && ![llength $absent]}] \
    "$chains chains of $listed cells ($declared declared), every one in the netlist[sample $absent]"

# ----------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------
# Each model must carry every port with its direction and arcs of every
# kind. The arcs are then read from the text. FF cells take a little over
# half the delay of SS cells, so every clock tree and clock-to-output arc
# of the fast model must stay under 80% of the slow one. A fast model
# written beside the slow corner repeats its clock-to-output delays.

proc first_values {file} {
    set found {}
    set pin ""
    set related ""
    set type ""
    set pending 0
    set library [open $file]
    while {[gets $library line] >= 0} {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} continue
        if {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
            set pending 1
            continue
        }
        regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related
        regexp {timing_type\s*:\s*([^;\s]+)\s*;} $line -> type
        if {$pending && [regexp {values\("([^,"]+)} $line -> value]} {
            dict set found [list $pin $related $type] $value
            set pending 0
        }
    }
    close $library
    return $found
}

foreach corner {ss ff} {
    set problems [complaints { read_liberty $views/tme_$corner.lib }]
    verdict [expr {![llength $problems]}] "tme_$corner.lib reads without complaint[sample $problems]"
    set cell [get_lib_cells -quiet tme_$corner/tme]
    verdict [expr {[llength $cell] == 1}] "tme_$corner.lib holds cell tme"
    if {[llength $cell] != 1} continue

    set missing {}
    dict for {name direction} $ports {
        set port [$cell find_liberty_port $name]
        if {$port eq "NULL" || [get_property $port direction] ne $direction} { lappend missing $name }
    }
    verdict [expr {![llength $missing]}] "tme_$corner has every port with its direction[sample $missing]"

    set roles {}
    set timed {}
    foreach arcs [$cell timing_arc_sets] {
        dict incr roles [$arcs role]
        dict set timed [get_name [$arcs to]] 1
    }
    set kinds {setup hold {Reg Clk to Q} {max clock tree path} {min clock tree path}}
    set absent_kinds {}
    foreach kind $kinds {
        if {![dict exists $roles $kind]} { lappend absent_kinds $kind }
    }
    verdict [expr {![llength $absent_kinds]}] "tme_$corner arcs: $roles"

    # A port may go without an arc only where the netlist ties the output,
    # leaves the input unloaded or, for scan_en, holds it by case analysis
    set untimed {}
    set unexplained {}
    foreach name [lsort -dictionary [dict keys $ports]] {
        if {[dict exists $timed $name]} continue
        lappend untimed $name
        set masters {}
        foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
            lappend masters [[[$iterm getInst] getMaster] getName]
        }
        if {$name eq "scan_en"} continue
        if {[dict get $ports $name] eq "input" && ![llength $masters]} continue
        if {[llength $masters] == 1 && [string match TIE* [lindex $masters 0]]} continue
        lappend unexplained $name
    }
    verdict [expr {![llength $unexplained]}] \
        "tme_$corner leaves [llength $untimed] tied, unloaded or held ports without an arc[sample $unexplained]"
    set values($corner) [first_values $views/tme_$corner.lib]
}

if {[info exists values(ss)] && [info exists values(ff)]} {
    set compared 0
    set worst 0.0
    set slower {}
    dict for {key slow} $values(ss) {
        if {[lindex $key 2] ni {rising_edge falling_edge max_clock_tree_path}} continue
        if {![dict exists $values(ff) $key]} {
            lappend slower "$key absent"
            continue
        }
        incr compared
        set ratio [expr {[dict get $values(ff) $key] / $slow}]
        set worst [expr {max($worst, $ratio)}]
        if {$ratio >= 0.8} { lappend slower [format "%s %.2f" $key $ratio] }
    }
    verdict [expr {$compared > 0 && ![llength $slower]}] \
        [format "fast model at most %.2f of the slow one on %d clock and output arcs%s" \
            $worst $compared [sample $slower]]
}

# The slow model's clock tree paths must be the latencies of the netlist
# with its parasitics, the clocks driven by an ideal edge. A model
# written with a driving cell on the clock ports adds that cell's delay
# to every arc, which would hide hold at the chip. tck is left out,
# because its model path ends at the falling-edge tdo register, which
# the rising-edge latency of report_clock_latency does not cover.
if {[info exists values(ss)]} {
    read_spef $views/tme_ss.spef
    create_clock -name clk      -period 1176  [get_ports clk]
    create_clock -name ring_clk -period 5000  [get_ports ring_clk]
    create_clock -name tck      -period 20000 [get_ports tck]
    set_propagated_clock [all_clocks]
    sta::redirect_string_begin
    report_clock_latency -digits 3
    set report [sta::redirect_string_end]

    # Rising-edge latencies of each clock, minimum and maximum
    set latency {}
    set clock ""
    set edge ""
    foreach line [split $report "\n"] {
        if {[regexp {^Clock (\S+)$} $line -> clock]} {
            set edge ""
        } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line edge]} {
        } elseif {$edge eq "rise -> rise" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> shortest longest]} {
            dict set latency $clock [list $shortest $longest]
        }
    }

    set compared 0
    set apart {}
    foreach clock {clk ring_clk} {
        if {![dict exists $latency $clock]} {
            lappend apart "$clock not reported"
            continue
        }
        lassign [dict get $latency $clock] shortest longest
        foreach {type measured} [list min_clock_tree_path $shortest max_clock_tree_path $longest] {
            set key [list $clock {} $type]
            if {![dict exists $values(ss) $key]} {
                lappend apart "$clock $type absent"
                continue
            }
            incr compared
            set modelled [dict get $values(ss) $key]
            if {abs($modelled - $measured) > 3.0} {
                lappend apart [format "%s %s %.1f for %.1f" $clock $type $modelled $measured]
            }
        }
    }
    verdict [expr {$compared == 4 && ![llength $apart]}] \
        "tme_ss clock tree paths within 3 ps of the netlist's latencies with ideal clock edges[sample $apart]"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
    puts "handoff_check_views: $failures failed"
    exit 1
}
puts "handoff_check_views: all passed"
