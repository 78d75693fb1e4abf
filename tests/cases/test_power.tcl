# ======================================================================
# test_power.tcl    Power and static drop of one test load
# ======================================================================

set step     $::env(TEST_POWER_STEP)
set load     $::env(TEST_POWER_LOAD)
set database $::env(TEST_POWER_DB)
set limits   $::env(TEST_POWER_LIMITS)
set settings $::env(TEST_POWER_SETTINGS)
set result   $::env(TEST_POWER_RESULT)

set failures {}
file delete -force $result

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL  $message"
}

# Results so far, then the verdict
proc finish {} {
    global failures result figures
    set channel [open $result w]
    foreach {key value} $figures {
        puts $channel [format "%-28s %s" $key $value]
    }
    foreach failure $failures {
        puts $channel "FAIL  $failure"
    }
    close $channel
    exit [expr {[llength $failures] > 0}]
}

set figures [list load $load]

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

foreach path [list $database $limits $settings] {
    if {![file readable $path]} {
        fail "no file $path"
        finish
    }
}

# ----------------------------------------------------------------------
# Specification figures
# ----------------------------------------------------------------------
# Per-macro power, the drop limit and the supply corner come from the
# limits file. The per-macro figure is for an access in every cycle of
# the func core clock, so a cycle's access costs that power times the
# period.

set limits_text [read_text $limits]
array set macro_mw {}
foreach {- master milliwatts} [regexp -all -inline -line {^\s*macro_mw\.(\w+)\s*=\s*([0-9.eE+-]+)} $limits_text] {
    set macro_mw($master) $milliwatts
}
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits_text -> drop_limit_pct]} {
    fail "$limits gives no ir_drop_pct"
}
if {![regexp -line {^\s*corner\s*=\s*"(\w+)"} $limits_text -> corner]} {
    fail "$limits gives no power corner"
}
set core_period_ns {}
foreach block [lrange [split [string map {{[[timing.clock]]} \x01} $limits_text] \x01] 1 end] {
    if {[regexp {name\s*=\s*\["clk"\]} $block] && [regexp {modes\s*=\s*\[[^\]]*"func"} $block]} {
        regexp -line {^\s*period_ns\s*=\s*([0-9.]+)} $block -> core_period_ns
    }
}
if {$core_period_ns eq ""} {
    fail "$limits gives no func period of clk"
}
if {[array size macro_mw] == 0} {
    fail "$limits gives no power.macro_mw"
}
if {[llength $failures]} finish

# ----------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------
# The [power] sources that flow/bumps.tcl wrote for the sign-off
# command's ir check, each a layer and a point in um

set current {}
foreach supply {VDD VSS} {
    set sources($supply) {}
}
foreach line [split [read_text $settings] \n] {
    if {[regexp {^\s*sources\.(\w+)\s*=\s*\[} $line -> current]} continue
    if {[regexp {^\s*\]} $line]} {
        set current {}
    } elseif {[info exists sources($current)] && [regexp {\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\]} $line -> layer x y]} {
        lappend sources($current) [list $layer $x $y]
    }
}
foreach supply {VDD VSS} {
    if {[llength $sources($supply)] == 0} {
        fail "$settings lists no point in sources.$supply"
    }
}

# Port driver and load, from the same file
set settings_text [read_text $settings]
if {![regexp -line {^\s*driver\s*=\s*"(\w+)"} $settings_text -> port_driver]
    || ![regexp -line {^\s*load_ff\s*=\s*([0-9.]+)} $settings_text -> port_load_ff]} {
    fail "$settings gives no port driver and load"
}
if {[llength $failures]} finish

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
# The power corner's Liberty of the three threshold flavours, and the
# macros' own single view

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach flavour {LVT RVT SLVT} {
        set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
        if {[llength $found] != 1} {
            fail "no single $corner Liberty of $group $flavour in $library_dir"
        }
        lappend libraries {*}$found
    }
}
foreach master [array names macro_mw] {
    lappend libraries $library_dir/$master.lib
}
if {[llength $failures]} finish

