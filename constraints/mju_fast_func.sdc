# ============================================================================
# mju_fast_func.sdc : 1 GHz grade functional mode constraints (ps, fF)
# ============================================================================

# Revision B's limits (10 ps hold uncertainty, 90 ps transition) at a
# 1,000 ps core clock. The port budgets stay in picoseconds.
set core_period 1000
source [file join [file dirname [info script]] mju_b_func.sdc]
