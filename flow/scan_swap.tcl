# ======================================================================
# scan_swap.tcl    Scan flops in place of the core's DFFHQN
# ======================================================================
# SDFH has the same QN function with SE low. The scan flop takes the old
# flop's name and nets, and SE joins scan_en. SI stays open until the
# chains are stitched after global placement. TAP flops (tck) and the
# first stage of each synchronizer are not scanned.

source $::env(TME_ROOT)/flow/scan_clock.tcl

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
set skipped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} $master -> drive suffix]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk ring_clk} || [string match *sync_first* [$inst getName]]} {
        incr skipped
        continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster SDFH$drive$suffix] "${name}_scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

puts "scan swap: $swapped flops now SDFH, $skipped left out"
