# ======================================================================
# slew_swap.tcl    Faster flavour for drivers near the slew limit
# ======================================================================
# Reads the routed database with its own extraction and gives every
# driver of a net with a pin within TME_SWAP_SLEW_MARGIN of the slew
# limit the SLVT flavour of its own size. The flavours share footprint
# and pins, so the wiring stands and only the stream changes. r23's
# route left 7 pins at FF up to 1.7 ps over the 320 ps limit, on the
# 103 loads of one BUFx10 in the completion unit.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(TME_FLOW_SDC)

# Extraction drops the router's patches from the database in memory
# (runs/r10_route_integrity.rst), so the routed database was extracted
# in a session of its own (eco_extract.tcl) and only its SPEF is read.
foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_start.spef }

set db [ord::get_db]
set block [ord::get_db_block]
set limit 320.0
set margin $::env(TME_SWAP_SLEW_MARGIN)

# Pins over a limit, from the checker's own listing
proc slew_violators {} {
    set text [sta::redirect_string_begin]
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

puts "swap: [llength [slew_violators]] pins over the Liberty limit before"

set_max_transition [expr {$limit * (1.0 - $margin / 100.0)}] [current_design]
set near [slew_violators]
puts "swap: [llength $near] pins within $margin% of the limit"

# Drivers of those pins' nets
set swapped {}
set kept {}
foreach pin $near {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {![llength $net]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set name [get_full_name [get_cells -of_objects $driver]]
        if {[lsearch -exact $swapped $name] >= 0} continue
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> stem]} {
            lappend kept "$name $master"
            continue
        }
        set faster [$db findMaster ${stem}_ASAP7_75t_SL]
        if {$faster eq "NULL" || [$faster getWidth] != [[$inst getMaster] getWidth]} {
            lappend kept "$name $master"
            continue
        }
        $inst swapMaster $faster
        lappend swapped $name
        puts "swap: $name $master -> [$faster getName]"
    }
}
puts "swap: [llength $swapped] drivers swapped, [llength $kept] kept: $kept"

# Judged again at the Liberty limit, on the same wiring
set_max_transition 1000000 [current_design]
set left [slew_violators]
puts "swap: [llength $left] pins over the Liberty limit after"
report_check_types -max_slew -violators

write_db $::env(RESULTS_DIR)/5_4_swap.odb
