# ======================================================================
# tme_common.tcl    Clocks, ports and exceptions of every mode
# ======================================================================
# The mode file sets sdc_mode to func, shift, capture, bist or flow.

set_units -time ps -capacitance fF

set shift_mode [expr {$sdc_mode eq "shift"}]

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
# In shift, clk and ring_clk come from one tester timing at 100 MHz.

if {$shift_mode} {
    set clk_period  10000
    set ring_period 10000
    set clk_setup   300
    set ring_setup  300
} else {
    set clk_period  1176
    set ring_period 5000
    set clk_setup   35
    set ring_setup  150
}
set tck_period 20000
set tck_setup  600
set hold_margin 8

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck      -period $tck_period  [get_ports tck]

set_clock_uncertainty -setup $clk_setup  [get_clocks clk]
set_clock_uncertainty -setup $ring_setup [get_clocks ring_clk]
set_clock_uncertainty -setup $tck_setup  [get_clocks tck]
set_clock_uncertainty -hold  $hold_margin [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------
# The macros have a typical view only, so they take 10%.

set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram_256x128}]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Test mode and the BIST select are register outputs. The mapped flop may
# have only QN, which then takes the opposite value.

# Tie cells that the flow places beside a register take its name too
proc register_output {pattern level} {
    foreach cell [get_cells $pattern] {
        set name [get_full_name $cell]
        if {![llength [get_pins -quiet $name/CLK]]} continue
        if {[llength [get_pins -quiet $name/Q]]} {
            return [list $level [get_pins $name/Q]]
        }
        return [list [expr {!$level}] [get_pins $name/QN]]
    }
    error "no register matches $pattern"
}

# Synthesis names these registers after the ports they drive
set test_mode_flop {u_tap.test_mode$*}
set bist_sel_flop  {u_mbist.bist_sel$*}

switch $sdc_mode {
    func {
        # Mission mode: scan shift off
        set_case_analysis 0 [get_ports scan_en]
        lassign [register_output $test_mode_flop 0] level pin
        # Mission mode: the TAP does not hold the SCAN instruction
        set_case_analysis $level $pin
        lassign [register_output $bist_sel_flop 0] level pin
        # Mission mode: every collar passes the function to its macro
        set_case_analysis $level $pin
    }
    shift {
        lassign [register_output $test_mode_flop 1] level pin
        # Shift: the TAP holds the SCAN instruction
        set_case_analysis $level $pin
    }
    capture {
        # Capture: scan enable low for the two at-speed pulses
        set_case_analysis 0 [get_ports scan_en]
        lassign [register_output $test_mode_flop 1] level pin
        # Capture: the TAP holds the SCAN instruction
        set_case_analysis $level $pin
    }
    bist {
        # BIST: scan shift off
        set_case_analysis 0 [get_ports scan_en]
        lassign [register_output $test_mode_flop 0] level pin
        # BIST: the TAP runs BIST_CTRL, so test mode is off
        set_case_analysis $level $pin
    }
}

# ----------------------------------------------------------------------
# Drive and load at the ports
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# clk ports
# ----------------------------------------------------------------------

set clk_edge [at_mean_arrival clk]

# An input path shares no clock path with the register at mean arrival
# that its delay refers to, so the flow's repair holds every input 10 ps
# earlier than sign-off does. desc_valid lost 15 ps of hold from global
# route to extraction in r19, 3 ps more than the repair's hold margin.
set input_hold_min [expr {$sdc_mode eq "flow" ? -10 : 0}]

if {$shift_mode} {
    set desc_budget 4000
    set post_budget 4000
    set east_budget 4000
    set scan_budget 4000
} else {
    set desc_budget 765
    set post_budget 530
    set east_budget 590
    set scan_budget [expr {$clk_period / 2}]
}

set desc_inputs  [get_ports {desc_valid desc_data[*]}]
set post_inputs  [get_ports {post_valid post_data[*]}]
set east_inputs  [get_ports {dma_ready cpl_ready}]
set east_outputs [get_ports {dma_valid dma_data[*] cpl_valid cpl_data[*]}]
set scan_inputs  [get_ports {scan_en scan_in[*]}]

# scan_en is timed in shift only, at the tester rate, and held by case
# analysis in the other sign-off modes. The flow gives it a hold bound
# alone, so that repair delays the branches near the port without sizing
# the tree for the core period.
if {$sdc_mode eq "flow"} {
    set scan_inputs [get_ports {scan_in[*]}]
    set_input_delay {*}$clk_edge -min $input_hold_min [get_ports scan_en]
}

