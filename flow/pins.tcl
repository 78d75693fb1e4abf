# ======================================================================
# pins.tcl    Port placement by interface and side
# ======================================================================
# Pins are fixed here, so the placement stage keeps them. East and west
# pins are on M4, north and south pins on M5.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_x0  [expr {[$die xMin] / double($dbu)}]
set die_y0  [expr {[$die yMin] / double($dbu)}]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set width   [expr {$die_x1 - $die_x0}]

# Bits of a bus in order, then the single ports
proc port_list {args} {
    set names {}
    foreach arg $args {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $arg -> base high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$base\[$bit\]" }
        } else {
            lappend names $arg
        }
    }
    return $names
}

# Spreads pins evenly from start to end along one edge, on the M4 and M5
# tracks (pitch 0.048 um, offset 0.012 um)
proc spread_pins {names side start end} {
    upvar die_x0 die_x0 die_y0 die_y0 die_x1 die_x1 die_y1 die_y1
    set step [expr {($end - $start) / double([llength $names])}]
    if {$side in {west east}} {
        set layer M4
        set size  {0.240 0.024}
    } else {
        set layer M5
        set size  {0.024 0.240}
    }
    set index 0
    foreach name $names {
        set along [expr {$start + ($index + 0.5) * $step}]
        set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        switch $side {
            west  { set location [list [expr {$die_x0 + 0.12}] $along] }
            east  { set location [list [expr {$die_x1 - 0.12}] $along] }
            south { set location [list $along [expr {$die_y0 + 0.12}]] }
            north { set location [list $along [expr {$die_y1 - 0.12}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
}

# ----------------------------------------------------------------------
# West: parser descriptors
# ----------------------------------------------------------------------

spread_pins [port_list desc_ready desc_valid {desc_data[127:0]}] west \
    [expr {$core_y0 + 2}] [expr {$core_y1 - 2}]

# ----------------------------------------------------------------------
# East: DMA writes and completion events
# ----------------------------------------------------------------------
# DMA writes take the upper part of the edge, completions the lower.

set east_split [expr {$core_y0 + ($core_y1 - $core_y0) * 0.36}]
spread_pins [port_list {cpl_data[63:0]} cpl_valid cpl_ready] east \
    [expr {$core_y0 + 2}] $east_split
spread_pins [port_list {dma_data[127:0]} dma_valid dma_ready] east \
    $east_split [expr {$core_y1 - 2}]

# ----------------------------------------------------------------------
# North: host postings
# ----------------------------------------------------------------------
# Above the bucket pair, which takes the postings.

spread_pins [port_list post_ready post_valid {post_data[127:0]}] north \
    [expr {$core_x0 + 4}] [expr {$core_x0 + 0.50 * $width}]

# ----------------------------------------------------------------------
# South: ring, test access, scan, clock and reset
# ----------------------------------------------------------------------
# The core clock and reset sit in the centre. The bank cluster fills the
# south-east, so the other pins stay west of the centre.

set centre [expr {($die_x0 + $die_x1) / 2}]
spread_pins {clk rst_n} south [expr {$centre - 1}] [expr {$centre + 1}]
spread_pins [port_list ring_clk ring_rst_n ring_in_valid {ring_in_data[7:0]} ring_out_valid {ring_out_data[7:0]}] south \
    [expr {$core_x0 + 4}] [expr {$core_x0 + 0.14 * $width}]
spread_pins [port_list tck trst_n tms tdi tdo] south \
    [expr {$core_x0 + 0.14 * $width}] [expr {$core_x0 + 0.20 * $width}]
spread_pins [port_list scan_en {scan_in[15:0]} {scan_out[15:0]}] south \
    [expr {$core_x0 + 0.20 * $width}] [expr {$centre - 4}]