# ----------------------------------------------------------------------
# Instance power of a bench window
# ----------------------------------------------------------------------
# This step alone reads Liberty. It writes every instance's power in the
# layout of the sign-off command's power/instances.tsv, and its own
# figures to a file of the same name ending in .txt. With
# TEST_POWER_BOUND set, it also writes each instance's power at the
# bound on the capture load to that file.

if {$step eq "instances"} {
    set activity_script $::env(TEST_POWER_ACTIVITY)
    set table_path      $::env(TEST_POWER_INSTANCES)
    set spef            $::env(TEST_POWER_SPEF)
    set chains          $::env(TEST_POWER_CHAINS)
    set bound_path      {}
    if {[info exists ::env(TEST_POWER_BOUND)]} {
        set bound_path $::env(TEST_POWER_BOUND)
        file delete -force $bound_path
    }
    file delete -force $table_path
    foreach path [list $activity_script $spef $chains] {
        if {![file readable $path]} {
            fail "no file $path"
        }
    }
    if {[llength $failures]} finish

    # Scan flops of the core clock
    set clock_port clk
    array set scan_flop {}
    foreach line [split [read_text $chains] \n] {
        if {[regexp {^\s*flop\s+(\S+)\s+(\S+)} $line -> name domain] && $domain eq $clock_port} {
            set scan_flop([string map {\\ {}} $name]) 1
        }
    }
    if {[array size scan_flop] == 0} {
        fail "$chains lists no scan flop of $clock_port"
        finish
    }

    suppress_message STA 1212
    foreach library $libraries {
        read_liberty $library
    }
    read_db $database

    # Flat names hold dots, so the file's own divider is taken while it
    # is read.
    if {[catch {
        sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
        read_spef $spef
    } message]} {
        fail "$spef: $message"
        finish
    }
    sta::set_path_divider /
    lappend figures parasitics "{[file tail $spef]}"

    # Port drivers and loads of the sign-off configuration
    set_cmd_units -time ns -capacitance pF
    set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
    set_load [expr {$port_load_ff * 1e-3}] [all_outputs]

    # Activity of every pin, counted from the window's VCD by
    # test_power_activity.awk. No clock is defined, because OpenSTA
    # gives every pin of a clock's network that clock's activity, gated
    # and stopped branches included. Transitions at the outputs of the
    # scan flops are counted on the way.
    if {[catch {source $activity_script} message]} {
        fail "$activity_script: $message"
        finish
    }
    set pins 0
    set annotated 0
    set toggles 0.0
    set flops_seen 0
    foreach inst [sta::network_leaf_instances] {
        set flop [info exists scan_flop([string map {\\ {}} [get_full_name $inst]])]
        incr flops_seen $flop
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            incr pins
            set name [string map {\\ {}} [get_full_name $pin]]
            if {[info exists activity($name)]} {
                sta::set_power_pin_activity $pin {*}$activity($name)
                incr annotated
                if {$flop && [get_property $pin direction] eq "output"} {
                    set toggles [expr {$toggles + [lindex $activity($name) 0] * $activity_span_ps * 1e-12}]
                }
            }
        }
    }
    foreach port [get_ports *] {
        set name [string map {\\ {}} [get_full_name $port]]
        if {[info exists activity($name)] && [get_property $port direction] eq "input"} {
            sta::set_power_input_port_activity $port {*}$activity($name)
        }
    }
    set annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
    lappend figures annotated_pct [format %.2f $annotated_pct]
    if {$annotated_pct < 95.0} {
        fail [format "the VCD gives the activity of %.1f%% of %d pins, not 95%%" $annotated_pct $pins]
        finish
    }
    if {$flops_seen != [array size scan_flop]} {
        fail "$chains lists [array size scan_flop] scan flops of $clock_port, the netlist holds $flops_seen of them"
        finish
    }
    if {![info exists activity($clock_port)]} {
        fail "the VCD gives no activity of $clock_port"
        finish
    }
    lassign $activity($clock_port) clock_density clock_duty
    set pulses [expr {round($clock_density * $activity_span_ps * 1e-12 / 2.0)}]
    lappend figures pulses $pulses scan_flops [array size scan_flop] flop_toggles [expr {round($toggles)}]

    set channel [open $table_path w]
    puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $inst]]
        set power [sta::instance_power $inst [sta::cmd_scene]]
        lassign $power internal switching leak
        set dynamic($name) [expr {$internal + $switching}]
        set leakage($name) $leak
        set cell_of($name) [get_property $inst ref_name]
        puts $channel [join [list $name $cell_of($name) {*}$power] \t]
    }
    close $channel
    if {$bound_path eq ""} finish

    # ------------------------------------------------------------------
    # Parts of the load
    # ------------------------------------------------------------------
    # The clock tree is every buffer, inverter and clock gate reached
    # from the clock port, and its sinks are the flops and latches that
    # it clocks. A second pass sets every pin on the tree to the port's
    # own activity, as if every gate were open, and stops every other
    # pin of the sinks. That gives the tree's power with every gate open
    # and each sink's power from its clock alone.

    set block [ord::get_db_block]
    set clock_nets [list [[$block findBTerm $clock_port] getNet]]
    array set on_tree {}
    array set tree {}
    array set sink {}
    array set macro {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macro([string map {\\ {}} [$inst getName]]) 1
        }
    }
    for {set next 0} {$next < [llength $clock_nets]} {incr next} {
        set net [lindex $clock_nets $next]
        set on_tree([string map {\\ {}} [$net getName]]) 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [string map {\\ {}} [$inst getName]]
            if {[info exists tree($name)] || [info exists macro($name)]} continue
            if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
                set tree($name) 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend clock_nets [$output getNet]
                    }
                }
            } else {
                set sink($name) 1
            }
        }
    }

    array set clocked {}
    foreach inst [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $inst]]
        if {![info exists tree($name)] && ![info exists sink($name)]} continue
        set clocked($name) 0.0
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            set pin_name [string map {\\ {}} [get_full_name $pin]]
            set measured [expr {[info exists activity($pin_name)] ? $activity($pin_name) : {0 0}}]
            if {[info exists on_tree([string map {\\ {}} [get_full_name [$pin net]]])]} {
                if {[get_property $pin direction] eq "input"} {
                    set clocked($name) [lindex $measured 0]
                }
                sta::set_power_pin_activity $pin $clock_density $clock_duty
            } elseif {[info exists sink($name)]} {
                sta::set_power_pin_activity $pin 0 [lindex $measured 1]
            }
        }
    }
    foreach inst [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $inst]]
        if {[info exists clocked($name)]} {
            lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching
            set full($name) [expr {$internal + $switching}]
        }
    }

    # ------------------------------------------------------------------
    # Bound on the load
    # ------------------------------------------------------------------
    # Measured power = leakage + macros + clock tree + sink clocks +
    # data. Leakage and the macros' Liberty power do not depend on the
    # fill, and the drop step adds every macro's access figure in full.
    # The tree and the sink clocks are taken with every gate open. Data
    # switching (every other cell, and a sink's power beyond its clock's
    # share at the measured clock) grows with the scan flops that change
    # at the pulses. It is scaled by the ratio of every scan flop on clk
    # changing at every pulse to the changes counted here, and capped at
    # the data power with every pin changing once at each pulse, the most
    # that these pulses can cause without glitches.
    #
    # The scaled data power is spread over the cells in proportion to
    # their power at that cap. Scaled in place, it would stay in the few
    # units that this fill happens to wake and give a local drop that no
    # full-toggle load has.

    set scan_changes [expr {$pulses * [array size scan_flop]}]
    if {$pulses < 1 || $toggles < 1.0} {
        fail "no bound: $pulses clock pulses and [expr {round($toggles)}] scan flop changes in the window"
        finish
    }
    set ratio [expr {$scan_changes / $toggles}]

    # Parts of the measured power
    foreach part {leakage macro tree tree_full sink sink_full data capacity} {
        set part_w($part) 0.0
    }
    foreach name [array names dynamic] {
        set part_w(leakage) [expr {$part_w(leakage) + $leakage($name)}]
        set data($name) 0.0
        if {[info exists macro($name)]} {
            set part_w(macro) [expr {$part_w(macro) + $dynamic($name)}]
        } elseif {[info exists tree($name)]} {
            set part_w(tree)      [expr {$part_w(tree) + $dynamic($name)}]
            set part_w(tree_full) [expr {$part_w(tree_full) + $full($name)}]
        } elseif {[info exists sink($name)]} {
            set own_clock [expr {$clock_density > 0 ? $full($name) * $clocked($name) / $clock_density : 0.0}]
            set data($name) [expr {max(0.0, $dynamic($name) - $own_clock)}]
            set part_w(sink)      [expr {$part_w(sink) + $dynamic($name) - $data($name)}]
            set part_w(sink_full) [expr {$part_w(sink_full) + $full($name)}]
        } else {
            set data($name) $dynamic($name)
        }
        set part_w(data) [expr {$part_w(data) + $data($name)}]
    }

    # Third pass: every pin off the tree changes once at each pulse
    set pulse_density [expr {$clock_density / 2.0}]
    foreach inst [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $inst]]
        if {[info exists macro($name)] || [info exists tree($name)]} continue
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            if {![info exists on_tree([string map {\\ {}} [get_full_name [$pin net]]])]} {
                sta::set_power_pin_activity $pin $pulse_density 0.5
            }
        }
    }
    foreach inst [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $inst]]
        if {[info exists macro($name)] || [info exists tree($name)]} continue
        lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching
        set capacity($name) [expr {max(0.0, $internal + $switching - ([info exists sink($name)] ? $full($name) : 0.0))}]
        set part_w(capacity) [expr {$part_w(capacity) + $capacity($name)}]
    }
    set data_bound_w [expr {min($part_w(data) * $ratio, $part_w(capacity))}]

    set bound_w 0.0
    set channel [open $bound_path w]
    puts $channel "instance\tcell\tpart\tfixed_w\tdata_w\ttotal_w"
    foreach name [array names dynamic] {
        set spread 0.0
        if {[info exists macro($name)]} {
            set part macro
            set fixed [expr {$leakage($name) + $dynamic($name)}]
        } elseif {[info exists tree($name)]} {
            set part tree
            set fixed [expr {$leakage($name) + $full($name)}]
        } else {
            set part [expr {[info exists sink($name)] ? "sink" : "logic"}]
            set fixed [expr {$leakage($name) + ([info exists sink($name)] ? $full($name) : 0.0)}]
            if {$part_w(capacity) > 0} {
                set spread [expr {$data_bound_w * $capacity($name) / $part_w(capacity)}]
            }
        }
        set bound_w [expr {$bound_w + $fixed + $spread}]
        puts $channel [join [list $name $cell_of($name) $part $fixed $spread [expr {$fixed + $spread}]] \t]
    }
    close $channel

    lappend figures \
        scan_changes       $scan_changes \
        toggle_ratio       [format %.4f $ratio] \
        tree_cells         [array size tree] \
        sinks              [array size sink] \
        part_leakage_mw    [format %.3f [expr {$part_w(leakage) * 1e3}]] \
        part_macro_mw      [format %.3f [expr {$part_w(macro) * 1e3}]] \
        part_tree_mw       [format %.3f [expr {$part_w(tree) * 1e3}]] \
        part_sink_mw       [format %.3f [expr {$part_w(sink) * 1e3}]] \
        part_data_mw       [format %.3f [expr {$part_w(data) * 1e3}]] \
        full_tree_mw       [format %.3f [expr {$part_w(tree_full) * 1e3}]] \
        full_sink_mw       [format %.3f [expr {$part_w(sink_full) * 1e3}]] \
        scaled_data_mw     [format %.3f [expr {$part_w(data) * $ratio * 1e3}]] \
        every_pin_data_mw  [format %.3f [expr {$part_w(capacity) * 1e3}]] \
        bound_data_mw      [format %.3f [expr {$data_bound_w * 1e3}]] \
        instances_bound_mw [format %.3f [expr {$bound_w * 1e3}]]
    finish
}

