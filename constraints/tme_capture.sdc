# ======================================================================
# tme_capture.sdc   At-speed scan capture constraints
# ======================================================================

set sdc_mode capture
source constraints/tme_common.tcl
