# ============================================================================
# paths_report.tcl : worst paths and the cursor's clock spread at one corner
# ============================================================================

# One corner a session, as sign-off times it: setup paths at slow, hold
# paths at fast, both in the functional mode, with the mode's case analysis.

foreach name {DATABASE CORNER} {
  if {![info exists ::env($name)]} {
    puts "paths_report: $name must be set"
    exit 1
  }
}
set corner $::env(CORNER)
set processes {slow SS typical TT fast FF}
if {![dict exists $processes $corner]} {
  puts "paths_report: CORNER is $corner, not slow, typical or fast"
  exit 1
}
set ::flow_corners [list $corner [dict get $processes $corner]]
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

# Extracted parasitics where a SPEF is given, else the stage's estimate.
# IDEAL=1 keeps the clocks ideal on a database without a tree.
read_db $::env(DATABASE)
set ::clock_tree_built [expr {!([info exists ::env(IDEAL)] && $::env(IDEAL))}]
read_sdc $root/constraints/${config}_func.sdc
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  puts "paths_report: parasitics from $::env(SPEF)"
} else {
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_wire_rc -clock -layer M7
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    puts "paths_report: parasitics estimated from global routing"
  } else {
    estimate_parasitics -placement
    puts "paths_report: parasitics estimated from placement"
  }
}

# The port budgets' reference register is chosen when the constraints are
# read, so they are read again on the parasitics, as sign-off reads them.
# Read before them only (the reports of runs r27 and r28), the reference
# lay 40 ps early on the grade's routed database.
read_sdc $root/constraints/${config}_func.sdc

set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 5}]
set side  [expr {$corner eq "fast" ? "min" : "max"}]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

puts "paths_report: $count worst $side paths of clk at $corner"
report_checks -path_delay $side -path_group clk -group_path_count $count -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1

# ----------------------------------------------------------------------------
# Worst endpoints by unit
# ----------------------------------------------------------------------------

# A pin's unit is its first level of hierarchy in the flat names, or top
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z_]+)[.]} $name -> unit]} {
    return $unit
  }
  return top
}

set units [expr {[info exists ::env(UNIT_PATHS)] ? $::env(UNIT_PATHS) : 50}]
puts "paths_report: $units worst $side endpoints of clk at $corner, by unit"
set groups {}
foreach path [find_timing_paths -path_delay $side -path_group clk -group_path_count $units \
    -endpoint_path_count 1 -sort_by_slack] {
  set start [unit_of [get_property $path startpoint]]
  set end   [unit_of [get_property $path endpoint]]
  set slack [get_property $path slack]
  puts [format "  %8.1f  %-20s -> %-20s %s" $slack $start $end [get_full_name [get_property $path endpoint]]]
  set key "$start -> $end"
  if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 0]} {
    dict set groups $key [list $slack [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 1] + 1 : 1}]]
  } else {
    dict set groups $key [list [lindex [dict get $groups $key] 0] [expr {[lindex [dict get $groups $key] 1] + 1}]]
  }
}
puts "paths_report: worst slack and endpoint count by launching and capturing unit"
foreach entry [lsort -real -index 1 [lmap {key value} $groups {list $key {*}$value}]] {
  puts [format "  %-44s %8.1f ps  %4d endpoints" {*}$entry]
}

# ----------------------------------------------------------------------------
# Cursor and tie resolver clock arrivals
# ----------------------------------------------------------------------------

# The register root drives two copies, so the arrivals are grouped by the
# root copy above each register.
proc root_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set root "none"
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match clkbuf_0_* [$inst getName]]} {
      set root [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $root
}

set arrivals {}
foreach pin [sta::all_registers -clock_pins -clock clk] {
  set name [get_full_name $pin]
  if {![string match u_cursor.* $name] && ![string match u_tie_resolver.* $name]} {
    continue
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    puts "paths_report: no clock arrival at $name"
    exit 1
  }
  set arrival [sta::time_sta_ui [$path arrival]]
  dict lappend arrivals [root_of $pin] $arrival
  dict lappend arrivals all $arrival
}
if {![dict exists $arrivals all]} {
  puts "paths_report: no cursor or tie resolver register found"
  exit 1
}

puts "paths_report: cursor and tie resolver clock arrivals at $corner ($side), ps"
dict for {group values} $arrivals {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "  %-28s %5d registers  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f" \
    $group [llength $values] $low $mean $high [expr {$high - $low}]]
}