# ----------------------------------------------------------------------
# Drop step
# ----------------------------------------------------------------------
# No Liberty is read from here on, so that each instance draws exactly
# the power set below.

read_db $database
set block [ord::get_db_block]

set supply_volts {}
regexp -line {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} \
    [exec sh -c "zcat -f [lindex $libraries 0] | head -200"] -> supply_volts
if {$supply_volts eq ""} {
    fail "no VDD voltage in [lindex $libraries 0]"
    finish
}
lappend figures supply_v $supply_volts

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName] [[$inst getMaster] getName]
    }
}
foreach {name master} $macros {
    if {![info exists macro_mw($master)]} {
        fail "$limits gives no macro_mw for $master ($name)"
    }
}
if {[llength $macros] == 0} {
    fail "$database has no macro"
}
if {[llength $failures]} finish

# ----------------------------------------------------------------------
# Instance power and macro accesses
# ----------------------------------------------------------------------
# watts: every instance's own power, Liberty's figure for a macro
# included. rate: accesses per cycle of each macro. access_w: the power
# that the per-macro figure adds for those accesses.

array set watts {}
array set rate {}

if {[string match run:* $load]} {

    # ------------------------------------------------------------------
    # A power run of the sign-off command
    # ------------------------------------------------------------------
    # Its instances.tsv holds the instance powers before the per-macro
    # figure is added. Its activity script holds each net's transition
    # density and the share of the run for which it is high. Chip enable
    # changes only at clock edges, so that share is the accesses per
    # cycle over the run.

    set run_dir $::env(TEST_POWER_RUN_DIR)
    set report_path $run_dir/report.json
    set table_path  $run_dir/power/instances.tsv
    set script_path $run_dir/activity/activity.tcl
    foreach path [list $report_path $table_path $script_path] {
        if {![file readable $path]} {
            fail "no file $path"
        }
    }
    if {[llength $failures]} finish

    set report_text [read_text $report_path]
    foreach figure {power_mw macro_power_mw workload_ns ir_drop_pct ir_drop_mv} {
        set pattern [format {"%s": \u007b[^\u007d]*"value": ([0-9.eE+-]+)} $figure]
        if {[regexp $pattern $report_text -> value]} {
            lappend figures signoff_$figure $value
        }
    }
    if {![regexp {on the run ([^,]+), mode} $report_text -> run_name]} {
        fail "$report_path names no run in its power check"
        finish
    }
    lappend figures run "{$run_name}"

    set script_text [read_text $script_path]
    foreach {name master} $macros {
        set key [string map {\\ {}} $name].ce_in
        set pattern [format {activity\(%s\)" \u007b(\S+) (\S+)\u007d} [string map {. \\. [ \\[ ] \\]} $key]]
        if {![regexp $pattern $script_text -> density duty]} {
            fail "$script_path has no activity of $key"
            continue
        }
        set rate($name) $duty
    }
    set cycle_s [expr {$core_period_ns * 1e-9}]

} else {

    # ------------------------------------------------------------------
    # A window of the test bench
    # ------------------------------------------------------------------
    # Its instances.tsv and figures come from the instances step.

    set log        $::env(TEST_POWER_SIM_LOG)
    set table_path $::env(TEST_POWER_INSTANCES)
    set step_path  [file rootname $table_path].txt
    set bound_path {}
    if {[info exists ::env(TEST_POWER_BOUND)]} {
        set bound_path $::env(TEST_POWER_BOUND)
    }
    foreach path [concat $log $table_path $step_path $bound_path] {
        if {![file readable $path]} {
            fail "no file $path"
        }
    }
    if {[llength $failures]} finish

    foreach line [split [read_text $step_path] \n] {
        if {[regexp {^FAIL  (.*)$} $line -> message]} {
            fail "instances step: $message"
        } elseif {[regexp {^(load|supply_v)\s} $line]} {
            continue
        } elseif {[regexp {^(\w+)\s+(.*)$} $line -> key value]} {
            lappend figures $key $value
        }
    }
    foreach key [concat annotated_pct [expr {$bound_path eq "" ? {} : {instances_bound_mw toggle_ratio}}]] {
        if {![dict exists $figures $key]} {
            fail "$step_path gives no $key"
        }
    }

    # Window and accesses from the simulation log
    set log_text [read_text $log]
    if {![regexp -line {^TEST POWER BENCH PASS$} $log_text]} {
        fail "$log does not end in a pass"
    }
    if {![regexp -line {^WINDOW (\w+) start_ns (\S+) end_ns (\S+) period_ns (\S+) cycles (\d+)$} $log_text \
              -> window start_ns end_ns period_ns cycles]} {
        fail "$log gives no window"
        finish
    }
    if {[regexp -line {, pattern (\d+)$} $log_text -> pattern]} {
        lappend figures pattern $pattern
    }
    foreach {- path count} [regexp -all -inline -line {^ACCESS (\S+) (\d+)$} $log_text] {
        regsub {^[^.]+\.dut\.} $path {} path
        regsub {\.u_sram$} $path {} path
        set accesses([string map {\\ {}} $path]) $count
    }
    foreach {name master} $macros {
        set key [string map {\\ {}} $name]
        if {![info exists accesses($key)]} {
            fail "$log gives no access count of $key"
            continue
        }
        set rate($name) [expr {double($accesses($key)) / $cycles}]
    }
    set cycle_s [expr {$period_ns * 1e-9}]
    lappend figures window_ns [format %.3f [expr {$cycles * $period_ns}]] period_ns $period_ns cycles $cycles
}
if {[llength $failures]} finish

# Instance powers, before any per-macro figure
set channel [open $table_path]
gets $channel
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        fail "$table_path line not understood: $line"
        break
    }
    set watts([lindex $fields 0]) [lindex $fields 5]
    set leakage([lindex $fields 0]) [lindex $fields 4]
}
close $channel

