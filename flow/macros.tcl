# ======================================================================
# macros.tcl    SRAM placement, orientation and keep-outs
# ======================================================================
# Every macro has its pins on the left edge in M4. Each pair faces a
# shared channel of logic, so the left member is mirrored (MY) and the
# right member stays R0.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Finds a macro by its wrapper, whatever the hierarchy separator
proc find_macro {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$wrapper?u_macro" [$inst getName]]} {
            return $inst
        }
    }
    error "macro $wrapper/u_macro not found"
}

proc macro_size {wrapper} {
    set master [[find_macro $wrapper] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Every signal pin of the three SRAM views lies 0.012 um plus a whole
# number of M4 pitches (0.048 um) above the macro's origin, and the M4
# tracks lie 0.012 um plus whole pitches above the die's origin. A macro
# whose origin is off that grid has every pin between two tracks, and the
# detailed router found no way into some of them (r06, r07). The core's
# origin lies on both grids, so the lower edge goes on a step of 2.16 um
# from it: eight rows of 0.270 um and 45 M4 pitches.

set ::macro_y_step 2.160

proc snap_y {y mode} {
    upvar core_y0 core_y0
    set steps [::tcl::mathfunc::$mode [expr {($y - $core_y0) / $::macro_y_step + ($mode eq "ceil" ? -1e-6 : 1e-6)}]]
    format %.3f [expr {$core_y0 + $steps * $::macro_y_step}]
}

# Places the macro's lower-left corner on the site grid and the row and
# M4 track grid, at or below the given height
proc put_macro {wrapper x y orientation} {
    upvar core_x0 core_x0 core_y0 core_y0
    set x [expr {$core_x0 + round(($x - $core_x0) / 0.054) * 0.054}]
    set y [snap_y $y floor]
    place_macro -macro_name [[find_macro $wrapper] getName] -location [list $x $y] \
        -orientation $orientation -exact
}

proc keep_out {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# ----------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------
# Gaps of two row halos leave no row between stacked or back-to-back
# macros.

set tight            [expr {2 * $::env(MACRO_ROWS_HALO_X)}]
set bank_channel     12.0
set east_strip       12.0
set bucket_west      12.0
set bucket_channel   28.0
set template_channel 16.0

lassign [macro_size u_counter0]  bank_width counter_height
lassign [macro_size u_arrival0]  arrival_width arrival_height
lassign [macro_size u_template0] template_width template_height
lassign [macro_size u_bucket0]   bucket_width bucket_height

# ----------------------------------------------------------------------
# Bank cluster, south-east
# ----------------------------------------------------------------------
# Columns, west to east: C0/A0 mirrored, channel, C1/A1, back to back,
# C2/A2 mirrored, channel, C3/A3. Each arrival bank stands on its counter.

set cluster_width [expr {4 * $bank_width + 2 * $bank_channel + $tight}]
set cluster_x0    [expr {$core_x1 - $east_strip - $cluster_width}]
set arrival_y     [snap_y [expr {$core_y0 + $counter_height + $tight}] ceil]
set pair_width    [expr {2 * $bank_width + $bank_channel}]

foreach bank {0 1 2 3} {
    set x [expr {$cluster_x0 + ($bank / 2) * ($pair_width + $tight) + ($bank % 2) * ($bank_width + $bank_channel)}]
    set orientation [expr {$bank % 2 ? "R0" : "MY"}]
    put_macro u_counter$bank $x $core_y0 $orientation
    put_macro u_arrival$bank $x $arrival_y $orientation
}

set cluster_top [expr {$arrival_y + $arrival_height}]

# ----------------------------------------------------------------------
# Template pair, north of the bank cluster
# ----------------------------------------------------------------------

set template_x [expr {$cluster_x0 + ($cluster_width - 2 * $template_width - $template_channel) / 2}]
set template_y [expr {$core_y1 - $template_height}]
put_macro u_template0 $template_x $template_y MY
put_macro u_template1 [expr {$template_x + $template_width + $template_channel}] $template_y R0

# ----------------------------------------------------------------------
# Bucket pair, north-west
# ----------------------------------------------------------------------

set bucket_x [expr {$core_x0 + $bucket_west}]
set bucket_y [expr {$core_y1 - $bucket_height}]
set bucket_east [expr {$bucket_x + 2 * $bucket_width + $bucket_channel}]
if {$bucket_y < $cluster_top && $bucket_east + 2 * $tight > $cluster_x0} {
    error "macros: the core is too narrow for the bucket pair beside the bank cluster"
}
put_macro u_bucket0 $bucket_x $bucket_y MY
put_macro u_bucket1 [expr {$bucket_x + $bucket_width + $bucket_channel}] $bucket_y R0


# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------
# No cell between the backs of the two bank pairs, nor between an
# arrival bank and its counter bank, where nothing could reach it.

set back_x0 [expr {[[[find_macro u_counter1] getBBox] xMax] / double($dbu)}]
set back_x1 [expr {[[[find_macro u_counter2] getBBox] xMin] / double($dbu)}]
keep_out $back_x0 $core_y0 $back_x1 $cluster_top

foreach bank {0 1 2 3} {
    set counter [[find_macro u_counter$bank] getBBox]
    set arrival [[find_macro u_arrival$bank] getBBox]
    keep_out [expr {[$counter xMin] / double($dbu)}] [expr {[$counter yMax] / double($dbu)}] \
        [expr {[$counter xMax] / double($dbu)}] [expr {[$arrival yMin] / double($dbu)}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
