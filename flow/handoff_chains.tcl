# ======================================================================
# handoff_chains.tcl    Scan chain description traced from a database
# ======================================================================
# Follows each chain from its scan_in port to its scan_out port through
# the routed netlist, so buffers and inverters added by repair after the
# stitch are crossed and counted. The result is held to the chain file
# that the stitch wrote at placement.

source $::env(TME_ROOT)/flow/scan_clock.tcl

read_db $::env(HANDOFF_CHAIN_DB)
set block [ord::get_db_block]
set failures 0

proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

# The first few items of a list, for a verdict line
proc sample {items} {
    if {![llength $items]} { return "" }
    return " ([llength $items]: [join [lrange $items 0 3] {, }])"
}

# Next cells of a chain behind a net, found through buffers, delay cells
# and inverters. Each is {kind name pin parity}, with kind flop, lockup
# or port. Functional loads of the net are passed over.
proc next_cells {net parity} {
    set found {}
    set queue [list [list $net $parity]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] {} $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDFH* $master]} {
                if {$pin eq "SI"} { lappend found [list flop [$inst getName] $pin $parity] }
            } elseif {[string match DLL* $master]} {
                if {$pin eq "D"} { lappend found [list lockup [$inst getName] $pin $parity] }
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set step [string match INV* $master]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$parity ^ $step}]]
                    }
                }
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
verdict [expr {$chain_count == $::env(TME_SCAN_CHAINS)}] "$chain_count scan_in ports"

set traced {}
set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set cells {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set parity 0
    set end ""
    while {$end eq ""} {
        set found [next_cells $net $parity]
        if {[llength $found] != 1} {
            set end "forks or stops after [llength $cells] cells[sample $found]"
            break
        }
        lassign [lindex $found 0] kind name pin parity
        if {$kind eq "port"} {
            set end $name
            break
        }
        if {[dict exists $on_chain $name]} {
            set end "meets $name a second time"
            break
        }
        dict set on_chain $name $chain
        set inst [$block findInst $name]
        set domain [clock_port [$inst findITerm CLK]]
        lappend cells [list $kind $name $domain $parity]

        # Continue from the output that leads on, QN inverting
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs $iterm }
        }
        if {[llength $outputs] != 1} {
            set end "$name drives [llength $outputs] nets"
            break
        }
        set output [lindex $outputs 0]
        set net [$output getNet]
        set parity [expr {$parity ^ ([[$output getMTerm] getName] eq "QN")}]
    }
    verdict [expr {$end eq "scan_out\[$chain\]"}] "chain $chain from scan_in\[$chain\] to $end"
    dict set traced $chain [list $cells $parity]
}

# ----------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------
# Every scan flop is on exactly one chain, lengths differ by at most
# eight flops, and a lockup latch clocked like the flop before it sits
# at each change of clock.

set scan_flops 0
set off_chain {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} { lappend off_chain [$inst getName] }
}
verdict [expr {$scan_flops > 0 && ![llength $off_chain]}] "every one of $scan_flops scan flops on a chain[sample $off_chain]"

set lengths {}
set crossings {}
dict for {chain result} $traced {
    lassign $result cells parity
    set flops 0
    set previous {}
    foreach cell $cells {
        lassign $cell kind name domain
        if {$kind eq "flop"} {
            incr flops
            if {[llength $previous] && [lindex $previous 2] ne $domain && [lindex $previous 0] ne "lockup"} {
                lappend crossings "$chain at $name"
            }
            if {[lindex $previous 0] eq "lockup" && [lindex $previous 2] eq $domain} {
                lappend crossings "$chain [lindex $previous 1] within $domain"
            }
        }
        set previous $cell
    }
    lappend lengths $flops
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
verdict [expr {$longest - $shortest <= 8}] "chains of $shortest to $longest flops"
verdict [expr {![llength $crossings]}] "a lockup latch at every change of clock and nowhere else[sample $crossings]"

# ----------------------------------------------------------------------
# Chain file of the stitch
# ----------------------------------------------------------------------

set headers {}
set stitched {}
set file [open $::env(HANDOFF_CHAIN_FILE)]
while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        chain {
            set chain [lindex $fields 1]
            dict set headers $chain [lrange $fields 4 6]
            dict set stitched $chain {}
        }
        flop - lockup {
            dict lappend stitched $chain [lrange $fields 0 2]
        }
    }
}
close $file

set differences {}
dict for {chain result} $traced {
    lassign $result cells parity
    if {![dict exists $stitched $chain]} {
        lappend differences "chain $chain absent"
        continue
    }
    set listed {}
    set flops 0
    set lockups 0
    foreach cell $cells {
        lappend listed [lrange $cell 0 2]
        if {[lindex $cell 0] eq "flop"} { incr flops } else { incr lockups }
    }
    if {[dict get $headers $chain] ne [list $flops $lockups $parity]} {
        lappend differences "chain $chain header [dict get $headers $chain]"
    }
    set others [dict get $stitched $chain]
    for {set index 0} {$index < max([llength $listed], [llength $others])} {incr index} {
        if {[lindex $listed $index] ne [lindex $others $index]} {
            lappend differences "chain $chain cell $index [lindex $others $index 1]"
            break
        }
    }
}
verdict [expr {[dict size $stitched] == $chain_count && ![llength $differences]}] \
    "traced chains equal those of $::env(HANDOFF_CHAIN_FILE)[sample $differences]"

# ----------------------------------------------------------------------
# Description
# ----------------------------------------------------------------------

if {$failures} {
    puts "handoff_chains: $failures failed, nothing written"
    exit 1
}

set output $::env(HANDOFF_CHAIN_OUT)
set file [open $output.part w]
puts $file "# [string repeat = 70]"
puts $file "# tme_scan_chains.txt    Scan chains of the routed tme block"
puts $file "# [string repeat = 70]"
puts $file "# Written by flow/handoff_chains.tcl (make handoff-chains), traced in the"
puts $file "# final database from each scan_in port to its scan_out port."
puts $file "#"
puts $file "# Cells are listed in shift order, from scan_in. Buffers and inverters on"
puts $file "# the chain are not listed. The last column of a cell is the parity of"
puts $file "# the inversions between scan_in and its data input (SI of a flop, D of a"
puts $file "# lockup latch), and that of a chain the parity up to scan_out. SDFHx1"
puts $file "# has only QN, so every flop inverts. A DLLx1 lockup latch is clocked like"
puts $file "# the flop before it. Brackets in cell names are escaped as in the netlist"
puts $file "# database."
puts $file "#"
puts $file "# chain  scan_in  scan_out  flops  lockups  inverting"
puts $file "#   flop|lockup  cell  clock  inverting"
dict for {chain result} $traced {
    lassign $result cells parity
    set flops 0
    set lockups 0
    foreach cell $cells {
        if {[lindex $cell 0] eq "flop"} { incr flops } else { incr lockups }
    }
    puts $file [format "chain %2d  scan_in\[%d\]  scan_out\[%d\]  %5d  %d  %d" \
        $chain $chain $chain $flops $lockups $parity]
    foreach cell $cells {
        lassign $cell kind name domain inversion
        puts $file "  $kind $name $domain $inversion"
    }
}
close $file
file rename -force $output.part $output
puts "handoff_chains: $chain_count chains, [dict size $on_chain] cells, written to $output"