# Instance powers at the bound, when the instances step wrote them
set accountings {flat weighted}
if {[info exists bound_path] && $bound_path ne ""} {
    lappend accountings bound
    set channel [open $bound_path]
    gets $channel
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            fail "$bound_path line not understood: $line"
            break
        }
        set bound_watts([lindex $fields 0]) [lindex $fields 5]
    }
    close $channel
    if {[array size bound_watts] != [array size watts]} {
        fail "$bound_path gives [array size bound_watts] instances, $table_path [array size watts]"
    }
}

# ----------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------
# As the sign-off command counts it, each macro adds its whole figure.
# Weighted, it adds that figure times its accesses per core cycle, with
# the accesses counted over the window.

set instances_w 0.0
set leakage_w 0.0
foreach name [array names watts] {
    set instances_w [expr {$instances_w + $watts($name)}]
    set leakage_w   [expr {$leakage_w + $leakage($name)}]
}
set macro_liberty_w 0.0
set flat_w 0.0
set weighted_w 0.0
foreach {name master} $macros {
    set key [string map {\\ {}} $name]
    if {![info exists watts($key)]} {
        fail "no power of macro $key"
        continue
    }
    set energy_j [expr {$macro_mw($master) * 1e-3 * $core_period_ns * 1e-9}]
    set access_w($key) [expr {$rate($name) * $energy_j / $cycle_s}]
    set macro_liberty_w [expr {$macro_liberty_w + $watts($key)}]
    set flat_w          [expr {$flat_w + $macro_mw($master) * 1e-3}]
    set weighted_w      [expr {$weighted_w + $access_w($key)}]
    lappend figures rate_$key [format %.4f $rate($name)]
}
if {[array size watts] == 0 || $instances_w <= 0} {
    fail "no instance power"
}
if {[llength $failures]} finish

