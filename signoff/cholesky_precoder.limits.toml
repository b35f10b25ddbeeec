# Cholesky precoder hard macro: limits from the specification

kind = "block"
kit  = "asap7"

# About 50,000 cells as placed; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

# M8 and M9 belong to the chip grid
[routing]
top_layer = "M7"

# Static drop counts each macro at its stated power
[power]
macro_mw.fakeram_256x64  = 3.0
macro_mw.fakeram_256x128 = 5.0

# Clocks in functional mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.120]

# Clocks in scan shift mode
[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.120]

# Port budgets in functional mode
[[timing.port]]
name      = "chan_*"
modes     = ["func"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name      = "sym_in_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "sym_out_*"
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Sustained rate of the workload run: one tone-symbol every 32 cycles
[[goal]]
figure = "bench_tone_symbol_cycles"
max    = 32

# Outline frozen at RTL freeze: the bounding box of the L,
# 327.024 x 204.660 um
[[goal]]
figure = "die_width_um"
min    = 327.02
max    = 327.03

[[goal]]
figure = "die_height_um"
min    = 204.655
max    = 204.665
