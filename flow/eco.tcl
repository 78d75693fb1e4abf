# ======================================================================
# eco.tcl    Setup and slew repair on the routed database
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
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# ----------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------
# The kit has one set of extraction rules, so each corner reads the same
# SPEF; read once for all corners, the fast corner's hold came out off.

set spef $::env(RESULTS_DIR)/5_4_eco_start.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

puts "eco: before repair"
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# Margins of 20 ps in setup and 10% in slew cover the gap between the
# repair's estimate on rerouted nets and the extraction after routing.
# Hold keeps 10 ps, half the flow's margin, because every hold buffer
# adds to a utilization that already stands at 54.5% (r08).

set pins_before    [net_pins]
set masters_before [cell_masters]

remove_fillers
global_route -start_incremental

repair_design -slew_margin 10 -verbose
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose

# Only new and resized cells move in legalization
set masters_after [cell_masters]
set fixed {}
dict for {name master} $masters_after {
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq $master} {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
}
puts "eco: [expr {[dict size $masters_after] - [llength $fixed]}] cells free to move"
detailed_placement
foreach inst $fixed { $inst setPlacementStatus PLACED }
check_placement -verbose

global_route -end_incremental

# Every signal wire is routed again along its guide. With only the
# changed nets' wires removed, the router's violations grew past 790,000
# at 30% of its first pass (r08).
set changed 0
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { incr changed }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr rerouted
}
puts "eco: $changed nets changed, $rerouted wires removed"

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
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

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

puts "eco: after repair"
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
