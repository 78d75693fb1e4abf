# ======================================================================
# handoff_sdc.tcl    One mode's constraints written out flat
# ======================================================================
# The mode SDC is read on the routed block with both corners and their
# parasitics, as for sign-off, so that each port budget counts from the
# register that sign-off chose. The written file holds that register,
# the propagated clocks and every case value as plain SDC.

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners ss ff
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner ss $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner ff $lib }
read_db $::env(HANDOFF_DB)

set views $::env(HANDOFF_DIR)
set mode  $::env(HANDOFF_MODE)

# A load set after the parasitics is timed wrongly until they are read
# again, so they are read on both sides of the SDC.
foreach corner {ss ff} { read_spef -corner $corner $views/tme_$corner.spef }
set clock_tree_built 1
read_sdc $::env(TME_ROOT)/constraints/tme_$mode.sdc
foreach corner {ss ff} { read_spef -corner $corner $views/tme_$corner.spef }

# write_sdc gives no units, so the file states those of the session
write_sdc -no_timestamp $views/tme_$mode.sdc.body
set body [open $views/tme_$mode.sdc.body]
set part [open $views/tme_$mode.sdc.part w]
puts $part "set_units -time ps -capacitance fF"
fcopy $body $part
close $body
close $part
file delete $views/tme_$mode.sdc.body

# Worst slacks under the source SDC, which the written one must repeat
set record [open $::env(HANDOFF_WORK)/tme_$mode.slack w]
foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts $record [format "%s %.3f %.3f" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $record
file rename -force $views/tme_$mode.sdc.part $views/tme_$mode.sdc
