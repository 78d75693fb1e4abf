# ======================================================================
# tme_shift.sdc     Scan shift constraints at the tester rate
# ======================================================================

set sdc_mode shift
source constraints/tme_common.tcl
