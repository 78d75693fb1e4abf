# ======================================================================
# route_check.tcl    Router's checker on a saved database, box by box
# ======================================================================

# The whole block in one call needs over 38 GB, and repeated calls in
# one session keep their memory, so each box of a grid is checked in a
# session of its own (route_check_box.tcl).
#
# A bare check also reports false markers on the edges of its tiles of
# seven gcells. On r11's route from the flow's own stage, a stage whose
# route sign-off's routing check had passed (r10), all 689 markers lay
# within 50 nm of those edges. Markers that close to a tile edge are
# left out, so the check is blind there, and sign-off's routing check
# judges them.

proc route_check_read {report} {
    set markers {}
    if {![file exists $report]} { return $markers }
    set stream [open $report]
    set type ""
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^violation type: (.*)$} $line -> type]} continue
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x1 y1 x2 y2 layer]} {
            lappend markers [list $type $layer $x1 $y1 $x2 $y2]
            continue
        }
        if {[string match "violation type*" $line] || [string match "*bbox*" $line]} {
            error "route_check: unread line in $report: $line"
        }
    }
    close $stream
    return $markers
}

# Boxes as {name x1 y1 x2 y2} in um, and the tile size
proc route_check_boxes {database columns rows} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $database
    set block [[$db getChip] getBlock]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set grid [[$block getGCellGrid] getGridX]
    set tile [expr {7.0 * ([lindex $grid 1] - [lindex $grid 0]) / $dbu}]
    set x0 [expr {double([$die xMin]) / $dbu}]
    set y0 [expr {double([$die yMin]) / $dbu}]
    set width  [expr {double([$die dx]) / $dbu / $columns}]
    set height [expr {double([$die dy]) / $dbu / $rows}]
    set boxes {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x1 [expr {$x0 + $column * $width}]
            set y1 [expr {$y0 + $row * $height}]
            lappend boxes [list $column.$row $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $height}]]
        }
    }
    odb::dbDatabase_destroy $db
    return [list $boxes $tile]
}

# Distance in um from the span a..b to the nearest tile edge
proc route_check_edge {a b tile} {
    set edge [expr {round(($a + $b) / 2.0 / $tile) * $tile}]
    if {$a <= $edge && $edge <= $b} { return 0.0 }
    return [expr {min(abs($a - $edge), abs($b - $edge))}]
}

# Returns the markers away from the tile edges. Sessions run `parallel`
# at a time, each with `threads` threads; one that fails, or ends
# without its stamp, stops the check.
proc route_check {database prefix columns rows parallel threads} {
    lassign [route_check_boxes $database $columns $rows] boxes tile
    set script $::env(TME_ROOT)/flow/route_check_box.tcl
    set markers {}

    while {[llength $boxes] > 0} {
        set batch [lrange $boxes 0 [expr {$parallel - 1}]]
        set boxes [lrange $boxes $parallel end]
        set sessions {}
        foreach box $batch {
            lassign $box name x1 y1 x2 y2
            set report $prefix.$name.rpt
            file delete -force $report $report.done
            set ::env(ROUTE_CHECK_DB)     $database
            set ::env(ROUTE_CHECK_BOX)    [list $x1 $y1 $x2 $y2]
            set ::env(ROUTE_CHECK_REPORT) $report
            set command [list $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $threads $script]
            lappend sessions [list $name [open "|$command 2>@1" r]]
        }
        foreach session $sessions {
            lassign $session name channel
            set report $prefix.$name.rpt
            set log [read $channel]
            if {[catch {close $channel} message]} {
                puts $log
                error "route_check: the session of box $name failed: $message"
            }
            if {![file exists $report.done]} {
                puts $log
                error "route_check: the session of box $name ended without its stamp"
            }
            set found [route_check_read $report]
            lappend markers {*}$found
            puts "route_check: box $name, [llength $found] markers"
        }
    }

    set kept {}
    foreach marker $markers {
        lassign $marker type layer x1 y1 x2 y2
        if {[route_check_edge $x1 $x2 $tile] > 0.05 && [route_check_edge $y1 $y2 $tile] > 0.05} {
            lappend kept $marker
        }
    }
    puts "route_check: [llength $markers] markers, [llength $kept] farther than 50 nm\
          from the edges of the $tile um tiles"
    return $kept
}