set_input_delay  {*}$clk_edge -max $desc_budget $desc_inputs
set_input_delay  {*}$clk_edge -min $input_hold_min $desc_inputs
set_output_delay {*}$clk_edge -max $desc_budget [get_ports desc_ready]
set_output_delay {*}$clk_edge -min 0            [get_ports desc_ready]

set_input_delay  {*}$clk_edge -max $post_budget $post_inputs
set_input_delay  {*}$clk_edge -min $input_hold_min $post_inputs
set_output_delay {*}$clk_edge -max $post_budget [get_ports post_ready]
set_output_delay {*}$clk_edge -min 0            [get_ports post_ready]

set_input_delay  {*}$clk_edge -max $east_budget $east_inputs
set_input_delay  {*}$clk_edge -min $input_hold_min $east_inputs
set_output_delay {*}$clk_edge -max $east_budget $east_outputs
set_output_delay {*}$clk_edge -min 0            $east_outputs

set_input_delay  {*}$clk_edge -max $scan_budget $scan_inputs
set_input_delay  {*}$clk_edge -min $input_hold_min $scan_inputs
set_output_delay {*}$clk_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_edge -min 0            [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# ring_clk ports
# ----------------------------------------------------------------------

set ring_edge [at_mean_arrival ring_clk]
set ring_budget [expr {$shift_mode ? 4000 : 2000}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring_edge -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_edge -min $input_hold_min $ring_inputs
set_output_delay {*}$ring_edge -max $ring_budget $ring_outputs
set_output_delay {*}$ring_edge -min 0            $ring_outputs

# ----------------------------------------------------------------------
# tck ports
# ----------------------------------------------------------------------

set tck_edge [at_mean_arrival tck]

set_input_delay  {*}$tck_edge -max 8000 [get_ports {tms tdi}]
set_input_delay  {*}$tck_edge -min $input_hold_min [get_ports {tms tdi}]
set_output_delay {*}$tck_edge -max 8000 [get_ports tdo]
set_output_delay {*}$tck_edge -min 0    [get_ports tdo]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------
# rst_n and ring_rst_n are sampled by two-flop synchronizers, so both
# edges act on a clock edge, or in test mode come straight from the
# tester. trst_n clears the TAP flops asynchronously.

set reset_ports [get_ports {rst_n ring_rst_n trst_n}]
# Each reset reaches its synchronizer or the TAP within one core period
set_max_delay 1176 -ignore_clock_latency -from $reset_ports
# Asynchronous reset inputs: no hold relation to any clock
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------
# clk, ring_clk and tck are asynchronous to each other. Each direction is
# bounded to one core period, and hold has no meaning across unrelated
# clocks. In shift, clk and ring_clk are one tester timing, and the bound
# starts only at the handshake registers, the launch points of every
# functional crossing. The two scan links through the lockup latches are
# then timed as paths of one clock, setup and hold. Elsewhere the links
# are not used, but the scan flops keep an SI check with no condition, so
# the bound covers both clocks whole.

if {$shift_mode} {
    set ring_to_core [get_cells {u_ring.config_req_q* u_ring.config_hold_q* u_ring.status_ack_q*}]
    set core_to_ring [get_cells {u_ring.status_req_q* u_ring.status_hold_q* u_ring.config_ack_q*}]
} else {
    set ring_to_core [get_clocks ring_clk]
    set core_to_ring [get_clocks clk]
}

# Configuration handshake and held words, ring to core
set_max_delay 1176 -ignore_clock_latency -from $ring_to_core -to [get_clocks clk]
# Asynchronous crossing, ring to core: no hold relation
set_false_path -hold -from $ring_to_core -to [get_clocks clk]
# Status handshake and held words, core to ring
set_max_delay 1176 -ignore_clock_latency -from $core_to_ring -to [get_clocks ring_clk]
# Asynchronous crossing, core to ring: no hold relation
set_false_path -hold -from $core_to_ring -to [get_clocks ring_clk]
# Test mode and BIST request, TAP to core
set_max_delay 1176 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Asynchronous crossing, TAP to core: no hold relation
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST done and status words, core to TAP
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Asynchronous crossing, core to TAP: no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Test mode reaches the ring only where the flow leaves it free
if {$sdc_mode eq "flow"} {
    # Test mode into the ring's reset synchronizer, TAP to ring
    set_max_delay 1176 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks ring_clk]
    # Asynchronous crossing, TAP to ring: no hold relation
    set_false_path -hold -from [get_clocks tck] -to [get_clocks ring_clk]
}
