# ======================================================================
# handoff_check_db.tcl    Routed database against the netlist and DEF
# ======================================================================
# The database must be the routed block that the netlist and the DEF in
# the same folder were written from: every cell placed, every signal net
# with more than one pin routed, the same outline and components as the
# DEF, and every netlist instance under the same master.

set views $::env(HANDOFF_DIR)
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

# ----------------------------------------------------------------------
# Netlist instances and DEF components
# ----------------------------------------------------------------------
# Names are compared without escapes, which the netlist and the database
# place differently.

set keywords {module input output inout wire assign endmodule}
set listed {}
set netlist [open $views/tme.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master name]} continue
    if {$master in $keywords} continue
    dict set listed [string map {\\ ""} $name] $master
}
close $netlist
verdict [expr {[dict size $listed] > 0}] "netlist instantiates [dict size $listed] cells"

set die {}
set components -1
set def [open $views/tme.def]
while {[gets $def line] >= 0} {
    regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1
    if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> components]} break
}
close $def
if {[info exists x0]} { set die [list $x0 $y0 $x1 $y1] }

# ----------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------

read_db $views/tme.odb
set block [ord::get_db_block]
verdict [expr {[$block getName] eq "tme"}] "database holds block [$block getName]"

set box [$block getDieArea]
verdict [expr {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $die}] \
    "outline [$box xMin] [$box yMin] [$box xMax] [$box yMax] as in the DEF"
verdict [expr {[llength [$block getInsts]] == $components}] \
    "[llength [$block getInsts]] instances, $components DEF components"

set unplaced {}
set macros 0
set differ {}
set found {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![$inst isPlaced]} { lappend unplaced $name }
    if {[[$inst getMaster] isBlock]} { incr macros }
    dict set found $name 1
    if {[dict exists $listed $name] && [dict get $listed $name] ne $master} { lappend differ $name }
}
set absent {}
dict for {name master} $listed {
    if {![dict exists $found $name]} { lappend absent $name }
}
verdict [expr {![llength $unplaced]}] "every instance placed[sample $unplaced]"
verdict [expr {$macros == 12}] "$macros macros"
verdict [expr {![llength $absent] && ![llength $differ]}] \
    "every netlist instance in the database under its master[sample [concat $absent $differ]]"

# Signal nets that join two or more pins must carry routing
set unrouted {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed
    }
}
verdict [expr {$routed > 0 && ![llength $unrouted]}] "$routed signal nets routed, none without wires[sample $unrouted]"

if {$failures} {
    puts "handoff_check_db: $failures failed"
    exit 1
}
puts "handoff_check_db: all passed"
