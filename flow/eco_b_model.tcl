# ============================================================================
# eco_b_model.tcl : revision B Liberty model at one corner
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set root     [file dirname $flow_dir]
set build    [file normalize $::env(BUILD_DIR)]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(CORNER)
set process  [string toupper $corner]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# One corner a session. With the slow corner loaded beside another,
# write_timing_model gives every model the slow clock-to-output delays.
set libraries $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
  read_liberty $libraries/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
  read_liberty $libraries/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64} {
  read_liberty $libraries/$macro.lib
}

# ----------------------------------------------------------------------------
# Database, parasitics and constraints
# ----------------------------------------------------------------------------

read_db $build/final/6_final.odb
read_spef $build/views/mju.spef
set ::clock_tree_built 1

# B's functional SDC with A's text inlined, less set_driving_cell: the model
# would otherwise count each input's driver, and the clock port's in every
# arc, where the integrator's own drivers count again.
set source [open $build/mju_b_func_model.sdc]
regsub -all -line {^\s*set_driving_cell\s.*$} [read $source] {} constraints
close $source

set model_sdc $build/timing_model_$corner.sdc
set target [open $model_sdc w]
puts $target $constraints
close $target
read_sdc $model_sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name mju_$corner -cell_name mju $build/views/mju_$corner.lib
