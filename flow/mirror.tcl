# ============================================================================
# mirror.tcl : cell mirroring on a freshly read database
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_db $::env(INPUT)
optimize_mirroring
check_placement -verbose

set ::clock_tree_built 1
source $flow_dir/timing.tcl
set_wire_rc -clock -layer M7
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

global_connect
write_db $::env(OUTPUT)