if {"bound" in $accountings} {
    set bound_w 0.0
    foreach name [array names bound_watts] {
        set bound_w [expr {$bound_w + $bound_watts($name)}]
    }
    lappend figures power_bound_mw [format %.3f [expr {($bound_w + $flat_w) * 1e3}]]
}
lappend figures \
    instances_mw      [format %.3f [expr {$instances_w * 1e3}]] \
    leakage_mw        [format %.3f [expr {$leakage_w * 1e3}]] \
    macro_liberty_mw  [format %.3f [expr {$macro_liberty_w * 1e3}]] \
    macro_flat_mw     [format %.3f [expr {$flat_w * 1e3}]] \
    macro_weighted_mw [format %.3f [expr {$weighted_w * 1e3}]] \
    power_flat_mw     [format %.3f [expr {($instances_w + $flat_w) * 1e3}]] \
    power_weighted_mw [format %.3f [expr {($instances_w + $weighted_w) * 1e3}]]
puts "power: [format %.3f [expr {$instances_w * 1e3}]] mW in the instances,\
      [format %.3f [expr {$flat_w * 1e3}]] mW flat or [format %.3f [expr {$weighted_w * 1e3}]] mW weighted for macro accesses"

# ----------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------
# The technology LEF of the kit states no resistance. Sheet and cut
# resistances come from the platform's set_layer_rc figures (kohm per um
# of a minimum-width wire, kohm per cut), times the minimum width. The
# platform gives none for M8, M9 and V9, which take M7's and V8's.

