# ======================================================================
# handoff_manifest.tcl    List of the hand-off views with checksums
# ======================================================================

set files [lassign $argv views source revision]

proc sha256 {path} {
    return [lindex [exec sha256sum $path] 0]
}

# Conditions of each model, from its library header
foreach corner {ss ff} {
    set library [open $views/tme_$corner.lib]
    set text [read $library]
    close $library
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] ||
        ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature]} {
        error "tme_$corner.lib gives no nominal voltage and temperature"
    }
    set condition($corner) [format "%s V, %g C" $voltage $temperature]
}

set origin {
    tme.gds              {6_final.gds}                    {ORFS gds stage, copied}
    tme.odb              {6_final.odb}                    {ORFS final stage, copied}
    tme.v                {6_final.v}                      {ORFS final stage, copied}
    tme.def              {6_final.def}                    {ORFS final stage, copied}
    tme_scan_chains.txt  {handoff/tme_scan_chains.txt}    {flow/handoff_chains.tcl, held to a new trace}
    tme_tap.txt          {handoff/tme_tap.txt}            {held to the RTL by flow/handoff_check_tap.py}
    tme.lef              {tme.odb}                        {flow/handoff_views.tcl, write_abstract_lef}
    tme_ss.spef          {tme.odb}                        {flow/handoff_views.tcl, extract_parasitics}
    tme_ff.spef          {tme.odb}                        {flow/handoff_views.tcl, copy of tme_ss.spef}
    tme_ss.lib           {tme.odb tme_ss.spef tme_func.sdc} {flow/handoff_model.tcl, write_timing_model}
    tme_ff.lib           {tme.odb tme_ff.spef tme_func.sdc} {flow/handoff_model.tcl, write_timing_model}
    tme_func.sdc         {constraints/tme_func.sdc}       {flow/handoff_sdc.tcl, write_sdc}
    tme_shift.sdc        {constraints/tme_shift.sdc}      {flow/handoff_sdc.tcl, write_sdc}
    tme_capture.sdc      {constraints/tme_capture.sdc}    {flow/handoff_sdc.tcl, write_sdc}
    tme_bist.sdc         {constraints/tme_bist.sdc}       {flow/handoff_sdc.tcl, write_sdc}
}

set manifest [open $views/MANIFEST.part w]
puts $manifest "Meizhou-TME hand-off views of block tme

1. Origin

The views were built by make handoff from $source/6_final.odb
(SHA-256 [sha256 $source/6_final.odb]) at revision $revision
of the repository. Every view was read back by the checks of
flow/handoff.mk before this file was written.

2. Views

The files are listed below.
"
puts $manifest [format "%-20s  %11s  %-34s  %s" File Bytes Source Generator]
puts $manifest [format "%-20s  %11s  %-34s  %s" [string repeat = 20] [string repeat = 11] \
    [string repeat = 34] [string repeat = 44]]
foreach file $files {
    set index [lsearch -exact $origin $file]
    if {$index < 0 || $index % 3} { error "no origin recorded for $file" }
    lassign [lrange $origin $index+1 $index+2] from generator
    puts $manifest [format "%-20s  %11d  %-34s  %s" $file [file size $views/$file] [join $from ", "] $generator]
}

puts $manifest "
3. Corners

tme_ss.lib is characterized on the ASAP7 SS libraries at $condition(ss),
and tme_ff.lib on the FF libraries at $condition(ff). Each model was
written in a session that held only its own corner. The kit's OpenRCX
rules have one RC model, so tme_ss.spef and tme_ff.spef hold the same
extraction. The fakeram macros have a typical view only, and their arcs
are the same at both corners.

4. Timing models

Both models are of the func mode (scan_en low, test mode and the BIST
select off). They were written from tme_func.sdc with set_driving_cell
and set_timing_derate removed, so the chip's own drivers and derates
apply to their arcs.

5. Constraints

Each mode SDC was read on the routed database with both corners and
their parasitics, and written back by write_sdc. The clocks are
propagated, each port budget counts from the clock pin of the register
chosen on the routed block (-reference_pin), and the test controls are
held by case analysis on register pins. The files apply to tme.v with
the SPEF files, and not to the timing models, which lack those pins.

6. Layout

The ASAP7 fakeram macros have no layout. The stream holds them as
empty cells at their placements.

7. Checksums

The lines below are in the format of sha256sum --check.
"
foreach file $files {
    puts $manifest "[sha256 $views/$file]  $file"
}
close $manifest
file rename -force $views/MANIFEST.part $views/MANIFEST
puts "handoff: [llength $files] views and MANIFEST in $views"
