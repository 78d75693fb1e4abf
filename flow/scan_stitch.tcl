# ======================================================================
# scan_stitch.tcl    Sixteen scan chains in placement order
# ======================================================================
# Runs after global placement. The clk flops are ordered in a serpentine
# over horizontal bands and cut into chains of equal length. The ring_clk
# flops form one run in the middle of the chain that passes nearest to
# them, so every chain starts and ends on clk flops. A DLLx1 lockup latch,
# clocked like the flop before it, sits at each change of clock.

source $::env(TME_ROOT)/flow/scan_clock.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains $::env(TME_SCAN_CHAINS)
set vt     [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_$vt]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order over bands of the given height, in database units
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Removes the tie, and any buffer behind it, that drove a net
proc drop_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            set loads 0
            foreach pin [$input getITerms] {
                if {[$pin isInputSignal]} { incr loads }
            }
            if {!$loads && ![llength [$input getBTerms]]} {
                drop_driver $input
                odb::dbNet_destroy $input
            }
        }
    }
}

proc new_cell {master name near} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    lassign [centre $near] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Inside the core, at the point nearest a port
proc port_point {bterm} {
    set box  [$bterm getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
    list $x $y
}

# ----------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------

set clk_flops  {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [clock_port [$inst findITerm CLK]] {
        clk      { lappend clk_flops $inst }
        ring_clk { lappend ring_flops $inst }
        default  { error "scan stitch: [$inst getName] is not clocked by clk or ring_clk" }
    }
}

set core_height [[$block getCoreArea] dy]
set band [expr {$core_height / (2 * $chains)}]
set clk_order  [serpentine $clk_flops $band]
set ring_order [serpentine $ring_flops $band]

# ----------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------

set total [expr {[llength $clk_order] + [llength $ring_order]}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {$total / $chains + ($chain < $total % $chains)}]
}

# The ring run joins the chain whose clk flops lie nearest its centre
set ring_x 0
set ring_y 0
foreach inst $ring_order {
    lassign [centre $inst] x y
    set ring_x [expr {$ring_x + $x}]
    set ring_y [expr {$ring_y + $y}]
}
set ring_count [llength $ring_order]
if {$ring_count} {
    set ring_x [expr {$ring_x / $ring_count}]
    set ring_y [expr {$ring_y / $ring_count}]
    set best ""
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set middle [lindex $clk_order [expr {$start + [lindex $lengths $chain] / 2}]]
        lassign [centre $middle] x y
        set distance [expr {abs($x - $ring_x) + abs($y - $ring_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set ring_chain $chain
        }
        incr start [lindex $lengths $chain]
    }
    if {[lindex $lengths $ring_chain] - $ring_count < 2} {
        error "scan stitch: $ring_count ring_clk flops do not fit inside one chain"
    }
} else {
    set ring_chain -1
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

set members {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set count [lindex $lengths $chain]
    if {$chain == $ring_chain} {
        set clk_part [lrange $clk_order $start [expr {$start + $count - $ring_count - 1}]]
        incr start [expr {$count - $ring_count}]
        set entry 1
        set best ""
        for {set index 1} {$index < [llength $clk_part]} {incr index} {
            lassign [centre [lindex $clk_part $index]] x y
            lassign [centre [lindex $ring_order 0]] rx ry
            set distance [expr {abs($x - $rx) + abs($y - $ry)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set entry $index
            }
        }
        lappend members [concat [lrange $clk_part 0 [expr {$entry - 1}]] $ring_order [lrange $clk_part $entry end]]
    } else {
        lappend members [lrange $clk_order $start [expr {$start + $count - 1}]]
        incr start $count
    }
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

set report [open $::env(TME_CHAIN_FILE) w]
puts $report "# Scan chains of tme, written by flow/scan_stitch.tcl after global placement"
puts $report "# Each chain runs from scan_in to scan_out through its flops in the order listed."
puts $report "# SDFHx1 has only QN, so a chain inverts when its flop count is odd."
puts $report "# chain  scan_in  scan_out  flops  lockups  inverting"
set lockups 0

for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lindex $members $chain]
    set first [lindex $flops 0]
    set last  [lindex $flops end]

    # scan_in port through its buffer to the first SI
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net  [$in_port getNet]
    set in_buf  [new_cell $buffer_master "scan_in_buf_$chain" $first]
    [$in_buf findITerm A] connect $in_net
    set source [odb::dbNet_create $block "scan_in_buf_${chain}_out"]
    [$in_buf findITerm Y] connect $source

    set lines {}
    set previous ""
    set chain_lockups 0
    foreach flop $flops {
        set domain [clock_port [$flop findITerm CLK]]
        if {$previous ne "" && $domain ne $previous_domain} {
            set latch [new_cell $lockup_master "scan_lockup_${chain}_$chain_lockups" $previous]
            [$latch findITerm D] connect $source
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set source [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
            [$latch findITerm Q] connect $source
            lappend lines "  lockup [$latch getName] $previous_domain"
            incr chain_lockups
        }
        [$flop findITerm SI] connect $source
        lappend lines "  flop [$flop getName] $domain"
        set source [output_net $flop QN]
        set previous $flop
        set previous_domain $domain
    }

    # Last QN through a buffer to scan_out, which the RTL ties low
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net  [$out_port getNet]
    if {[llength [$out_net getBTerms]] > 1} {
        $out_port disconnect
        set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
        $out_port connect $out_net
    } else {
        drop_driver $out_net
    }
    # The buffer stands at the port, so that the long wire from the last
    # flop is an inner net, which repair_design buffers. Placed at the
    # flop (r12), it drove up to 250 um to the port: 0.362 ns at
    # scan_out_buf_13/Y, over the 0.32 ns limit.
    set out_buf [new_cell $buffer_master "scan_out_buf_$chain" $last]
    $out_buf setLocation {*}[port_point $out_port]
    [$out_buf findITerm A] connect $source
    [$out_buf findITerm Y] connect $out_net

    set length [llength $flops]
    puts $report [format "chain %2d  scan_in\[%d\]  scan_out\[%d\]  %5d  %d  %d" \
        $chain $chain $chain $length $chain_lockups [expr {$length % 2}]]
    puts $report [join $lines "\n"]
    incr lockups $chain_lockups
}
close $report

global_connect

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "scan stitch: $total flops in $chains chains of $shortest to $longest, $lockups lockup latches"
puts "scan stitch: chain description in $::env(TME_CHAIN_FILE)"
