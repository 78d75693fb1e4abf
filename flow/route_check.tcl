# ======================================================================
# route_check.tcl    Router's checker with tile-edge markers confirmed
# ======================================================================

# The checker works in tiles, and a marker on a tile's edge can be false
# (a via or patch seen from one side only). Each marker is checked again
# in a window centred on it, where no tile edge lies, and counts only if
# the window finds it too.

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

proc route_check_box {x1 y1 x2 y2 report} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box {}
    foreach value [list $x1 $y1 $x2 $y2] {
        lappend box [expr {round($value * $dbu)}]
    }
    file delete -force $report
    drt::check_drc -box $box -output_file $report
    return [route_check_read $report]
}

proc route_check_same {a b} {
    lassign $a type_a layer_a ax1 ay1 ax2 ay2
    lassign $b type_b layer_b bx1 by1 bx2 by2
    if {$type_a ne $type_b || $layer_a ne $layer_b} { return 0 }
    set tolerance 0.001
    return [expr {$bx1 <= $ax2 + $tolerance && $ax1 <= $bx2 + $tolerance &&
                  $by1 <= $ay2 + $tolerance && $ay1 <= $by2 + $tolerance}]
}

# Returns the markers that the windows confirm, stopping at the limit
proc route_check {report window {limit 50}} {
    set full [route_check_read $report]
    set confirmed {}
    set judged [dict create]
    set windows 0
    set half [expr {$window / 2.0}]
    set inner [expr {$window / 4.0}]

    for {set index 0} {$index < [llength $full]} {incr index} {
        if {[llength $confirmed] >= $limit} break
        if {[dict exists $judged $index]} continue
        lassign [lindex $full $index] type layer x1 y1 x2 y2
        set cx [expr {($x1 + $x2) / 2.0}]
        set cy [expr {($y1 + $y2) / 2.0}]
        set found [route_check_box [expr {$cx - $half}] [expr {$cy - $half}] \
                       [expr {$cx + $half}] [expr {$cy + $half}] $report.window]
        incr windows

        # The window also judges the other markers well inside it
        for {set other $index} {$other < [llength $full]} {incr other} {
            if {[dict exists $judged $other]} continue
            set marker [lindex $full $other]
            lassign $marker - - mx1 my1 mx2 my2
            if {$other != $index && ($mx1 < $cx - $inner || $mx2 > $cx + $inner ||
                                     $my1 < $cy - $inner || $my2 > $cy + $inner)} continue
            dict set judged $other 1
            foreach candidate $found {
                if {[route_check_same $marker $candidate]} {
                    lappend confirmed $marker
                    break
                }
            }
        }
    }
    puts "route_check: [llength $full] markers in the full check, [llength $confirmed]\
          confirmed in $windows windows of $window um (the count stops at $limit)"
    return $confirmed
}
