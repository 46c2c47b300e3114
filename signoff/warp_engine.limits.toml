# ------------------------------------------------------------------
# warp_engine.limits.toml
# Specification limits of the warp engine block
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
# Planned size, corrected from the first full synthesis at LANES = 2
# (about 245,000 instances); the size bar is 1.5 times this figure
cells = 250000

# ------------------------------------------------------------------
# Bars tightened by the specification
# ------------------------------------------------------------------

[limits]
ir_drop_pct   = 2.5
clock_slew_ps = 50

# Stated macro powers, added by signoff to the Liberty figure
[power]
corner                   = "SS"
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_64x256 = 4.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_slew_ns = 0.100

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func", "func_aged"]
period_ns      = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "pclk"
modes          = ["func", "func_aged"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "pclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

[[timing.port]]
name      = "axi_*"
modes     = ["func", "func_aged"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "apb_*"
modes     = ["func", "func_aged"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name      = "irq"
modes     = ["func", "func_aged"]
output_ns = [0.0, 5.5]

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

[[goal]]
figure = "bench_resident_pixels_per_kcycle"
min    = 500

[[goal]]
figure = "bench_resident_mean_probes_x100"
min    = 380
max    = 400

# ------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------

# Bounding box of the L sized for 54% utilization of the L at the final
# cell and macro area (406.08 x 270.54 um); it may shrink, never grow
[[goal]]
figure = "die_area_um2"
min    = 104000
max    = 110000
