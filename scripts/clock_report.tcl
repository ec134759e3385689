# ============================================================================
# clock_report.tcl : clock arrival by branch and hold slack spread
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

if {![info exists ::env(DATABASE)]} {
  puts "clock_report: DATABASE must name the database to read"
  exit 1
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $flow_dir/timing.tcl
set_wire_rc -clock -layer M7

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  puts "parasitics: extracted, $::env(SPEF)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "parasitics: estimated from global routing"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

# A sink belongs to the first clock gate above it, to the grade's cursor
# branch, or to the free tree.
# Macro clock pins form a branch of their own.
proc branch_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    # The 1 GHz grade's cursor branch, below its root or the root's copy
    if {[string match clkbuf_0_clk_cursor* [$inst getName]]} {
      return "cursor branch"
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return free
    }
    set net [$input getNet]
  }
  return free
}

set seen [dict create]
set arrivals [dict create]
foreach pin [sta::all_registers -clock_pins -clock clk] {
  dict set seen [get_full_name $pin] 1
  set iterm [sta::sta_to_db_pin $pin]
  set inst  [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set branch "clock gates"
  } elseif {[[$inst getMaster] isBlock]} {
    set branch "macro taps"
  } else {
    set branch [branch_of $iterm]
  }
  dict lappend arrivals $branch [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
foreach master $macro_masters {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *] -filter "direction == input"] {
    if {![dict exists $seen [get_full_name $pin]] && [sta::is_clock $pin]
        && "clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      dict lappend arrivals "macro taps" [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
}

puts ""
puts [format "%-40s %6s %8s %8s %8s %8s %8s %8s" Branch Sinks "SS min" "SS mean" "SS max" "FF min" "FF mean" "FF max"]
set all_late  {}
set all_early {}
foreach branch [lsort [dict keys $arrivals]] {
  set late  [lmap entry [dict get $arrivals $branch] {lindex $entry 0}]
  set early [lmap entry [dict get $arrivals $branch] {lindex $entry 1}]
  if {$branch ne "clock gates"} {
    lappend all_late {*}$late
    lappend all_early {*}$early
  }
  puts [format "%-40s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $branch [llength $late] \
    [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [tcl::mathfunc::max {*}$early]]
}
puts [format "%-40s %6d %8.1f %8s %8.1f %8.1f %8s %8.1f" "all sinks (spread)" [llength $all_late] \
  [tcl::mathfunc::min {*}$all_late] "" [tcl::mathfunc::max {*}$all_late] \
  [tcl::mathfunc::min {*}$all_early] "" [tcl::mathfunc::max {*}$all_early]]

# Trunk
foreach name {clkbuf_trunk clkbuf_ring_trunk} {
  if {[$block findInst $name] ne "NULL"} {
    puts [format "%-40s output at %.1f ps (SS), %.1f ps (FF)" $name \
      [get_property [get_pins $name/Y] arrival_max_rise] [get_property [get_pins $name/Y] arrival_min_rise]]
  }
}

# ----------------------------------------------------------------------------
# Hold slack at FF
# ----------------------------------------------------------------------------

# Worst hold slack of every endpoint over the corners, which is the FF
# corner's for all but a few
set bins {-1e9 0 10 20 50 100 1e9}
set counts [lrepeat [expr {[llength $bins] - 1}] 0]
set total 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack > 1e6} {
    continue
  }
  incr total
  for {set index 0} {$index < [llength $bins] - 1} {incr index} {
    if {$slack >= [lindex $bins $index] && $slack < [lindex $bins [expr {$index + 1}]]} {
      lset counts $index [expr {[lindex $counts $index] + 1}]
    }
  }
}
puts ""
puts "hold slack, $total timed endpoints"
set labels {"below 0" "0 to 10" "10 to 20" "20 to 50" "50 to 100" "100 and more"}
foreach label $labels count $counts {
  puts [format "  %-14s ps %7d" $label $count]
}
if {$total == 0} {
  puts "clock_report: no endpoint has a hold slack"
  exit 1
}
