# ============================================================================
# eco_b_setup.tcl : revision B setup repair on the routed ECO
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set root     [file dirname $flow_dir]
set build    [file normalize $::env(BUILD_DIR)]
set platform $::env(FLOW_HOME)/platforms/asap7
set views    $platform/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

define_corners slow typical fast
foreach {corner process} {slow SS typical TT fast FF} {
  foreach flavor {LVT RVT SLVT} {
    read_liberty -corner $corner $views/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $views/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $views/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $views/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $views/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
  }
  foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64} {
    read_liberty -corner $corner $views/$macro.lib
  }
}

read_db $build/eco_b.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics of the routed ECO
# ----------------------------------------------------------------------------

exec env BUILD_DIR=$build DATABASE=$build/eco_b.odb SPEF=$build/eco_b_route.spef \
  openroad -exit -no_init -threads 4 $flow_dir/spef.tcl > $build/eco_b_setup_extract.log 2>@1
read_spef $build/eco_b_route.spef

set ::clock_tree_built 1
read_sdc $root/constraints/mju_b_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

proc scene_slack {corner kind} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $kind] * 1e12}]
}

proc report_slacks {label} {
  puts [format "eco_b_setup: %-12s setup SS %6.1f ps, hold SS %6.1f, TT %6.1f, FF %6.1f ps" $label \
    [scene_slack slow max] [scene_slack slow min] [scene_slack typical min] [scene_slack fast min]]
}

report_slacks "routed"
report_check_types -max_slew -scenes slow -violators -digits 1

# ----------------------------------------------------------------------------
# Vt swaps on failing setup paths
# ----------------------------------------------------------------------------

# A swap keeps every wire, so the database needs no new routing. Cells on the
# clock tree and macros stay as they are, and a cell is made faster only
# where its hold slack at TT and FF leaves room for it.
proc flavor_of {master} {
  return [expr {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor] ? $flavor : ""}]
}

proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [string match clk* [$inst getName]]
}

proc hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set worst [expr {min($worst, [get_property [sta::find_pin [$iterm getName]] slack_min])}]
  }
  return $worst
}

set faster {R L L SL}
set swapped 0
for {set round 1} {$round <= 4 && [scene_slack slow max] < 0} {incr round} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max 0 -scenes slow]
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {[get_property $pin direction] eq "output" && $iterm ne "NULL"} {
        lappend names [[$iterm getInst] getName]
      }
    }
  }
  unset paths

  set chosen {}
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [clock_cell $inst]} {
      continue
    }
    set flavor [flavor_of [$inst getMaster]]
    if {![dict exists $faster $flavor]} {
      continue
    }
    set twin [$db findMaster [regsub {_(R|L|SL)$} [[$inst getMaster] getName] _[dict get $faster $flavor]]]
    if {$twin ne "NULL" && [hold_slack $inst] >= 12.0} {
      lappend chosen $inst $twin
    }
  }
  foreach {inst twin} $chosen {
    $inst swapMaster $twin
  }
  incr swapped [expr {[llength $chosen] / 2}]
  report_slacks "round $round"
}
puts "eco_b_setup: $swapped Vt swaps for setup"

# ----------------------------------------------------------------------------
# Transition on the routed wires
# ----------------------------------------------------------------------------

# Hold buffers added after the ECO's transition repair, and nets that came
# out longer than their global route, read up to 127 ps at SS in run r15
# (123 pins over 90 ps). Their drivers take the next faster flavor, which
# keeps every wire. A swap that takes the driver's hold slack below 3 ps is
# taken back. Two rounds allow RVT to go through LVT to SLVT. The target
# keeps the 6 ps of the ECO stage, for the spread between machines.
set slew_target 84.0
proc slow_drivers {limit} {
  set report $::build/eco_b_setup_slew.rpt
  set_max_transition $limit [current_design]
  report_check_types -max_slew -scenes slow -violators -digits 1 > $report
  set file [open $report]
  set drivers {}
  foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" && $driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] $name
    }
  }
  close $file
  return $drivers
}

