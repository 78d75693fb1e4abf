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
