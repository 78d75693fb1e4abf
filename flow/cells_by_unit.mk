# ======================================================================
# cells_by_unit.mk    Cells of each unit, from a hierarchical synthesis
# ======================================================================

CELLS_WORK    = $(TME_ROOT)/build/cells_by_unit
CELLS_RESULTS = $(CELLS_WORK)/results/asap7/tme/$(FLOW_VARIANT)
CELLS_CORES   = 4
CELLS_TABLE   = $(TME_ROOT)/doc/cells_by_unit.txt

.PHONY: cells-by-unit

# The flow's own synthesis with its settings, except that every module
# keeps its boundary. The platform flattens modules below 1,000 gate
# equivalents, so the threshold is set to zero to keep the small units.
$(CELLS_RESULTS)/1_2_yosys.v: $(FLOW_RTL) $(TME_ROOT)/flow/config.mk
	$(ORFS) WORK_HOME=$(CELLS_WORK) NUM_CORES=$(CELLS_CORES) \
		SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
		do-yosys-canonicalize do-yosys

# The flat netlist is the one the flow places. The table names the last
# commit of the RTL and the flow settings it was made from.
cells-by-unit: $(CELLS_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.odb
	CELLS_HIERARCHICAL=$(CELLS_RESULTS)/1_2_yosys.v \
	CELLS_FLAT=$(FLOW_RESULTS)/1_2_yosys.v \
	CELLS_ROOT=$(TME_ROOT) \
	CELLS_SOURCE="$$(git -C $(TME_ROOT) log -1 --format=%h -- rtl flow/config.mk)$$(git -C $(TME_ROOT) diff --quiet HEAD -- rtl flow/config.mk || echo ' with local changes')" \
	CELLS_TABLE=$(CELLS_TABLE) \
		yosys -q -c $(TME_ROOT)/flow/cells_by_unit.tcl
	cat $(CELLS_TABLE)
