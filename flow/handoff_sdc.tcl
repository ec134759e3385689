# ============================================================================
# handoff_sdc.tcl : plain SDC of one mode from the final database
# ============================================================================

# The project's SDC finds the port budgets' reference register by a procedure
# of the sign-off command, which chip integration does not have. This
# session times the final database with its extracted parasitics, applies
# that SDC, and writes it back out with the reference pins resolved.

set ::flow_corners {slow SS typical TT fast FF}
source [file dirname [info script]]/setup.tcl

set database $::env(DATABASE)
set spef     $::env(SPEF)
set mode     $::env(MODE)
set output   $::env(OUTPUT)

read_db $database
foreach corner {slow typical fast} {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $root/constraints/${config}_$mode.sdc

# ----------------------------------------------------------------------------
# Written SDC with its banner
# ----------------------------------------------------------------------------

set written $output.written
write_sdc -no_timestamp -digits 4 $written
set source [open $written]
set body [read $source]
close $source
file delete $written

# Every reference pin must be resolved to a register clock pin
if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $body]} {
  error "handoff_sdc: the written SDC still calls the clock arrival procedures"
}
if {![regexp -- {-reference_pin} $body]} {
  error "handoff_sdc: the written SDC has no port budget against a reference pin"
}

set rule [string repeat = 76]
set target [open $output w]
puts $target "# $rule"
puts $target "# [file tail $output] : $config $mode mode, written by flow/handoff_sdc.tcl"
puts $target "# $rule"
puts $target ""
puts -nonewline $target $body
close $target

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "handoff_sdc: wrote $output"
