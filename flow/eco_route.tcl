# ======================================================================
# eco_route.tcl    Detailed route of the ECO's changed nets
# ======================================================================
# Reads 5_4_eco_repaired.odb, whose changed nets have guides and no
# wires, and routes them around the kept wires. The router can stop on
# a pin that has no access point (DRT-1231) on a net that the repair
# did not touch but whose access a new or resized neighbour spoiled
# (r12: u_ingress.s1_desc[107]/D). The session then ends without a
# database; flow.mk appends the pin to 5_4_eco_access_pins.txt and
# starts the next session, which removes the wires of those pins' nets
# too, so that each is routed again along its own guide.
#
# Success writes 5_4_eco.odb before any extraction, which drops the
# router's patches (runs/r10_route_integrity.rst), and then reports the
# extracted slack.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repaired.odb 5_4_eco_repaired.sdc

set block [ord::get_db_block]
set access_file $::env(RESULTS_DIR)/5_4_eco_access_pins.txt

proc read_names {path} {
    if {![file exists $path]} { return {} }
    set f [open $path]
    set names [split [string trim [read $f]] "\n"]
    close $f
    return [lsearch -all -inline -not -exact $names ""]
}

# Pins as the router names them: [ERROR DRT-1231] Pin NAME does not
# have access point, with brackets escaped
set access_nets {}
foreach pin [read_names $access_file] {
    set pin [string map {\\ ""} $pin]
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} { error "eco route: no instance for pin $pin of $access_file" }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco route: no net on pin $pin" }
    set net [$iterm getNet]
    lappend access_nets [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco route: [llength [read_names $::env(RESULTS_DIR)/5_4_eco_changed_nets.txt]] changed nets and [llength $access_nets] nets for pin access routed again: $access_nets"

# A stop on DRT-1231 ends the session without a database; flow.mk
# appends the pin to the list from the log and starts the next one.
set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
        -droute_end_iter $::env(TME_ECO_ROUTE_ITERATIONS) -verbose 1
} message]
if {$failed} {
    puts "eco route: the router stopped with $message"
    exit 0
}

if {[detailed_route_num_drvs] > 0} {
    error "eco route: [detailed_route_num_drvs] routing violations left"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "eco route: some nets are not routed"
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

# ----------------------------------------------------------------------
# Extracted result
# ----------------------------------------------------------------------

proc read_corners {spef} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_end.spef
read_corners $::env(RESULTS_DIR)/5_4_eco_end.spef
puts "eco: after repair"
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
