# ======================================================================
# report_hold.tcl    Hold buffers by scan and functional paths
# ======================================================================

# Hold repair names its buffers hold*. Each buffer is followed forward
# through further hold buffers to the pins that it feeds. A buffer that
# feeds only scan inputs (SI) serves a shift path, any other a
# functional one.

read_db $::env(REPORT_DB)
set block [ord::get_db_block]

proc hold_buffer {inst} {
    return [string match hold* [$inst getName]]
}

proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Sinks reached from a net through hold buffers
proc hold_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        if {$current eq "NULL"} continue
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[hold_buffer $inst]} {
                lappend pending [buffer_output $inst]
            } else {
                lappend sinks [[$iterm getMTerm] getName]
            }
        }
        foreach bterm [$current getBTerms] {
            lappend sinks port
        }
    }
    return $sinks
}

set scan 0
set functional 0
set scan_chains 0
set functional_chains 0
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} continue
    set sinks [hold_sinks [buffer_output $inst]]
    if {[llength $sinks] == 0} {
        error "report_hold: [$inst getName] feeds no pin"
    }
    set only_scan [expr {[lsearch -not -exact $sinks SI] < 0}]

    # A chain starts where the buffer's input comes from no hold buffer
    set head 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [hold_buffer [$driver getInst]]} { set head 0 }
    }
    if {$only_scan} {
        incr scan
        incr scan_chains $head
    } else {
        incr functional
        incr functional_chains $head
    }
}

puts [format "hold buffers    %d: %d on scan paths (%d chains), %d on functional paths (%d chains)" \
    [expr {$scan + $functional}] $scan $scan_chains $functional $functional_chains]
