# ======================================================================
# eco_patch.tcl    Changed cones into the 1.0 final database
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_base.odb 6_base.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------
# Patch commands of eco_cones.py
# ----------------------------------------------------------------------

set ::net_of [dict create]
set ::new_cells {}
set ::new_nets {}
set ::changed_nets [dict create]
set ::old_d_nets {}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} { error "eco patch: no instance $name in the database" }
    return $inst
}

proc mark_changed {net} {
    dict set ::changed_nets [$net getName] 1
}

proc eco_anchor {bit kind name pin} {
    set block [ord::get_db_block]
    if {$kind eq "port"} {
        set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
        if {$bterm eq "NULL"} { set bterm [$block findBTerm $name] }
        if {$bterm eq "NULL"} { error "eco patch: no port $name" }
        set net [$bterm getNet]
    } else {
        set iterm [[find_inst $name] findITerm $pin]
        if {$iterm eq "NULL"} { error "eco patch: no pin $name/$pin" }
        set net [$iterm getNet]
    }
    if {$net eq "NULL"} { error "eco patch: $kind $name $pin has no net" }
    dict set ::net_of $bit $net
}

proc net_for {bit} {
    if {![dict exists $::net_of $bit]} {
        set name "$::env(FLOW_VARIANT)_net[string map {_ ""} $bit]"
        set net [odb::dbNet_create [ord::get_db_block] $name]
        if {$net eq "NULL"} { error "eco patch: net $name exists" }
        lappend ::new_nets $net
        dict set ::net_of $bit $net
    }
    return [dict get $::net_of $bit]
}

proc eco_cell {name master_name connections} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco patch: no master $master_name" }
    set inst [odb::dbInst_create [ord::get_db_block] $master "$::env(FLOW_VARIANT)_cell[string map {_ ""} $name]"]
    foreach {pin bit} $connections {
        set net [net_for $bit]
        [$inst findITerm $pin] connect $net
        mark_changed $net
    }
    lappend ::new_cells $inst
}

proc eco_endpoint {name pin bit} {
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    set net [net_for $bit]
    $iterm connect $net
    mark_changed $net
    lappend ::old_d_nets $old
    puts "eco patch: $name/$pin from [$old getName] to [$net getName]"
}

proc eco_port {name bit} {
    error "eco patch: output port $name changed, which revision 1.1 does not allow"
}

source $::env(RESULTS_DIR)/eco_patch_commands.tcl
puts "eco patch: [llength $::new_cells] cells and [llength $::new_nets] nets added"

# ----------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------
# A gate whose outputs drive nothing is removed, and then the drivers of
# its inputs are looked at again. Registers, macros and physical cells
# stay.

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

set removed {}
set queue $::old_d_nets
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[net_loads $net] > 0} {
        mark_changed $net
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
            error "eco patch: [$inst getName] ([$master getName]) would lose every load"
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set upstream [$input getNet]
                $input disconnect
                mark_changed $upstream
                lappend queue $upstream
            }
        }
        lappend removed "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset ::changed_nets [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "eco patch: [llength $removed] dead gates removed"
foreach entry $removed { puts "eco patch: removed $entry" }

# ----------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------
# Each new cell starts at the mean of the pins it connects to, then
# only the new cells are legalized, with every other cell locked. The
# filler cells in a window around each start point make room.

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_set [dict create]
foreach inst $::new_cells { dict set new_set [$inst getName] 1 }
set core [$block getCoreArea]
foreach round {1 2 3 4} {
    foreach inst $::new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $new_set [$other_inst getName]] && $round == 1} continue
                lassign [pin_center $other] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count == 0} { set x [$core xMin]; set y [$core yMin] } else {
            set x [expr {$sum_x / $count}]
            set y [expr {$sum_y / $count}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# A cell that reads a memory pin can start inside the memory, where no
# row is and no filler makes room (DPL-0036 in r17's development): it
# starts instead just outside the memory's edge nearest to that pin.
set clearance [expr {2 * [$db getDbuPerMicron]}]
foreach inst $::new_cells {
    lassign [$inst getLocation] x y
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        # The memory pin that the cell reads decides the edge
        set px $x
        set py $y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $macro} { lassign [pin_center $other] px py }
            }
        }
        set moves [list \
            [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $clearance - [[$inst getMaster] getWidth]}] $py] \
            [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $clearance}] $py] \
            [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $clearance - [[$inst getMaster] getHeight]}]] \
            [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $clearance}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        $inst setLocation $x $y
        puts "eco patch: [$inst getName] started inside [$macro getName], moved beside its pin"
        break
    }
    puts "eco patch: start [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# Fillers near the start points are taken out for legalization, and the
# gaps are filled again after it. A new filler of the same cell at the
# same place as an old one takes the old name, so that only fillers
# that a new cell displaced count as removed.
set window_x [expr {4 * [$db getDbuPerMicron]}]
set window_y [expr {1 * [$db getDbuPerMicron]}]
set fillers [dict create]
foreach inst $::new_cells {
    lassign [$inst getLocation] x y
    foreach other [$block getInsts] {
        if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
        lassign [$other getLocation] ox oy
        if {abs($ox - $x) <= $window_x && abs($oy - $y) <= $window_y} {
            dict set fillers "[[$other getMaster] getName] $ox $oy [$other getOrient]" [$other getName]
            odb::dbInst_destroy $other
        }
    }
}
puts "eco patch: [dict size $fillers] filler cells taken out"

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $new_set [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $::new_cells {
    lassign [$inst getLocation] x y
    puts "eco patch: placed [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
filler_placement $::env(FILL_CELLS)
set new_fillers {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend new_fillers [list $inst [$inst getName]] }
}
foreach entry $new_fillers {
    lassign $entry inst name
    $inst rename "$::env(FLOW_VARIANT)_filler_$name"
}
set fillers_added {}
set kept 0
set unmatched {}
foreach entry $new_fillers {
    lassign $entry inst name
    lassign [$inst getLocation] x y
    set key "[[$inst getMaster] getName] $x $y [$inst getOrient]"
    if {[dict exists $fillers $key]} {
        if {![$inst rename [dict get $fillers $key]]} { error "eco patch: cannot rename a filler to [dict get $fillers $key]" }
        dict unset fillers $key
        incr kept
    } else {
        lappend unmatched $entry
    }
}
foreach entry $unmatched {
    lassign $entry inst name
    lappend fillers_added "[$inst getName] [[$inst getMaster] getName]"
}
set fillers_removed {}
dict for {key name} $fillers { lappend fillers_removed "$name [lindex $key 0]" }
puts "eco patch: $kept fillers back in place, [llength $fillers_removed] removed, [llength $fillers_added] added"
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Changed nets lose their wires
# ----------------------------------------------------------------------

set changed [lsort [dict keys $::changed_nets]]
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco patch: changed net $name is gone" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco patch: [llength $changed] nets to route"

set list [open $::env(RESULTS_DIR)/eco_changed_nets.txt w]
puts $list [join $changed "\n"]
close $list

set list [open $::env(RESULTS_DIR)/eco_cells.txt w]
foreach inst $::new_cells { puts $list "added [$inst getName] [[$inst getMaster] getName]" }
foreach entry $removed { puts $list "removed $entry" }
foreach entry $fillers_removed { puts $list "removed $entry" }
foreach name $fillers_added { puts $list "added $name" }
close $list

orfs_write_db $::env(RESULTS_DIR)/5_4_patched.odb
write_def $::env(RESULTS_DIR)/5_4_patched.def
