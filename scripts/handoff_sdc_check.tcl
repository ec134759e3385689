# ============================================================================
# handoff_sdc_check.tcl : hand-off SDC read beside the views alone
# ============================================================================

# A fresh session of OpenROAD's timer (sta), which needs no LEF, with the
# kit's Liberty at one corner, the hand-off netlist and SPEF, and the
# hand-off SDC of one mode. Any warning or error from the SDC fails the
# check, as does an SDC without a clock.

foreach name {VIEWS SDC CORNER} {
  if {![info exists ::env($name)]} {
    puts "handoff_sdc_check: $name must be set"
    exit 1
  }
}
set views   [file normalize $::env(VIEWS)]
set sdc     [file normalize $::env(SDC)]
set process [string toupper $::env(CORNER)]
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Kit Liberty and views
# ----------------------------------------------------------------------------

foreach flavor {LVT RVT SLVT} {
  read_liberty $library/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
  read_liberty $library/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64} {
  read_liberty $library/$macro.lib
}
read_verilog $views/mju.v
link_design mju
read_spef $views/mju.spef

# ----------------------------------------------------------------------------
# Hand-off SDC
# ----------------------------------------------------------------------------

# The log from this line on is searched for warnings and errors
puts "handoff_sdc_check: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  puts "handoff_sdc_check: ERROR $message"
  exit 1
}
puts "handoff_sdc_check: read"

set clocks [llength [all_clocks]]
if {$clocks == 0} {
  puts "handoff_sdc_check: ERROR the SDC defines no clock"
  exit 1
}

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
puts [format "handoff_sdc_check: %d clocks, worst setup %.1f ps, worst hold %.1f ps at %s" \
  $clocks $setup $hold $process]
