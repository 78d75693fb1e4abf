# ======================================================================
# eco_slack.tcl    Setup slack of every driver pin of the 1.0 database
# ======================================================================
# The cone search must not load the nets of 1.0's worst paths (issue of
# release 1.1: the ECO leaves the worst 1.0 path as it is). This writes
# the worst setup slack over the flow's corners of each output pin of
# the 1.0 final database, with the flow's extracted parasitics, as
# "INSTANCE PIN SLACK_PS". eco_cones.py reuses no net whose driver is
# within its margin of the worst slack. A pin that no path reaches has
# no slack and is written as "inf".

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_base.odb 6_base.sdc
read_spef $::env(ECO_BASE_SPEF)

set count 0
set timed 0
set out [open $::env(ECO_SLACK) w]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    incr count
    if {$slack eq "" || [string is double -strict $slack] == 0 || abs($slack) > 1e20} {
        set slack inf
    } else {
        incr timed
        # OpenSTA's user unit here is the SDC's (ps on this kit)
        set slack [format %.2f $slack]
    }
    puts $out "[get_full_name [get_cells -of_objects $pin]] [get_property $pin lib_pin_name] $slack"
}
close $out
if {$timed == 0} { error "eco slack: no output pin has a setup slack" }
report_worst_slack -max
puts "eco slack: $timed of $count output pins timed"
