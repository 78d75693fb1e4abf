# ======================================================================
# eco.tcl    Setup, slew and hold repair on the routed database
# ======================================================================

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

# Signal nets of the cells within the halo of a new, resized or moved
# cell, whose pin access the change can spoil
proc neighbour_nets {before after halo} {
    set block [ord::get_db_block]
    set grid [expr {5 * $halo}]
    set boxes [dict create]
    dict for {name state} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        set box [[$block findInst $name] getBBox]
        set x1 [expr {[$box xMin] - $halo}]
        set y1 [expr {[$box yMin] - $halo}]
        set x2 [expr {[$box xMax] + $halo}]
        set y2 [expr {[$box yMax] + $halo}]
        for {set gx [expr {$x1 / $grid}]} {$gx <= $x2 / $grid} {incr gx} {
            for {set gy [expr {$y1 / $grid}]} {$gy <= $y2 / $grid} {incr gy} {
                dict lappend boxes $gx,$gy [list $x1 $y1 $x2 $y2]
            }
        }
    }
    set nets [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set candidates {}
        foreach key [list "[expr {[$box xMin] / $grid}],[expr {[$box yMin] / $grid}]" \
                         "[expr {[$box xMax] / $grid}],[expr {[$box yMax] / $grid}]"] {
            if {[dict exists $boxes $key]} { lappend candidates {*}[dict get $boxes $key] }
        }
        set near 0
        foreach other $candidates {
            lassign $other x1 y1 x2 y2
            if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
                set near 1
                break
            }
        }
        if {!$near} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] 1
        }
    }
    return [dict keys $nets]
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
# Routing
# ----------------------------------------------------------------------

set changed {}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend changed $name
    }
}
# A pin next to a changed cell can lose its access point, which stops
# the router (DRT-1231 on u_ingress.s1_desc[107] in r12), so the nets
# of every cell within 2 um of a change are routed again too
set dbu [$block getDbUnitsPerMicron]
set neighbours [neighbour_nets $masters_before [cell_masters] [expr {2 * $dbu}]]
set rerouted [lsort -unique [concat $changed $neighbours]]
foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $changed] nets changed, [llength $rerouted] with their neighbours routed again"
global_route -end_incremental
set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
        -droute_end_iter $::env(TME_ECO_ROUTE_ITERATIONS) -verbose 1
} message]

# Should the router stop or not finish around the kept wires, every
# signal wire is routed again along its guide. That costs the repair's
# slack: r12 went from +32.9 ps estimated to -11.45 ps extracted.
if {$failed || [detailed_route_num_drvs] > 0} {
    puts "eco: the route around the kept wires ended with [expr {$failed ? $message : [detailed_route_num_drvs]}], routing every net again"
    set removed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr removed
    }
    puts "eco: $removed wires removed"
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
if {[detailed_route_num_drvs] > 0} {
    error "eco: [detailed_route_num_drvs] routing violations left"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "eco: some nets are not routed"
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------
# Written ahead of the extraction, which drops the router's patches
# (runs/r10_route_integrity.rst).

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_end.spef
read_corners $::env(RESULTS_DIR)/5_4_eco_end.spef
report_state "after repair"