set tech [ord::get_db_tech]
set rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
foreach line [split [read_text $rc_file] \n] {
    if {[regexp {set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)} $line -> layer per_um]} {
        set width [expr {double([[$tech findLayer $layer] getWidth]) / [$tech getDbUnitsPerMicron]}]
        set ohms($layer) [expr {$per_um * 1000.0 * $width}]
    } elseif {[regexp {set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> layer per_cut]} {
        set ohms($layer) [expr {$per_cut * 1000.0}]
    }
}
foreach {layer from} {M8 M7 M9 M7 V9 V8} {
    if {![info exists ohms($layer)] && [info exists ohms($from)]} { set ohms($layer) $ohms($from) }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    if {![info exists ohms($layer)]} {
        fail "no resistance for $layer in $rc_file"
        finish
    }
    [$tech findLayer $layer] setResistance $ohms($layer)
}
puts "resistance: [join [lmap layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {format "%s %.3f" $layer $ohms($layer)}] {, }] ohm per square"
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# The grid is fed at the feed points alone. Each block pin becomes a
# plain strap, and one new pin holds a square of the strap's width at
# every feed point.
set units [$block getDbUnitsPerMicron]
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $net test_power_source]
    }
    set pin [odb::dbBPin_create $port]
    set placed 0
    foreach source $sources($supply) {
        lassign $source layer x y
        set x [expr {round($x * $units)}]
        set y [expr {round($y * $units)}]
        foreach strap $straps {
            lassign $strap on left low right high
            if {$on ne $layer || $x < $left || $x > $right || $y < $low || $y > $high} continue
            set side [expr {min($right - $left, $high - $low)}]
            set x0 [expr {min(max($x - $side / 2, $left), $right - $side)}]
            set y0 [expr {min(max($y - $side / 2, $low), $high - $side)}]
            odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $side}]
            incr placed
            break
        }
    }
    $pin setPlacementStatus FIRM
    if {$placed != [llength $sources($supply)]} {
        fail "[expr {[llength $sources($supply)] - $placed}] feed points of $supply lie on no strap of $supply"
    }
}
if {[llength $failures]} finish

