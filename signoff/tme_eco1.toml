# ------------------------------------------------------------------
# tme_eco1.toml    Revision 1.1 ECO sign-off configuration
# ------------------------------------------------------------------

include = ["signoff/tme.limits.toml", "signoff/implementation.toml"]
design  = "$eco_design"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ------------------------------------------------------------------
# Patched copy, netlist and database of revision 1.1
# ------------------------------------------------------------------
# make eco-source writes the patched RTL, bench and documents under
# build/eco/src and their design.json as build/eco/design.json.

[vars]
eco_design   = "build/eco/design.json"
flow_variant = "eco1"
stage        = "6_final"
power_run    = "test=workload"

[power]
workload = "$power_run"

# ------------------------------------------------------------------
# Frozen from the 1.0 final database
# ------------------------------------------------------------------

# The nine gates of the old cones that lost every load are removed by
# name. Filler cells are not counted by the check; those that the new
# cells displaced are listed in eco_cells.txt of the ECO's results.

[frozen]
start  = "build/flow/results/asap7/tme/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_60155_", "_60156_", "_60158_", "_60159_", "_96104_", "_96105_", "_96692_", "_96693_", "_96694_"]
reason = "gates of the 1.0 cones of u_counter.entry[57], u_counter.entry[58], u_tap.idcode_shift_q[28] and u_tap.idcode_shift_q[29] that drive nothing in revision 1.1 (flow/eco_patch.tcl)"

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
# The specification's 54% utilization, read to the whole percent

[[goal]]
figure = "utilisation_pct"
min    = 53.5
max    = 54.5

# Patch size, from the ECO stage before sign-off (runs r16 and r17):
# eleven new gates, nine dead gates, the 36 nets that the patch changed
# and the 22 held nets over new pins routed, and the nine nets of the
# dead gates removed. No other cell moves or changes size.

[[goal]]
figure = "cells_added"
max    = 11

[[goal]]
figure = "cells_removed"
max    = 9

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 67
