# ======================================================================
# check_floorplan.tcl    Placed tme against its floorplan and scan targets
# ======================================================================
# Run in the flow's environment (make check-floorplan). CHECK_FAULT=pin
# first moves desc_valid to the north edge, CHECK_FAULT=track moves
# u_template0 up by one row, off the M4 tracks, and the check must then
# fail.

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc verdict {ok text} {
    upvar failures failures
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

proc um {value} {
    upvar dbu dbu
    expr {$value / double($dbu)}
}

if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) eq "pin"} {
    set x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
    place_pin -pin_name desc_valid -layer M5 -location [list $x [expr {[$die yMax] / double($dbu)}]] \
        -pin_size {0.024 0.240} -force_to_die_boundary
    puts "fault: desc_valid moved to the north edge"
}
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) eq "track"} {
    set inst [$block findInst u_template0.u_macro]
    if {$inst eq "NULL"} { set inst [$block findInst u_template0/u_macro] }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 270 * $dbu / 1000}]
    puts "fault: u_template0 moved up by one row"
}

# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------

set ratio [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($ratio - $::env(TME_ASPECT)) < 0.01}] \
    [format "core is %.1f x %.1f um, ratio %.3f" [um [$core dx]] [um [$core dy]] $ratio]

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
verdict [expr {abs($utilization - $::env(TME_UTILIZATION)) <= 3.0}] \
    [format "utilization %.1f%% against %s%%" $utilization $::env(TME_UTILIZATION)]

# ----------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------

proc side {bterm} {
    upvar die die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}

set misplaced {}
set top_layer [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    switch -glob $name {
        desc_*  { set wanted west }
        dma_*   -
        cpl_*   { set wanted east }
        post_*  { set wanted north }
        default { set wanted south }
    }
    if {[side $bterm] ne $wanted} { lappend misplaced "$name ([side $bterm], not $wanted)" }
    foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_layer} { lappend high_pins $name }
    }
}
verdict [expr {![llength $misplaced]}] "every port on its side [lrange $misplaced 0 4]"
verdict [expr {![llength $high_pins]}] "no pin above $::env(MAX_ROUTING_LAYER) [lrange $high_pins 0 4]"
verdict [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "signal routing ends at $::env(MAX_ROUTING_LAYER)"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

proc macro {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$wrapper?u_macro" [$inst getName]]} { return $inst }
    }
    error "no macro $wrapper"
}

# The left member is mirrored so both pin edges face the channel between
foreach {left right} {u_bucket0 u_bucket1 u_template0 u_template1 u_arrival0 u_arrival1
                      u_arrival2 u_arrival3 u_counter0 u_counter1 u_counter2 u_counter3} {
    set a [macro $left]
    set b [macro $right]
    set facing [expr {[$a getOrient] eq "MY" && [$b getOrient] eq "R0"
                      && [[$a getBBox] xMax] < [[$b getBBox] xMin]
                      && [[$a getBBox] yMin] == [[$b getBBox] yMin]}]
    verdict $facing "$left ([$a getOrient]) faces $right ([$b getOrient])"
}

# Every SRAM signal pin on an M4 track (r06 and r07 failed on pins
# between two tracks)
set m4 [[ord::get_db_tech] findLayer M4]
set m4_tracks {}
foreach y [[$block findTrackGrid $m4] getGridY] { dict set m4_tracks $y 1 }
set off_track {}
set macro_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $m4} continue
                incr macro_pins
                set box_y [expr {([$box yMin] + [$box yMax]) / 2}]
                switch [$inst getOrient] {
                    R0 - MY  { set yc [expr {[[$inst getBBox] yMin] + $box_y}] }
                    MX - R180 { set yc [expr {[[$inst getBBox] yMax] - $box_y}] }
                    default  { set yc none }
                }
                if {![dict exists $m4_tracks $yc]} {
                    lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
}
verdict [expr {$macro_pins > 0 && ![llength $off_track]}] \
    "[expr {$macro_pins - [llength $off_track]}] of $macro_pins SRAM M4 pins on an M4 track [lrange $off_track 0 2]"

