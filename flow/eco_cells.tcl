# ======================================================================
# eco_cells.tcl    Instance names of the 1.0 final database
# ======================================================================

read_db $::env(ECO_DB)

set list [open $::env(ECO_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $list [string map {\\ ""} [$inst getName]]
}
close $list
