# ======================================================================
# tme_flow.sdc      Implementation constraints, test controls left free
# ======================================================================
# scan_en, test mode and the BIST select stay free, so that repair sees
# the shift, capture and BIST paths as well as the mission paths.

set sdc_mode flow
source constraints/tme_common.tcl