# Worst drop of one supply at one set of instance powers, in volts.
# analyze_power_grid -allow_reuse keeps the last solution as well as the
# grid, and gave a new set of powers the old drop, so every solve starts
# afresh.
proc worst_drop {supply stem} {
    global block supply_volts on_grid
    file delete -force $stem.voltage.csv
    if {[catch {analyze_power_grid -net $supply -voltage_file $stem.voltage.csv} message]} {
        puts "analyze_power_grid on $supply: $message"
        return {}
    }
    set channel [open $stem.voltage.csv]
    gets $channel
    set worst {}
    set nominal [expr {$supply eq "VDD" ? $supply_volts : 0.0}]
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set voltage [lindex $fields 5]
        if {![string is double -strict $voltage]} continue
        set name [string map {\\ {}} [lindex $fields 0]]
        set on_grid($supply,$name) 1
        set drop [expr {abs($voltage - $nominal)}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop $name]
        }
    }
    close $channel
    return $worst
}

# When every macro is accessed in every cycle, the weighted powers are
# the flat ones, and the flat drop stands for both.
set same_powers 1
foreach {name master} $macros {
    if {$rate($name) != 1.0} {
        set same_powers 0
    }
}

set stem_dir [file dirname $result]
foreach accounting $accountings {
    if {$accounting eq "weighted" && $same_powers} {
        foreach key {drop_flat_VDD_mv drop_flat_VSS_mv drop_flat_pct} {
            if {[dict exists $figures $key]} {
                lappend figures [string map {flat weighted} $key] [dict get $figures $key]
            }
        }
        continue
    }
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![info exists watts($name)]} continue
        set power [expr {$accounting eq "bound" ? $bound_watts($name) : $watts($name)}]
        if {[info exists access_w($name)]} {
            set master [[$inst getMaster] getName]
            set power [expr {$power + ($accounting eq "weighted" ? $access_w($name) : $macro_mw($master) * 1e-3)}]
        }
        psm::set_inst_power $inst [sta::cmd_scene] $power
    }
    set worst_pct 0.0
    foreach supply {VDD VSS} {
        set stem $stem_dir/[string map {: _} $load]_${accounting}_$supply
        set worst [worst_drop $supply $stem]
        if {$worst eq ""} {
            fail "analyze_power_grid gave no voltage on $supply ($accounting)"
            continue
        }
        lassign $worst drop where
        set pct [expr {100.0 * $drop / $supply_volts}]
        lappend figures drop_${accounting}_${supply}_mv [format "%.3f %s" [expr {$drop * 1e3}] $where]
        set worst_pct [expr {max($worst_pct, $pct)}]
    }
    lappend figures drop_${accounting}_pct [format %.3f $worst_pct]
}

# An instance that the solver does not list draws no current from the
# grid, so its power would be lost without notice.
set lost_w 0.0
set lost {}
foreach name [array names watts] {
    if {$watts($name) > 0 && !([info exists on_grid(VDD,$name)] && [info exists on_grid(VSS,$name)])} {
        set lost_w [expr {$lost_w + $watts($name)}]
        lappend lost $name
    }
}
lappend figures off_grid_mw [format %.4f [expr {$lost_w * 1e3}]]
if {$lost_w > 1e-3 * $instances_w} {
    fail [format "%d instances drawing %.3f mW are on no supply node, for example %s" \
              [llength $lost] [expr {$lost_w * 1e3}] [lindex $lost 0]]
}
lappend figures drop_limit_pct $drop_limit_pct
finish
