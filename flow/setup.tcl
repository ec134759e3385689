# ============================================================================
# setup.tcl : paths, libraries and corners for every stage
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set root     [file dirname $flow_dir]
set build    [file normalize $::env(BUILD_DIR)]
set platform $::env(FLOW_HOME)/platforms/asap7
set views    $platform/lib/NLDM

# Configuration whose constraints the stages read: mju (revision A), mju_b
# or mju_fast
set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "mju"}]

# Eight threads at most, and always eight, so that runs repeat exactly
set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set macro_masters {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64}
set threshold_flavors {LVT RVT SLVT}

source $platform/liberty_suppressions.tcl

# The FF view of the RVT XOR, XNOR and half adder cells names its arcs
# differently from the SS view, which the timer matches by the first corner.
suppress_message STA 1111

# The macros have one typical view, which serves both corners
suppress_message STA 1140

# Slow corner for setup and transition, fast corner for hold. A stage may
# name its own list before this file is read (the repair stage adds the
# typical corner, where sign-off also checks hold).
if {![info exists ::flow_corners]} {
  set ::flow_corners {slow SS fast FF}
}
define_corners {*}[dict keys $::flow_corners]
foreach {corner process} $::flow_corners {
  foreach flavor $threshold_flavors {
    read_liberty -corner $corner $views/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $views/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $views/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $views/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $views/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $views/$macro.lib
  }
}

# Cells that repair may not use: the platform's list, clock gates, and the
# plain flops that the scan stage replaces
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN*}
