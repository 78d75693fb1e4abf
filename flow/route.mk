# ======================================================================
# route.mk    Settings of tme from detailed routing on
# ======================================================================
# Kept apart from cts.mk so that a change here restarts at detailed
# routing and leaves the tree and the global route standing.

include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk

# Detailed routing reports its violations every five iterations
export DETAILED_ROUTE_END_ITERATION = 64

# ECO margins, from the gap between the r09 ECO's estimate and its
# extraction after routing: setup 24 ps, hold 2 ps and slew 25%
export TME_ECO_SETUP_MARGIN     = 30
export TME_ECO_HOLD_MARGIN      = 5
export TME_ECO_SLEW_MARGIN      = 25
export TME_ECO_ROUTE_ITERATIONS = 20
