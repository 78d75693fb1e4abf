# ======================================================================
# pdn.tcl    Power grid from M1 rails to the M9 bump mesh
# ======================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
# M5 and M6 straps run over the logic and the macros, whose M4 supply
# pins they meet. M8 and M9 take the bumps, on a 48 um grid. They carry
# no signals, so each rail has a strap every 6 um at 2 um, the widest
# that the deck allows. At 1.6 um every 12 um the static drop was 3.3%
# (r08), most of it across the M8 and M9 mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.480 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 6.00  -offset 2.800
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 6.00  -offset 2.800

# pdngen's default via arrays on V6 and V8 break the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------
# The bank cluster draws the most current, so its macros get M7 straps at
# twice the core's density.
#
# Each macro grid has its own M5 straps, which cuts the core's M5 straps
# at the halo. Core straps that fell within a few tenths of a micron of a
# macro's M4 signal pins left some of them with no access (DRT-0255 in
# the first detailed route), so the macro straps start 2.7 um inside.

set bank_macros  {}
set other_macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {u_(counter|arrival)[0-3]} [$inst getName]]} {
        lappend bank_macros [$inst getName]
    } else {
        lappend other_macros [$inst getName]
    }
}

define_pdn_grid -name bank -voltage_domains CORE -macro -instances $bank_macros -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid bank -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 2.700
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.480 -pitch 5.40 -offset 1.000
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid bank -layers {M7 M8}

define_pdn_grid -name store -voltage_domains CORE -macro -instances $other_macros -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid store -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 2.700
add_pdn_connect -grid store -layers {M4 M5}
add_pdn_connect -grid store -layers {M5 M6}
