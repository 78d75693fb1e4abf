# ======================================================================
# slvt_share.tcl    SLVT share of the standard cells by count
# ======================================================================

set database $::env(SLVT_DB)
set limit    $::env(SLVT_LIMIT_PCT)

if {![file readable $database]} {
    puts "FAIL  no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# Fault
# SLVT_FAULT=swap moves every RVT cell to its SLVT twin in memory, which
# must take the share above the limit.
if {[info exists ::env(SLVT_FAULT)] && $::env(SLVT_FAULT) eq "swap"} {
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_R $name]} continue
        set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
    puts "fault: $swapped RVT cells moved to SLVT"
}

# ----------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------
# Cells of LEF class CORE, tie cells included, are counted. Macros, fill,
# decap and tap cells are not.

set counted {CORE CORE_TIEHIGH CORE_TIELOW}
array set cells {L 0 R 0 SL 0}
set total   0
set unknown {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni $counted} continue
    incr total
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        incr cells($flavour)
    } elseif {[llength $unknown] < 5} {
        lappend unknown [$master getName]
    }
}

if {$total == 0} {
    puts "FAIL  no standard cells in $database"
    exit 1
}
if {[llength $unknown] > 0} {
    puts "FAIL  no threshold voltage in cell names: [join $unknown {, }]"
    exit 1
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

set share [expr {100.0 * $cells(SL) / $total}]
puts [format "%-6s %8s %8s" Vt Cells Share]
foreach {flavour label} {SL SLVT L LVT R RVT} {
    puts [format "%-6s %8d %7.2f%%" $label $cells($flavour) [expr {100.0 * $cells($flavour) / $total}]]
}
puts [format "%-6s %8d" all $total]

if {$share > $limit} {
    puts [format "FAIL  SLVT share %.2f%% above %s%%" $share $limit]
    exit 1
}
puts [format "pass  SLVT share %.2f%% within %s%%" $share $limit]
