# ======================================================================
# eco_read_def.tcl    Routed ECO database from the spliced DEF
# ======================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_4_routed.def

set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        puts "eco read: [$net getName] has no wires"
        incr unrouted
    }
}
if {$unrouted > 0} { error "eco read: $unrouted nets without wires" }

write_db $::env(RESULTS_DIR)/5_route.odb
