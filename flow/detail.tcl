# ============================================================================
# detail.tcl : legal placement
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_db $build/resize.odb
source $flow_dir/timing.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

global_connect
write_db $build/detail.odb
