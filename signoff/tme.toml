# ------------------------------------------------------------------
# tme.toml    Meizhou-TME sign-off configuration
# ------------------------------------------------------------------

include = ["signoff/tme.limits.toml", "signoff/implementation.toml"]
design  = "design.json"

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
# Flow variant and stage of the database that layout checks read
# ------------------------------------------------------------------
# The release is the ECO stage's variant eco2 on the base layout of
# release 1.2's RTL (flow/eco_patch.mk). CI reads the base's placed
# database with -D flow_variant=base -D stage=3_place.

[vars]
flow_variant = "eco2"
stage        = "6_final"
power_run    = "test=workload"

# ------------------------------------------------------------------
# Frozen from the base's final database
# ------------------------------------------------------------------
# The base is release 1.2's RTL laid out by the flow (flow/flow.mk). The
# gate of the old cones that the patch leaves without loads is removed
# by name (flow/eco_patch.tcl). Filler cells are not counted by the
# check; those that the new cells displaced are listed in eco_cells.txt
# of the ECO's results.

[frozen]
start  = "build/flow/results/asap7/tme/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_94788_"]
reason = "gate of release 1.2's cone of u_ring.status_ack_q that drives nothing in release 1.2.1 (flow/eco_patch.tcl)"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------
# IR drop is judged at this run's power; make power-pair shows that the
# BIST run (-D power_run=+test=bist) draws less.

[power]
workload = "$power_run"

# ------------------------------------------------------------------
# Floorplan target
# ------------------------------------------------------------------
# The specification's 54% utilization, read to the whole percent

[[goal]]
figure = "utilisation_pct"
min    = 53.5
max    = 54.5

# ------------------------------------------------------------------
# Release 1.2 targets
# ------------------------------------------------------------------
# Set before the release run of 1.2. Hold at least the +3.3 ps of
# release 1.0's worst corner, in every mode and corner; setup met.
# The hold-buffer counts are own-check figures (make hold-buffers).

[[goal]]
figure = "hold_slack_ns"
min    = 0.0033

[[goal]]
figure = "setup_slack_ns"
min    = 0.0

# ------------------------------------------------------------------
# Patch size of release 1.2.1
# ------------------------------------------------------------------
# From the ECO stage before sign-off (run r24): two new gates, one dead
# gate, the ten nets that the patch changed routed (no held net lay over
# a new pin) and the dead gate's net removed. No other cell moves or
# changes size.

[[goal]]
figure = "cells_added"
max    = 2

[[goal]]
figure = "cells_removed"
max    = 1

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 11
