# ======================================================================
# cts_pre.tcl    SRAM clock pins off the tree builder
# ======================================================================
# The tree builder puts macros on a tree of their own, balanced apart
# from the flops. The SRAM clock pins are taken off the clock net here
# and hung on the register tree in cts_post.tcl.

set block [ord::get_db_block]
set ::sram_clock_pins {}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    lappend ::sram_clock_pins [list $pin [$net getName]]
    $pin disconnect
}

puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins disconnected"
