# ============================================================================
# reference.tcl : port budgets' reference register chosen on parasitics
# ============================================================================

# The constraints name the register nearest the mean clock arrival as the
# port budgets' reference, chosen when they are read. A stage reads them
# right after the database, before any parasitics, and in run r28 the
# reference so chosen lay 40 ps earlier than sign-off's on the routed
# wires: the repairs saw pair_tready into the pair FIFO at +9 ps where
# sign-off read -24 ps. In the grade each stage reads the constraints once
# more as soon as its parasitics are there, and then restores its own wire
# models with the commands given. Revisions A and B keep their steps.
proc constraints_on_parasitics {{restore {}}} {
  if {$::config ne "mju_fast"} {
    return
  }
  uplevel #0 {
    array unset ::clock_arrival::chosen
    source $flow_dir/timing.tcl
  }
  uplevel #0 $restore
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "constraints read again on parasitics, reference $key"
  }
}
