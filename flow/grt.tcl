# ============================================================================
# grt.tcl : global route, repair on route parasitics, antennas
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/reference.tcl
read_db $build/postcts.odb
set ::clock_tree_built 1
source $flow_dir/timing.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M2 carries the cell pin access and the followpins, so it keeps more room
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.40

pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
constraints_on_parasitics

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# The clock tree cells keep their places through the repairs below. An
# incremental global route gives a net whose pins moved the signal layers,
# and the clock nets lost M6 and M7 that way in run r17 (clknet_0_clk_regs
# from 23 um on M2 to M5 after the first route to 270 um).
set block [ord::get_db_block]
set clock_cells {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [[$driver getInst] getPlacementStatus] eq "PLACED"} {
    [$driver getInst] setPlacementStatus LOCKED
    lappend clock_cells [$driver getInst]
  }
}
puts "grt: [llength $clock_cells] clock tree cells locked"

repair_design -slew_margin 17 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 5 -repair_tns 100
# Hold repair may use the kit's delay cells, which the platform's list
# bars with every other xp cell. RVT only, since a slow cell is the point.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_timing.rpt
estimate_parasitics -global_routing

# Hold repair adds weak delay cells after the last transition repair, and
# one of them (hold8336) drove its routed wire at 407 ps in run r14, so
# transition is repaired once more on the new routes. That repair alone
# left hold at -33.4 ps, so hold is repaired after it once more.
report_check_types -max_slew -max_capacitance -violators -digits 1
repair_design -slew_margin 17 -cap_margin 10
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_slew.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}

repair_antennas -iterations 5 -ratio_margin 20
check_antennas
check_placement -verbose

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
report_design_area

write_db $build/grt.odb
