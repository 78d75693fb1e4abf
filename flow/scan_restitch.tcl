# ======================================================================
# scan_restitch.tcl    Scan chains stitched again along the clock tree
# ======================================================================
# Runs in cts_repair.tcl, before any wire is estimated. The chains of
# scan_stitch.tcl are taken apart and the flops ordered by a walk of each
# tree: the leaves under one buffer follow each other, later ones first,
# and the flops of a leaf in a nearest-neighbour path. Most links then join two flops of one leaf. A link between leaves
# mostly goes to a leaf clocked no later, from a branch close by, so that
# little of the clock path lies outside the common part.

source $::env(TME_ROOT)/flow/scan_clock.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains $::env(TME_SCAN_CHAINS)
set vt     [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_$vt]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    expr {$loads + [llength [$net getBTerms]]}
}

# Pins are let go one by one before a net or cell is destroyed, so that
# the timer hears of each. A net destroyed with its driver still on it
# left the timer a stale pin, and repair_design then crashed.
proc drop_net {net} {
    foreach iterm [$net getITerms] { $iterm disconnect }
    odb::dbNet_destroy $net
}

proc drop_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    odb::dbInst_destroy $inst
}

# A net left without loads loses its repair buffers back to the first
# cell that is not one. The scan_in buffers stay for the new chains.
proc prune {net} {
    if {$net eq "NULL" || [net_loads $net]} return
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        drop_net $net
        return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match scan_in_buf_* [$inst getName]]} return
    if {![regexp {^(BUF|HB)} $master] || [string match clk* [$inst getName]]} {
        drop_net $net
        return
    }
    set input [[$inst findITerm A] getNet]
    drop_inst $inst
    drop_net $net
    prune $input
}

# ----------------------------------------------------------------------
# Scan flops and their leaves
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_port [$inst findITerm CLK]]
    if {$domain ni {clk ring_clk}} {
        error "scan restitch: [$inst getName] is not clocked by clk or ring_clk"
    }
    lappend flops $inst
    dict set domain_of [$inst getName] $domain
    dict lappend ::leaf_flops [[$inst findITerm CLK] getNet] $inst
}

# Clock arrival of each leaf at FF, from cts_post.tcl
set file [open $::env(TME_LEAF_ARRIVALS)]
while {[gets $file line] >= 0} {
    lassign $line name value
    set read_arrival($name) $value
}
close $file
dict for {leaf members} $::leaf_flops {
    if {![info exists read_arrival([$leaf getName])]} {
        error "scan restitch: no clock arrival for leaf [$leaf getName]"
    }
    dict set ::arrival $leaf $read_arrival([$leaf getName])
}

# ----------------------------------------------------------------------
# Walk of each tree
# ----------------------------------------------------------------------
# Children of a net are visited in falling order of their mean leaf
# arrival; the flops of a leaf from the one nearest the last flop.

proc subtree_nets {net} {
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend children [$out getNet] }
            }
        }
    }
    return $children
}

proc mean_arrival {net} {
    if {[dict exists $::mean_cache $net]} { return [dict get $::mean_cache $net] }
    set sum 0.0
    set count 0
    if {[dict exists $::leaf_flops $net]} {
        set flops [llength [dict get $::leaf_flops $net]]
        set sum [expr {$sum + $flops * [dict get $::arrival $net]}]
        incr count $flops
    }
    foreach child [subtree_nets $net] {
        lassign [mean_arrival $child] child_mean child_count
        set sum [expr {$sum + $child_mean * $child_count}]
        incr count $child_count
    }
    set result [list [expr {$count ? $sum / $count : 0.0}] $count]
    dict set ::mean_cache $net $result
    return $result
}

proc walk {net} {
    if {[dict exists $::leaf_flops $net]} {
        set left [dict get $::leaf_flops $net]
        while {[llength $left]} {
            set best 0
            set best_distance ""
            for {set index 0} {$index < [llength $left]} {incr index} {
                lassign [centre [lindex $left $index]] x y
                set distance [expr {abs($x - [lindex $::last_point 0]) + abs($y - [lindex $::last_point 1])}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            set flop [lindex $left $best]
            lappend ::walk_order $flop
            set ::last_point [centre $flop]
            set left [lreplace $left $best $best]
        }
    }
    set keyed {}
    foreach child [subtree_nets $net] {
        lassign [mean_arrival $child] mean count
        if {$count} { lappend keyed [list $mean $child] }
    }
    foreach item [lsort -real -decreasing -index 0 $keyed] {
        walk [lindex $item 1]
    }
}

set ::mean_cache [dict create]
foreach port {clk ring_clk} {
    set ::walk_order {}
    set ::last_point [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]]
    walk [[$block findBTerm $port] getNet]
    set order($port) $::walk_order
}
set clk_order  $order(clk)
set ring_order $order(ring_clk)
if {[llength $clk_order] + [llength $ring_order] != [llength $flops]} {
    error "scan restitch: the walks reach [expr {[llength $clk_order] + [llength $ring_order]}] of [llength $flops] scan flops"
}

# ----------------------------------------------------------------------
# Old chains apart
# ----------------------------------------------------------------------

set loose {}
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {D Q}} { lappend loose [[$iterm getNet] getName] }
    }
    drop_inst $inst
}
foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] eq "NULL"} continue
    lappend loose [[$si getNet] getName]
    $si disconnect
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set pin [[$block findInst "scan_out_buf_$chain"] findITerm A]
    lappend loose [[$pin getNet] getName]
    $pin disconnect
}
set before [llength [$block getInsts]]
foreach name [lsort -unique $loose] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { prune $net }
}
puts "scan restitch: old chains removed, [expr {$before - [llength [$block getInsts]]}] buffers of them with them"

