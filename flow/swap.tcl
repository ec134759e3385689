# ============================================================================
# swap.tcl : threshold swaps for setup on the routed database
# ============================================================================

set ::flow_corners {slow SS typical TT fast FF}
source [file dirname [info script]]/setup.tcl
source $flow_dir/reference.tcl
read_db $build/eco.odb
set ::clock_tree_built 1

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Extraction runs in a session of its own, as in the repair stage. A swap
# keeps every wire, so the one extraction holds for the whole stage.
exec env DATABASE=$build/eco.odb SPEF=$build/swap.spef \
  openroad -exit -no_init -threads 8 $flow_dir/spef.tcl > $build/swap_extract.log 2>@1
read_spef $build/swap.spef

# The port budgets' reference is chosen on these wires, as sign-off
# chooses it, in every configuration. In run r33 the repair stage's last
# reroute left pair_tready into the pair FIFO at -7.2 ps at SS.
array unset ::clock_arrival::chosen
source $flow_dir/timing.tcl
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "swap: reference $key"
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Setup swaps
# ----------------------------------------------------------------------------

# Each endpoint below the floor at SS gets the cells of its worst path one
# flavor faster, from the endpoint back. A swap is taken back where it
# leaves the endpoint no better, or where a pin of the cell falls below the
# routed hold floor at TT or FF. Revisions A and B keep 5 ps, the margin of
# the global route stage. The grade keeps the 3 ps and 6 ps of its repair
# stage, which has already swapped to them, and SLVT stays under a fifth
# of the cells.
set setup_floor [expr {$config eq "mju_fast" ? 3.0 : 5.0}]
set hold_floor  [expr {$config eq "mju_fast" ? 6.0 : 2.0}]
set faster {R L L SL}

set logic_cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
      || [string match ENDCAP* [$master getType]]} {
    continue
  }
  incr logic_cells
  incr slvt [string match *_ASAP7_75t_SL [$master getName]]
}
set slvt_cap [expr {$logic_cells / 5}]

proc endpoint_setup {name} {
  return [get_property [sta::find_pin $name] slack_max]
}

proc cell_hold {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set worst [expr {min($worst, [get_property [sta::find_pin [$iterm getName]] slack_min])}]
  }
  return $worst
}

set swaps 0
for {set round 1} {$round <= 5} {incr round} {
  set setup_paths {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $setup_floor -scenes {slow}] {
    set cells {}
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {[get_property [get_property $point pin] direction] eq "output" && $iterm ne "NULL"} {
        set cells [linsert $cells 0 [[$iterm getInst] getName]]
      }
    }
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$iterm ne "NULL"} {
      lappend setup_paths [$iterm getName] $cells
    }
  }
  puts "swap: round $round, [expr {[llength $setup_paths] / 2}] endpoints below $setup_floor ps"
  if {![llength $setup_paths]} {
    break
  }

  set round_swaps 0
  foreach {endpoint cells} $setup_paths {
    foreach name $cells {
      if {[endpoint_setup $endpoint] >= $setup_floor || $slvt >= $slvt_cap} {
        break
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set master [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavor]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set before_setup [endpoint_setup $endpoint]
      set before_hold [cell_hold $inst]
      $inst swapMaster [[ord::get_db] findMaster $stem[dict get $faster $flavor]]
      if {[endpoint_setup $endpoint] <= $before_setup
          || [cell_hold $inst] < min($before_hold, $hold_floor)} {
        $inst swapMaster $master
        continue
      }
      puts [format "swap: %s %s to %s for setup at %s, %.1f to %.1f ps" $name [$master getName] \
        [[$inst getMaster] getName] $endpoint $before_setup [endpoint_setup $endpoint]]
      incr slvt [string match *_SL [[$inst getMaster] getName]]
      incr swaps
      incr round_swaps
    }
  }
  if {!$round_swaps} {
    break
  }
}
puts "swap: $swaps cells swapped to a faster flavor for setup, $slvt of $logic_cells cells SLVT"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

write_db $build/swap.odb
