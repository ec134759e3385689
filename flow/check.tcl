# ============================================================================
# check.tcl : constraints, macros and supplies of a stage's database
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_db $build/$::env(STAGE).odb
set block [ord::get_db_block]
set mode  $::env(MODE)
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object query in the SDC must find something
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command unchecked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [unchecked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::failures "COMMAND [lindex $args end] matches nothing"
    }
    return $found
  }]
}
read_sdc $root/constraints/${config}_$mode.sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename unchecked_$command $command
}

source $platform/setRC.tcl
estimate_parasitics -placement

# Unclocked registers, loops and generated clocks
if {![check_setup -verbose -no_clock -loops -generated_clocks]} {
  lappend failures "check_setup reports unclocked registers, loops or generated clocks in $mode"
}

# Unconstrained endpoints. The timer lists those that only a set_max_delay
# bounds (the reset synchronizers' first stages), so each is looked up. An
# endpoint that one mode leaves untimed (the first scan inputs in func) must
# be timed in the other, which the Makefile compares.
set untimed [open $build/check_$::env(STAGE)_$mode.untimed w]
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $finding 1 end] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    set paths [expr {[llength $pin] ? [find_timing_paths -to $pin] : {}}]
    if {![llength $paths] || [get_property [lindex $paths 0] slack] > 1e20} {
      puts $untimed $name
    }
  }
}
close $untimed

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Before legalization only the macros can be judged
if {$::env(STAGE) eq "detail"} {
  if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins are unconnected"
}

# Cells are on their rails only once they are legal
foreach net {VDD VSS} {
  set options [expr {$::env(STAGE) eq "detail" ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net $net {*}$options} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "CHECK FAILED: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check: $::env(STAGE) in $mode is clean"