# ----------------------------------------------------------------------
# Chain lengths and the ring run
# ----------------------------------------------------------------------
# As in scan_stitch.tcl: equal lengths, the ring_clk flops one run in
# the chain that passes nearest their centre, entered at its closest flop.

set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {$total / $chains + ($chain < $total % $chains)}]
}

set ring_count [llength $ring_order]
set ring_chain -1
if {$ring_count} {
    set ring_x 0
    set ring_y 0
    foreach inst $ring_order {
        lassign [centre $inst] x y
        set ring_x [expr {$ring_x + $x}]
        set ring_y [expr {$ring_y + $y}]
    }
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
        error "scan restitch: $ring_count ring_clk flops do not fit inside one chain"
    }
}

set parts {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set count [lindex $lengths $chain]
    if {$chain == $ring_chain} {
        set clk_part [lrange $clk_order $start [expr {$start + $count - $ring_count - 1}]]
        incr start [expr {$count - $ring_count}]
        lassign [centre [lindex $ring_order 0]] rx ry
        set entry 1
        set best ""
        for {set index 1} {$index < [llength $clk_part]} {incr index} {
            lassign [centre [lindex $clk_part $index]] x y
            set distance [expr {abs($x - $rx) + abs($y - $ry)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set entry $index
            }
        }
        lappend parts [concat [lrange $clk_part 0 [expr {$entry - 1}]] $ring_order [lrange $clk_part $entry end]]
    } else {
        lappend parts [lrange $clk_order $start [expr {$start + $count - 1}]]
        incr start $count
    }
}

# Each part goes to the chain whose scan_in port lies at the same rank
# from the west, so that the long wires to the south ports do not cross
set keyed {}
for {set index 0} {$index < $chains} {incr index} {
    set sum 0
    foreach inst [lindex $parts $index] {
        incr sum [lindex [centre $inst] 0]
    }
    lappend keyed [list [expr {$sum / [llength [lindex $parts $index]]}] $index]
}
set ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    lappend ports [list [$box xMin] $chain]
}
set port_rank [lsort -integer -index 0 $ports]
set rank 0
foreach item [lsort -integer -index 0 $keyed] {
    set chain_members([lindex $port_rank $rank 1]) [lindex $parts [lindex $item 1]]
    incr rank
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

set report [open $::env(TME_CHAIN_FILE) w]
puts $report "# Scan chains of tme, written by flow/scan_restitch.tcl after the clock tree"
puts $report "# Each chain runs from scan_in to scan_out through its flops in the order listed."
puts $report "# SDFHx1 has only QN, so a chain inverts when its flop count is odd."
puts $report "# chain  scan_in  scan_out  flops  lockups  inverting"
set lockups 0
set leaf_changes 0

for {set chain 0} {$chain < $chains} {incr chain} {
    set chain_flops $chain_members($chain)
    set first [lindex $chain_flops 0]

    # The scan_in buffer moves beside the first flop
    set in_buf [$block findInst "scan_in_buf_$chain"]
    $in_buf setLocation {*}[centre $first]
    $in_buf setPlacementStatus PLACED
    set source [[$in_buf findITerm Y] getNet]

    set lines {}
    set previous ""
    set chain_lockups 0
    foreach flop $chain_flops {
        set domain [dict get $domain_of [$flop getName]]
        if {$previous ne "" && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$chain_lockups"]
            $latch setLocation {*}[centre $previous]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $source
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set source [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
            [$latch findITerm Q] connect $source
            lappend lines "  lockup [$latch getName] $previous_domain"
            incr chain_lockups
        }
        if {$previous ne "" && [[$flop findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
            incr leaf_changes
        }
        [$flop findITerm SI] connect $source
        lappend lines "  flop [$flop getName] $domain"
        set source [output_net $flop QN]
        set previous $flop
        set previous_domain $domain
    }
    [[$block findInst "scan_out_buf_$chain"] findITerm A] connect $source

    set length [llength $chain_flops]
    puts $report [format "chain %2d  scan_in\[%d\]  scan_out\[%d\]  %5d  %d  %d" \
        $chain $chain $chain $length $chain_lockups [expr {$length % 2}]]
    puts $report [join $lines "\n"]
    incr lockups $chain_lockups
}
close $report

global_connect

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "scan restitch: $total flops in $chains chains of $shortest to $longest, $lockups lockup latches, $leaf_changes links between leaves"
puts "scan restitch: chain description in $::env(TME_CHAIN_FILE)"
