# ------------------------------------------------------------------
# tme.limits.toml    Meizhou-TME sign-off limits
# ------------------------------------------------------------------
# The specification's targets. Implementation paths, modes, drivers,
# loads and power sources belong in signoff/tme.toml.

kind  = "block"
kit   = "asap7"
cells = 96000                      # twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 2.4                  # 3% at 1.25 times the heavier load

[routing]
top_layer = "M7"                   # M8 and M9 carry power only

[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 2.0     # every macro at full rate
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_128x64 = 1.0

[timing]
max_delay_ns = 1.176               # crossings and asynchronous inputs

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "capture", "bist"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func", "capture", "bist"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = ["tck"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.600]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

[[timing.port]]
name      = ["tms", "tdi", "tdo"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["desc_*"]
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.765]
output_ns = [0.0, 0.765]

[[timing.port]]
name      = ["post_*"]
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = ["dma_*", "cpl_*"]
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

# ------------------------------------------------------------------
# Throughput and latency, from the bench's FIGURE lines
# ------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_fragment"
max    = 1.0

[[goal]]
figure = "bench_cycles_per_fragment_one_bank"
max    = 2.0

[[goal]]
figure = "bench_cycles_per_bind"
max    = 2.0

[[goal]]
figure = "bench_dma_latency_cycles"
max    = 5

[[goal]]
figure = "bench_completion_latency_cycles"
max    = 7

[[goal]]
figure = "bench_cycles_per_fragment_eight_templates"
max    = 1.0

# ------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------
# 3:2 core at 54% utilization of the frozen design's cells and macros,
# with its margin to the die edge

[[goal]]
figure = "die_area_um2"
max    = 37100
