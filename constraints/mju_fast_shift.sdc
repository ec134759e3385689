# ============================================================================
# mju_fast_shift.sdc : 1 GHz grade scan shift mode constraints (ps, fF)
# ============================================================================

# Revision B's shift mode, with crossings bounded to the 1,000 ps period
set core_period 1000
source [file join [file dirname [info script]] mju_b_shift.sdc]
