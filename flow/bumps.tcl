# ======================================================================
# bumps.tcl    Supply feed points under the bump pads
# ======================================================================
# Bumps stand on one 48 um grid centred on the die, VDD and VSS in a
# checkerboard. Each 16 um pad feeds the M9 straps of its net that pass
# under it, at three points along each strap. Prints the [power] sources
# for signoff/implementation.toml.

read_db $::env(BUMP_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set pitch 48.0
set pad   16.0

set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(($width - $pad) / $pitch) + 1}]
set rows    [expr {int(($height - $pad) / $pitch) + 1}]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $pitch) / 2}]

# M9 strap centres of each net
foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps($net) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    set straps($net) [lsort -real -unique $straps($net)]
    set points($net) {}
}

for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [expr {$x0 + $column * $pitch}]
        set y [expr {$y0 + $row * $pitch}]
        foreach strap $straps($net) {
            if {abs($strap - $x) > $pad / 2} continue
            foreach dy {-6.0 0.0 6.0} {
                lappend points($net) [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
            }
        }
    }
}

puts "\[power\]"
foreach net {VDD VSS} {
    puts "sources.$net = \["
    puts "    [join $points($net) ",\n    "],"
    puts "\]"
}
