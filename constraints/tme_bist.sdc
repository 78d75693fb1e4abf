# ======================================================================
# tme_bist.sdc      Memory BIST constraints
# ======================================================================

set sdc_mode bist
source constraints/tme_common.tcl