set slew_swaps 0
foreach round {1 2} {
  dict for {name load} [slow_drivers $slew_target] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock] || [clock_cell $inst]} {
      continue
    }
    set master [$inst getMaster]
    set flavor [flavor_of $master]
    if {![dict exists $faster $flavor]} {
      continue
    }
    set twin [$db findMaster [regsub {_(R|L|SL)$} [$master getName] _[dict get $faster $flavor]]]
    if {$twin eq "NULL"} {
      continue
    }
    set before_hold [hold_slack $inst]
    $inst swapMaster $twin
    if {[hold_slack $inst] < min($before_hold, 3.0)} {
      $inst swapMaster $master
      puts "eco_b_setup: $name [$master getName] kept, for hold"
      continue
    }
    puts "eco_b_setup: $name [$master getName] to [$twin getName] for $load"
    incr slew_swaps
  }
}
read_sdc $root/constraints/mju_b_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
puts "eco_b_setup: $slew_swaps Vt swaps for transition"
report_slacks "transition"

# ----------------------------------------------------------------------------
# Hold on the routed wires
# ----------------------------------------------------------------------------

# The reroute moves hold by a few ps, and sign-off read 2.1 ps less than
# this stage in run r24 (+1.5 ps at FF). Clean builds on two machines also
# differed by up to 2 ps in clock skew. Endpoints below 6 ps at TT or FF
# get the cells of their path, launching register included, one flavor
# slower where setup at SS keeps 30 ps and the cell's own net stays under
# the transition target.
set hold_floor 6.0
set slower {SL L L R}
set hold_swaps 0
set hold_paths {}
foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 400 \
    -endpoint_path_count 1 -slack_max $hold_floor -scenes {fast typical}] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {[get_property $pin direction] eq "output" && $iterm ne "NULL"} {
      lappend cells [[$iterm getInst] getName]
    }
  }
  set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
  if {$iterm ne "NULL"} {
    lappend hold_paths [$iterm getName] $cells
  }
}

proc endpoint_hold {name} {
  return [get_property [sta::find_pin $name] slack_min]
}

foreach {endpoint cells} $hold_paths {
  foreach name $cells {
    if {[endpoint_hold $endpoint] >= $hold_floor} {
      break
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [clock_cell $inst]} {
      continue
    }
    set master [$inst getMaster]
    set flavor [flavor_of $master]
    if {![dict exists $slower $flavor]} {
      continue
    }
    set twin [$db findMaster [regsub {_(R|L|SL)$} [$master getName] _[dict get $slower $flavor]]]
    if {$twin eq "NULL"} {
      continue
    }
    set before_hold [endpoint_hold $endpoint]
    $inst swapMaster $twin

    # A register's own inputs see only its slightly longer setup time
    set setup 1e9
    set input_setup 1e9
    set slew 0.0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      if {[$iterm isOutputSignal]} {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        foreach load [[$iterm getNet] getITerms] {
          set slew [expr {max($slew, [get_property [sta::find_pin [$load getName]] slew_max])}]
        }
      } else {
        set input_setup [expr {min($input_setup, [get_property $pin slack_max])}]
      }
    }
    if {$setup < 30.0 || $input_setup < 5.0 || $slew > $slew_target || [endpoint_hold $endpoint] <= $before_hold} {
      puts [format "eco_b_setup: %s kept for %s, setup %.1f and %.1f ps, %.1f ps, hold %.1f to %.1f ps" \
        $name $endpoint $setup $input_setup $slew $before_hold [endpoint_hold $endpoint]]
      $inst swapMaster $master
      continue
    }
    puts [format "eco_b_setup: %s %s to %s for hold at %s, %.1f to %.1f ps" $name [$master getName] \
      [$twin getName] $endpoint $before_hold [endpoint_hold $endpoint]]
    incr hold_swaps
  }
}
puts "eco_b_setup: $hold_swaps Vt swaps for hold"
report_slacks "hold"
report_check_types -max_slew -scenes slow -violators -digits 1

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

file mkdir $build/final
write_db      $build/final/6_final.odb
write_def     $build/final/6_final.def
write_verilog $build/final/6_final.v
