# ============================================================================
# targets.tcl : project targets that the sign-off command leaves out
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set insertion_limit    350.0
set hold_area_limit    10.0
set slvt_limit         25.0
set plan_utilization   54.0
set utilization_band   1.0
set slew_limit         [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 120.0}]
set slew_limit_b       90.0

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

if {![info exists ::env(DATABASE)]} {
  puts "targets: DATABASE must name the database to measure"
  exit 1
}
set database  [file normalize $::env(DATABASE)]
set floorplan [file normalize [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "$build/floorplan.odb"}]]
set spef      [expr {[info exists ::env(SPEF)] ? [file normalize $::env(SPEF)] : ""}]

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts "database:  $database"
puts "floorplan: $floorplan"

set failures {}

proc verdict {key figure limit passed {reason ""}} {
  if {!$passed} {
    lappend ::failures $key
  }
  set line [format "%-16s %-24s %-22s %s" $key $figure $limit [expr {$passed ? "PASS" : "FAIL"}]]
  if {$reason ne ""} {
    append line "  $reason"
  }
  puts $line
}

proc lib_cell {master} {
  return [lindex [get_lib_cells -quiet */[$master getName]] 0]
}

# Taps, fillers, decaps and end caps are left out of every cell count and
# area, because their number follows the whitespace and not the logic. Tie
# cells are netlist cells and count.
proc physical_only {master} {
  set type [$master getType]
  return [expr {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]}]
}

proc area {master dbu} {
  return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# A clock has a tree when its port drives buffers and inverters only. Before
# the tree is built the port net reaches the registers, clock gates and
# macros directly.
proc port_loads {block port} {
  set buffers 0
  set others  0
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [lib_cell [[$iterm getInst] getMaster]]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      incr buffers
    } else {
      incr others
    }
  }
  return [list $buffers $others]
}

foreach clock {clk ring_clk} {
  lassign [port_loads $block $clock] buffers others
  set has_tree($clock) [expr {$buffers > 0 && $others == 0}]
  puts "clock tree: $clock port drives $buffers buffers or inverters and $others other clock pins"
}

# The functional constraints propagate the clocks only with this flag set.
# Scan enable and test mode stay free as in the flow, so that the scan enable
# tree gets slews.
set ::clock_tree_built $has_tree(clk)
source $flow_dir/timing.tcl

# Clock wires as the clock tree stage estimates them
set_wire_rc -clock -layer M7

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$spef ne ""} {
  read_spef $spef
  puts "parasitics: extracted, $spef"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "parasitics: estimated from global routing"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

set setup_slack [sta::worst_slack -max -scene slow]
set hold_slack  [sta::worst_slack -min -scene fast]
puts [format "slack: setup %.1f ps at slow, hold %.1f ps at fast" $setup_slack $hold_slack]

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# all_registers gives only one of the two clock pins of a register file
# macro, so every macro clock pin of the clock is added.
proc clock_sinks {clock} {
  set sinks [sta::all_registers -clock_pins -clock $clock]
  foreach master $::macro_masters {
    set macros [get_cells -quiet -filter "ref_name == $master" *]
    foreach pin [get_pins -quiet -of_objects $macros -filter "direction == input"] {
      if {[sta::is_clock $pin] && $clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
        lappend sinks $pin
      }
    }
  }
  return [lsort -unique $sinks]
}

# Latency of the rising edge at each sink, per corner, in ps. Late arrivals
# are taken, so the 5% derate on the tree counts against the limit.
proc sink_latencies {clock sinks} {
  set edge_time [[sta::find_clock $clock] time rise]
  set found {}
  foreach pin $sinks {
    foreach vertex [$pin vertices] {
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\d+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner source] || $source ne $clock} {
            continue
          }
          set latency [expr {([$path arrival] - $edge_time) * 1e12}]
          if {![dict exists $found $corner $pin] || $latency > [dict get $found $corner $pin]} {
            dict set found $corner $pin $latency
          }
        }
        $paths finish
      }
    }
  }
  return $found
}

