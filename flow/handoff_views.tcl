# ======================================================================
# handoff_views.tcl    Abstract and parasitics of the routed block
# ======================================================================

read_db $::env(HANDOFF_DB)
set views $::env(HANDOFF_DIR)

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------
# Every layer that carries a shape is blocked over the whole outline, so
# the chip routes nothing across the block.

write_abstract_lef -bloat_occupied_layers $views/tme.lef

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# The kit's OpenRCX rules hold one RC model, so the slow and fast files
# carry the same extraction.

set spef $views/tme_ss.spef
file delete $spef $views/tme_ff.spef

if {$::env(HANDOFF_PARASITICS) eq "placement"} {
    # Placement estimates, to try the views on a database without routing
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
    source $::env(TME_ROOT)/flow/parasitics.tcl
    estimate_parasitics -placement -spef_file $spef
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}

if {![file exists $spef]} {
    error "no parasitics written for $::env(HANDOFF_DB), which may not be routed"
}
file copy $spef $views/tme_ff.spef
