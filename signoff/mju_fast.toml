# ---------------------------------------------------------------------------
# mju_fast.toml : Nueces-MJU 1 GHz grade sign-off configuration
# ---------------------------------------------------------------------------

include  = ["signoff/mju_fast.limits.toml", "signoff/mju_common.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/mju_fast/synth/1_2_yosys.v"
odb   = "build/mju_fast/final/6_final.odb"
gds   = "build/mju_fast/final/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mju_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mju_fast_shift.sdc"]

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The workload run gives the activity for power and IR drop. The testbench
# clocks clk at 1.176 ns unless told otherwise, so the grade's run passes
# its 1 ns period.
[power]
workload = "test=workload +period_ns=1.0"

