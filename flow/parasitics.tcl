# ======================================================================
# parasitics.tcl    Wire RC for estimates before extraction
# ======================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes 51 ohm/um for clock wires. The tree is routed on M4
# and above, so M5's figure is nearer.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis of the final report (PSM-0021); these are the extraction
# rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