set worst_latency 0.0
set worst_corner  ""
set measured      1
foreach clock {clk ring_clk} {
  if {!$has_tree($clock) || ![get_property [get_clocks $clock] is_propagated]} {
    puts "  $clock has no clock tree"
    set measured [expr {$measured && $clock ne "clk"}]
    continue
  }
  set sinks     [clock_sinks $clock]
  set latencies [sink_latencies $clock $sinks]
  foreach corner {slow fast} {
    set values [expr {[dict exists $latencies $corner] ? [dict values [dict get $latencies $corner]] : {}}]
    if {[llength $values] < [llength $sinks]} {
      puts "  $clock reaches [llength $values] of its [llength $sinks] sinks at $corner"
      set measured [expr {$measured && $clock ne "clk"}]
    }
    if {![llength $values]} {
      continue
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "  %-8s %-4s  %5d sinks  min %6.1f  mean %6.1f  max %6.1f  skew %6.1f ps" \
      $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
    if {$clock eq "clk" && $high > $worst_latency} {
      set worst_latency $high
      set worst_corner  $corner
    }
  }
}

set limit "at most [format %.0f $insertion_limit] ps"
if {!$has_tree(clk)} {
  verdict insertion_delay "not measured" $limit 0 "no clock tree: the clk port drives clock pins directly, so the clocks stay ideal"
} elseif {!$measured} {
  verdict insertion_delay "not measured" $limit 0 "clk has no propagated arrival at some sinks or corners"
} else {
  verdict insertion_delay [format "%.1f ps at %s" $worst_latency $worst_corner] $limit \
    [expr {$worst_latency <= $insertion_limit}]
}

# ----------------------------------------------------------------------------
# Macro clock lead
# ----------------------------------------------------------------------------

# Each macro is clocked ahead of the earliest register behind its inputs,
# found by a walk back through the logic at any depth. The lead is printed
# for each macro and corner, for information. A macro with no register
# behind any input cannot be judged and fails.
proc input_registers {inst} {
  set pins    {}
  set seen    {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match -nocase *clk [[$iterm getMTerm] getName]]} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      set clock  [$source findITerm CLK]
      if {[[$source getMaster] isSequential] && $clock ne "NULL"} {
        lappend pins [get_pins [$source getName]/CLK]
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $pins]
}

set unjudged {}
if {$has_tree(clk) && $measured} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set clock_pins [lsearch -all -inline -glob [lmap iterm [$inst getITerms] {[$iterm getMTerm] getName}] *clk]
    set clock_pin  [get_pins [$inst getName]/[lindex $clock_pins 0]]
    set registers  [input_registers $inst]
    set line [format "  macro lead %-40s" [$inst getName]]
    if {![llength $registers]} {
      puts "$line  no input register found"
      lappend unjudged [$inst getName]
      continue
    }
    set latencies [sink_latencies clk [concat [list $clock_pin] $registers]]
    set judged 1
    foreach corner {slow fast} {
      set clocked [lmap pin $registers {expr {[dict exists $latencies $corner $pin] ? $pin : [continue]}}]
      if {![dict exists $latencies $corner $clock_pin] || ![llength $clocked]} {
        set judged 0
        continue
      }
      set macro_latency [dict get $latencies $corner $clock_pin]
      set earliest [tcl::mathfunc::min {*}[lmap pin $clocked {dict get $latencies $corner $pin}]]
      append line [format "  %s %5.1f ps" $corner [expr {$earliest - $macro_latency}]]
    }
    if {!$judged} {
      puts "$line  no clk arrival at the macro or its input registers"
      lappend unjudged [$inst getName]
      continue
    }
    puts "$line  ([llength $registers] input registers)"
  }
  if {[llength $unjudged]} {
    verdict macro_lead "not measured" "every macro judged" 0 "no input register found for [join $unjudged {, }]"
  } else {
    puts "macro_lead       every macro judged at slow and fast"
  }
}

# ----------------------------------------------------------------------------
# Hold buffers and SLVT share
# ----------------------------------------------------------------------------

# repair_timing -hold names every buffer that it inserts hold<N>
set cell_count   0
set cell_area    0.0
set slvt_count   0
set hold_count   0
set hold_area    0.0
set misnamed     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [area $master $dbu]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set cell [lib_cell $master]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
      lappend misnamed "[$inst getName] ([$master getName])"
      continue
    }
    incr hold_count
    set hold_area [expr {$hold_area + [area $master $dbu]}]
  }
}

set hold_share [expr {100.0 * $hold_area / $cell_area}]
set limit "at most [format %.0f $hold_area_limit]%"
puts [format "  %d hold buffers, %.1f of %.1f um2 of cells" $hold_count $hold_area $cell_area]
if {[llength $misnamed]} {
  verdict hold_buffers "not measured" $limit 0 "cells named like hold buffers are no buffers: [lrange $misnamed 0 4]"
} elseif {$hold_count == 0 && $hold_slack < 0.0} {
  verdict hold_buffers "not measured" $limit 0 \
    [format "no hold buffers, and hold fails by %.1f ps at fast, so hold repair has not run" [expr {-$hold_slack}]]
} else {
  verdict hold_buffers [format "%.2f%% of cell area" $hold_share] $limit [expr {$hold_share <= $hold_area_limit}]
}

set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
puts [format "  %d SLVT of %d cells" $slvt_count $cell_count]
verdict slvt_share [format "%.2f%% of cells" $slvt_share] "at most [format %.0f $slvt_limit]%" \
  [expr {$slvt_share <= $slvt_limit}]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells and macros over the core, in percent
