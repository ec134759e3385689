# ============================================================================
# postcts.tcl : setup and hold repair on the clock tree
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/reference.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
source $flow_dir/timing.tcl
set_wire_rc -clock -layer M7
estimate_parasitics -placement
constraints_on_parasitics {set_wire_rc -clock -layer M7}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

repair_design -slew_margin 17 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
# Hold repair may use the kit's delay cells, which the platform's list
# bars with every other xp cell. RVT only, since a slow cell is the point.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
global_connect
write_db $build/postcts_repaired.odb

# ----------------------------------------------------------------------------
# Mirroring in a fresh session
# ----------------------------------------------------------------------------

# optimize_mirroring visits cells in an order that follows where the nets
# lie in memory. After the repairs above that order changes from run to run
# (28,485 or 28,486 cells mirrored from one database, run r25). Read afresh
# from the written database it repeats, so the mirroring runs in a session
# of its own.
exec env INPUT=$build/postcts_repaired.odb OUTPUT=$build/postcts.odb \
  openroad -exit -no_init -threads 8 $flow_dir/mirror.tcl >@ stdout 2>@ stderr
