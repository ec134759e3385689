# ---------------------------------------------------------------------------
# mju_fast.limits.toml : Nueces-MJU 1 GHz grade sign-off limits
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Planned size, set at twice the first estimate of about 50,000 cells,
# because synthesis settings alone move the count by half. The trial
# synthesis at three lanes gave about 72,500 cells.
cells = 100000

[limits]
ir_drop_pct = 2.0

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ---------------------------------------------------------------------------
# Power and IR drop at full load, slow corner
# ---------------------------------------------------------------------------

# The kit's Liberty already counts each macro's clock-pin power at the
# workload's activity: about 4.7 mW for a 128x64 with its two clocks, 2.4 mW
# for a 256x64 and 1.5 mW for a 256x32 behind its clock gate. The additions
# below bring each macro to at least the specification's full-load estimate
# (3 mW for a 128x64 or 256x64, 2 mW for a 256x32). The 128x64's own figure
# is above its estimate and stands alone.
[power]
mode     = "func"
corner   = "SS"
macro_mw = { fakeram_256x64 = 0.6, fakeram7_256x32 = 0.5 }

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

# The 1 GHz grade keeps revision B's reliability limits (90 ps transition,
# 10 ps hold uncertainty). The port budgets stay in nanoseconds as at
# 850 MHz, so the block keeps less of each cycle at its ports.

[timing]
max_slew_ns  = 0.090
max_delay_ns = 1.000

# Uncertainty on every clock in every mode. A later configuration may
# tighten it by naming the clocks.
[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name      = ["clk"]
modes     = ["func"]
period_ns = 1.000

[[timing.clock]]
name      = ["ring_clk"]
modes     = ["func"]
period_ns = 10.0

[[timing.clock]]
name      = ["clk", "ring_clk"]
modes     = ["shift"]
period_ns = 10.0

# Row streams: the scan units abut
[[timing.port]]
name      = ["left_*", "right_*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

# Pairs: the aggregator sits across the engine
[[timing.port]]
name      = ["pair_*"]
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

# Register ring
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ---------------------------------------------------------------------------
# Throughput, from the workload run of the testbench
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_rows_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_pairs_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_tie_cycles"
max    = 5

# ---------------------------------------------------------------------------
# Outline, the same slot as 850 MHz
# ---------------------------------------------------------------------------

# The die of 201.42 x 155.52 um that the accelerator reserves for each unit
[[goal]]
figure = "die_area_um2"
max    = 31330
