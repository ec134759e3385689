# ============================================================================
# timing_model.tcl : Liberty model of the block at one corner
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set root     [file dirname $flow_dir]
set build    [file normalize $::env(BUILD_DIR)]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(CORNER)
set process  [string toupper $corner]

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# One corner a session. With the slow corner loaded beside the fast one,
# write_timing_model gives the fast model slow clock-to-output delays, which
# hide hold misses at the top.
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
# Database and parasitics
# ----------------------------------------------------------------------------

read_db $build/final/6_final.odb

# A placed database, before the tree, is modelled with estimated wires and
# ideal clocks (VIEW_PARASITICS=placement).
set parasitics [expr {[info exists ::env(VIEW_PARASITICS)] ? $::env(VIEW_PARASITICS) : "extracted"}]
switch $parasitics {
  extracted {
    read_spef $build/views/mju.spef
    set ::clock_tree_built 1
  }
  placement {
    source $platform/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M6-M7
    estimate_parasitics -placement
  }
  default {
    error "VIEW_PARASITICS is $parasitics, not extracted or placement"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# write_timing_model adds each input's driving cell to that input's arcs, and
# the clock port's to every arc, where the integrator's own drivers count
# again. The model is written from the functional SDC less set_driving_cell.
# The grade's SDC sources two others, so its hand-off copy is read.
set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "mju"}]
if {$config eq "mju"} {
  set source [open $root/constraints/mju_func.sdc]
} else {
  set source [open $build/views/${config}_func.sdc]
}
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

file mkdir $build/views
write_timing_model -library_name mju_$corner -cell_name mju $build/views/mju_$corner.lib