set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set bucket [[macro u_bucket0] getBBox]
verdict [expr {[$bucket xMax] < $centre_x && [$bucket yMin] > $centre_y}] "bucket pair in the north-west"
set counter [[macro u_counter3] getBBox]
verdict [expr {[$counter xMin] > $centre_x && [$counter yMax] < [$core yMax] - [$core dy] / 4}] "bank cluster in the south-east"
foreach bank {0 1 2 3} {
    set arrival [[macro u_arrival$bank] getBBox]
    set counter [[macro u_counter$bank] getBBox]
    verdict [expr {[$arrival xMin] == [$counter xMin] && [$arrival yMin] > [$counter yMax]}] \
        "u_arrival$bank above u_counter$bank"
}
set template [[macro u_template0] getBBox]
verdict [expr {[$template yMin] > [[[macro u_arrival0] getBBox] yMax]
               && [$template xMin] > [[[macro u_counter0] getBBox] xMin]}] "template pair north of the bank cluster"

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

set keep_outs [$block getBlockages]
set intruders 0
foreach blockage $keep_outs {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin]
            && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} { incr intruders }
    }
}
verdict [expr {[llength $keep_outs] >= 5 && !$intruders}] \
    "[llength $keep_outs] keep-outs, $intruders cells inside them"

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set crowded 0
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach m $macros {
        if {[$box xMin] < [$m xMax] + $halo && [$box xMax] > [$m xMin] - $halo
            && [$box yMin] < [$m yMax] && [$box yMax] > [$m yMin]} { incr crowded }
    }
}
verdict [expr {!$crowded}] "no row within the macro halo ($crowded)"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# Each chain is walked in the database from scan_in to scan_out, through
# buffers, and must change clock only through a lockup latch.

source $::env(TME_ROOT)/flow/scan_clock.tcl

# The next scan input, lockup latch or scan_out port behind a net. The
# wire from a chain's last flop to the scan_out buffer at its port gets
# repeaters from repair_design (seven buffers on chain 13 in r13), so a
# link may pass up to 16 buffers.
proc next_link {net} {
    set front [list $net]
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
        set buffers {}
        foreach net $front {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                set master [[[$iterm getInst] getMaster] getName]
                if {$pin eq "SI"} { return [list flop [$iterm getInst]] }
                if {[string match DLL* $master] && $pin eq "D"} { return [list lockup [$iterm getInst]] }
                if {[string match BUF* $master]} { lappend buffers [[[$iterm getInst] findITerm Y] getNet] }
            }
        }
        set front $buffers
    }
    return {}
}

set lengths {}
set chained {}
set bad_links {}
set bare_crossings 0
for {set chain 0} {$chain < $::env(TME_SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set domain ""
    set latched 0
    set end ""
    while {1} {
        lassign [next_link $net] kind object
        if {$kind eq "flop"} {
            set clock [clock_port [$object findITerm CLK]]
            if {$domain ne "" && $clock ne $domain && !$latched} { incr bare_crossings }
            set domain $clock
            set latched 0
            incr flops
            lappend chained [$object getName]
            if {[string match *sync_first* [$object getName]]} { lappend bad_links [$object getName] }
            set net [[$object findITerm QN] getNet]
        } elseif {$kind eq "lockup"} {
            set latched 1
            set net [[$object findITerm Q] getNet]
        } else {
            if {$kind eq "port"} { set end [$object getName] }
            break
        }
    }
    verdict [expr {$end eq "scan_out\[$chain\]"}] "chain $chain: $flops flops from scan_in\[$chain\] to $end"
    lappend lengths $flops
}
verdict [expr {!$bare_crossings}] "every change of clock in a chain has a lockup latch ($bare_crossings without)"

set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict [expr {[llength $lengths] == 16 && $spread <= 8}] "16 chains within $spread flops of each other"

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
verdict [expr {$scan_flops == [llength $chained] && [llength [lsort -unique $chained]] == $scan_flops}] \
    "every scan flop in exactly one chain ($scan_flops)"
verdict [expr {![llength $bad_links]}] "no synchronizer first stage in a chain"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
