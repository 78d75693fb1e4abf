# ======================================================================
# write_def.tcl    DEF of a database, for the layout picture
# ======================================================================

read_db $::env(TME_DB)
write_def $::env(TME_DEF)
exit
