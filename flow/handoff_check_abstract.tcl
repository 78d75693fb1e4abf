# ======================================================================
# handoff_check_abstract.tcl    Abstract LEF against the netlist and DEF
# ======================================================================
# Reads the abstract into a fresh database beside the technology LEF
# only, as the chip does, and holds it to the ports of the netlist and
# the outline of the DEF in the same folder.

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
# Ports of the netlist and outline of the DEF
# ----------------------------------------------------------------------

set ports {}
set netlist [open $views/tme.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*endmodule} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} continue
    if {$msb eq ""} {
        dict set ports $name $direction
        continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
    }
}
close $netlist
verdict [expr {[dict size $ports] > 0}] "netlist declares [dict size $ports] port bits"

set die {}
set def [open $views/tme.def]
while {[gets $def line] >= 0} {
    if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
        break
    }
}
close $def
verdict [expr {[llength $die] == 4}] "DEF outline $die"

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $views/tme.lef

set master [[ord::get_db] findMaster tme]
verdict [expr {$master ne "NULL"}] "abstract holds macro tme"
if {$master eq "NULL"} {
    puts "handoff_check_abstract: $failures failed"
    exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

verdict [expr {[$master getType] eq "BLOCK"}] "tme is of class [$master getType]"
lassign $die x0 y0 x1 y1
verdict [expr {[$master getWidth] == $x1 - $x0 && [$master getHeight] == $y1 - $y0}] \
    [format "size %.3f x %.3f um matches the DEF" \
        [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Every port of the netlist has a pin of the same direction with a
# shape on the outline. VDD and VSS carry M9 shapes.

set width  [$master getWidth]
set height [$master getHeight]
set missing {}
set wrong_direction {}
set inside {}
set extra {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
        }
        dict set supplies $name [lsort -unique $layers]
        continue
    }
    if {![dict exists $ports $name]} {
        lappend extra $name
        continue
    }
    if {[string tolower [$mterm getIoType]] ne [dict get $ports $name]} { lappend wrong_direction $name }
    set on_edge 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height} {
                set on_edge 1
            }
        }
    }
    if {!$on_edge} { lappend inside $name }
}
foreach name [dict keys $ports] {
    if {[$master findMTerm $name] eq "NULL"} { lappend missing $name }
}

verdict [expr {![llength $missing]}] "every port has a pin[sample $missing]"
verdict [expr {![llength $extra]}] "no signal pin beyond the ports[sample $extra]"
verdict [expr {![llength $wrong_direction]}] "every pin has the direction of its port[sample $wrong_direction]"
verdict [expr {![llength $inside]}] "every pin reaches the outline[sample $inside]"
foreach net {VDD VSS} {
    set layers [expr {[dict exists $supplies $net] ? [dict get $supplies $net] : {}}]
    verdict [expr {"M9" in $layers}] "$net pin on [join $layers {, }]"
}

# ----------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------

set blocked {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { lappend blocked [$layer getName] }
}
set blocked [lsort -unique $blocked]
set open {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} { lappend open $layer }
}
verdict [expr {![llength $open]}] "obstructions on [join $blocked {, }]"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
    puts "handoff_check_abstract: $failures failed"
    exit 1
}
puts "handoff_check_abstract: all passed"