proc core_utilization {block} {
  set dbu  [$block getDbUnitsPerMicron]
  set used 0.0
  foreach inst [$block getInsts] {
    if {![physical_only [$inst getMaster]]} {
      set used [expr {$used + [area [$inst getMaster] $dbu]}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  return [expr {$core_area > 0.0 ? 100.0 * $used / $core_area : -1.0}]
}

set final_utilization [core_utilization $block]
puts [format "  utilization %.2f%% at the database, for information" $final_utilization]

set limit [format "%.0f +/- %.0f%%" $plan_utilization $utilization_band]
set plan [odb::dbDatabase_create]
if {![file readable $floorplan] || [catch {odb::read_db $plan $floorplan}] || [$plan getChip] eq "NULL"} {
  verdict utilization "not measured" $limit 0 "the floorplan database $floorplan cannot be read"
} elseif {$final_utilization < 0.0} {
  verdict utilization "not measured" $limit 0 "the database has no core area"
} elseif {$config eq "mju_fast"} {
  # The grade fills revision A's die, so its utilization follows its netlist
  set floorplan_utilization [core_utilization [[$plan getChip] getBlock]]
  puts [format "utilization      %.2f%% at floorplan, in revision A's die, for information" $floorplan_utilization]
} else {
  set floorplan_utilization [core_utilization [[$plan getChip] getBlock]]
  verdict utilization [format "%.2f%% at floorplan" $floorplan_utilization] $limit \
    [expr {abs($floorplan_utilization - $plan_utilization) <= $utilization_band}]
}

# ----------------------------------------------------------------------------
# Transition at the slow corner
# ----------------------------------------------------------------------------

# Worst slew of each net over its pins and ports. A net with a pin in the
# clock network is a clock net, gated clocks included.
set slow_scene [list [sta::find_scene slow]]
set net_slew   {}
set clock_nets {}
set pins [get_pins -hierarchical *]
foreach port [get_ports *] {
  lappend pins [sta::get_port_pin $port]
}
foreach pin $pins {
  set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
  if {$net eq "NULL"} {
    continue
  }
  set name [get_full_name $net]
  if {[sta::is_clock $pin]} {
    dict set clock_nets $name 1
  }
  set highest [expr {[dict exists $net_slew $name] ? [dict get $net_slew $name] : 0.0}]
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set slew [$vertex slew_scenes_string $transition $slow_scene max 0 3]
      if {[string is double -strict $slew] && $slew > $highest} {
        set highest $slew
      }
    }
  }
  dict set net_slew $name $highest
}

foreach kind {signal clock} {
  set nets($kind)  0
  set slow($kind)  0
  set over($kind)  0
  set worst($kind) {0.0 none}
}
set over_nets {}
dict for {name slew} $net_slew {
  set kind [expr {[dict exists $clock_nets $name] ? "clock" : "signal"}]
  incr nets($kind)
  if {$slew > $slew_limit} {
    incr over($kind)
    if {$kind eq "signal"} {
      lappend over_nets [list $slew $name]
    }
  } elseif {$slew > $slew_limit_b} {
    incr slow($kind)
  }
  if {$slew > [lindex $worst($kind) 0]} {
    set worst($kind) [list $slew $name]
  }
}

foreach kind {signal clock} {
  puts [format "  %-6s nets %6d: %5d from %.0f to %.0f ps, %4d above, worst %.1f ps on %s" \
    $kind $nets($kind) $slow($kind) $slew_limit_b $slew_limit $over($kind) {*}$worst($kind)]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over_nets] 0 9] {
  puts [format "    %7.1f ps  %s" {*}$entry]
}

# The nets above the limit are the sign-off command's electrical check, so
# the count is information and no verdict: for revision A, the band that
# revision B's 90 ps limit takes; for B and the grade, the nets above it. A database
# without slews fails, since nothing was measured.
if {$nets(signal) == 0} {
  verdict slow_nets "not measured" "slews at slow" 0 "no signal net has a slew at slow"
} elseif {$slew_limit > $slew_limit_b} {
  puts [format "slow_nets        %d signal nets of %.0f-%.0f ps and %d above, for revision B" \
    $slow(signal) $slew_limit_b $slew_limit $over(signal)]
} else {
  # Revision B's and the grade's own limit is the 90 ps one, so there is
  # no band below it to count for another revision.
  puts [format "slow_nets        %d signal nets above %.0f ps, the limit of this configuration" \
    $over(signal) $slew_limit]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "targets: [llength $failures] failed ([join $failures {, }])"
  exit 1
}
puts "targets: insertion delay, hold buffers, SLVT share and utilization met"
