# ======================================================================
# route.mk    Settings of tme from detailed routing on
# ======================================================================
# Kept apart from cts.mk so that a change here restarts at detailed
# routing and leaves the tree and the global route standing.

include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk

# Detailed routing reports its violations every five iterations
export DETAILED_ROUTE_END_ITERATION = 64
