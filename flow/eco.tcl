# ======================================================================
# eco.tcl    Setup, slew and hold repair on the routed database
# ======================================================================
# Writes 5_4_eco_repaired.odb with the changed nets unrouted and their
# new guides, and their names in 5_4_eco_changed_nets.txt, for
# eco_route.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(TME_FLOW_SDC)

set block [ord::get_db_block]

# Pins of every signal net, with their cell's place and master, since
# a resized cell's pins change shape where it stands
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set entries {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $entries]
    }
    return $pins
}

proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] "[[$inst getMaster] getName]@[join [$inst getLocation] ,]"
    }
    return $masters
}

# The kit has one set of extraction rules, so each corner reads the same
# SPEF; read once for all corners, the fast corner's hold came out off.
proc read_corners {spef} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc report_state {label} {
    puts "eco: $label"
    report_tns
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators
}

# ----------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory
# (runs/r10_route_integrity.rst), and the kept wires must keep them, so
# the routed database was extracted in a session of its own
# (eco_extract.tcl).
read_corners $::env(RESULTS_DIR)/5_4_eco_start.spef
report_state "before repair"

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# Margins come from the gap between the repair's estimate and the
# extraction after routing (doc/specification.rst, section 16).

set pins_before    [net_pins]
set masters_before [cell_masters]

remove_fillers
global_route -start_incremental

repair_design -slew_margin $::env(TME_ECO_SLEW_MARGIN) -cap_margin $::env(TME_ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(TME_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(TME_ECO_HOLD_MARGIN) -verbose

# Only new and resized cells move in legalization
set masters_after [cell_masters]
set locked {}
dict for {name master} $masters_after {
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq $master} {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
puts "eco: [expr {[dict size $masters_after] - [llength $locked]}] cells free to move"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ----------------------------------------------------------------------
# Guides for the changed nets
# ----------------------------------------------------------------------
# Only nets whose pins changed lose their wires; the rest keep theirs.
# The detailed route runs in sessions of its own (eco_route.tcl), since
# a router that stopped on an error did not converge when called again
# in the same session (r12: 1,636 violations left).

set changed {}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend changed $name
    }
}
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $changed] nets changed"
global_route -end_incremental

set list [open $::env(RESULTS_DIR)/5_4_eco_changed_nets.txt w]
puts $list [join $changed "\n"]
close $list

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_repaired.sdc
