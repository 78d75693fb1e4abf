# ======================================================================
# tme_func.sdc      Mission mode constraints
# ======================================================================

set sdc_mode func
source constraints/tme_common.tcl
