# ======================================================================
# scan_break.tcl    Netlist copy with two flops cut out of a chain
# ======================================================================
# The flop at POSITION (counted from 0 at scan_in) takes the SI net of
# the flop two places ahead of it. The chain loses two flops and keeps
# its parity, so only its length is wrong.

lassign $argv netlist_path chains_path chain position output_path
if {$output_path eq ""} {
    puts stderr "usage: tclsh scan_break.tcl NETLIST CHAINS CHAIN POSITION OUTPUT"
    exit 1
}

# ----------------------------------------------------------------------
# Flops of the chain
# ----------------------------------------------------------------------

set flops {}
set current -1
set file [open $chains_path r]
while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        chain { set current [lindex $fields 1] }
        flop  { if {$current == $chain} { lappend flops [string map {\\ ""} [lindex $fields 1]] } }
    }
}
close $file

if {$position < 2 || $position >= [llength $flops]} {
    puts stderr "scan_break: chain $chain has [llength $flops] flops, no flop $position with two ahead of it"
    exit 1
}

# ----------------------------------------------------------------------
# SI connections in the netlist
# ----------------------------------------------------------------------

set file [open $netlist_path r]
set text [read $file]
close $file

# Returns the start and end of the SI net name in an instance's pin list
proc si_range {text name} {
    set pattern "\\s\\\\?[regsub -all {[][\\^$.|?*+(){}]} $name {\\&}]\\s+\\("
    if {![regexp -indices -- $pattern $text found]} {
        puts stderr "scan_break: instance $name not found"
        exit 1
    }
    set start [lindex $found 1]
    set end [string first ";" $text $start]
    set pin [string first ".SI(" $text $start]
    if {$pin < 0 || $pin > $end} {
        puts stderr "scan_break: instance $name has no SI pin"
        exit 1
    }
    set first [expr {$pin + 4}]
    set last [expr {[string first ")" $text $first] - 1}]
    return [list $first $last]
}

set source [lindex $flops [expr {$position - 2}]]
set target [lindex $flops $position]
lassign [si_range $text $source] first last
set net [string range $text $first $last]
lassign [si_range $text $target] first last
set text [string replace $text $first $last $net]

set file [open $output_path w]
puts -nonewline $file $text
close $file
puts "scan_break: chain $chain flop $position ($target) takes SI from $net, the SI of flop [expr {$position - 2}]"
