# ======================================================================
# handoff_model.tcl    Liberty timing model of the block at one corner
# ======================================================================
# Only the corner's own libraries are loaded. With both corners in one
# session the fast model takes the slow clock-to-output delays, which
# would hide a hold miss at the chip.

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner $::env(HANDOFF_CORNER)
set libraries [dict get [list ss $::env(SLOW_LIB_FILES) ff $::env(FAST_LIB_FILES)] $corner]
foreach lib $libraries { read_liberty $lib }
read_db $::env(HANDOFF_DB)

set views $::env(HANDOFF_DIR)
read_spef $views/tme_$corner.spef
read_sdc $::env(HANDOFF_MODEL_SDC)
read_spef $views/tme_$corner.spef

write_timing_model -library_name tme_$corner -cell_name tme $views/tme_$corner.lib.part
file rename -force $views/tme_$corner.lib.part $views/tme_$corner.lib
