# ============================================================================
# eco.tcl : repair on extracted parasitics of the routed database
# ============================================================================

set ::flow_corners {slow SS typical TT fast FF}
source [file dirname [info script]]/setup.tcl
source $flow_dir/reference.tcl
read_db $build/route.odb
set ::clock_tree_built 1
source $flow_dir/timing.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Extraction drops the router's patch shapes from the database, which the
# router would then see as a million markers, so it runs in a session of its
# own. The SPEF is read for every corner, as sign-off reads it.
exec env DATABASE=$build/route.odb SPEF=$build/eco_route.spef \
  openroad -exit -no_init -threads 8 $flow_dir/spef.tcl > $build/eco_extract.log 2>@1
read_spef $build/eco_route.spef
constraints_on_parasitics

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Masters and places before the repair, to find what it touched
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.40
global_route -start_incremental

# The clock tree is final after its own stage, so nothing here edits a
# clock net. Transition is repaired to 100 ps, the specification's margin
# below its limit, and hold at FF and TT in both modes, with setup at SS
# protected except on the scan ports (below). The reroute that follows
# moved hold by up to 8 ps (one endpoint at -2.8 ps after a 5 ps margin in
# run r14), so hold is repaired to a 10 ps margin.
repair_design -slew_margin 17 -cap_margin 10

# The 1 GHz grade reaches this stage with setup nearer zero, and the router
# moves it by tens of ps either way, so setup at SS is repaired on the
# extracted wires first, to a 5 ps margin as in the global route stage.
if {$config eq "mju_fast"} {
  repair_timing -setup -setup_margin 5 -repair_tns 100
}

set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 10

# The functional constraints leave the scan ports false, so their hold is
# repaired once more with those exceptions removed. Reading the shift
# constraints on top instead left these paths untimed in this session. The
# scan inputs' 4 ns shift budget fails setup against the 1.176 ns clock
# here, which is not a real path, so setup is not protected in this step.
unset_path_exceptions -setup -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -setup -hold -to [get_ports {scan_out[*]}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -allow_setup_violations
source $flow_dir/timing.tcl

# A delay cell that hold repair adds can drive a long net slowly (hold10967
# at 156 ps in run r15, after this stage's transition repair), so transition
# is repaired once more, and hold after it, as in the global route stage
report_check_types -max_slew -max_capacitance -violators -digits 1
repair_design -slew_margin 17 -cap_margin 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
unset_path_exceptions -setup -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -setup -hold -to [get_ports {scan_out[*]}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -allow_setup_violations
source $flow_dir/timing.tcl
set_dont_use $delay_cells

# ----------------------------------------------------------------------------
# Hold buffers beside their loads
# ----------------------------------------------------------------------------

# The repair leaves a delay cell where it found room, and one of them
# (hold10967, an HB4xp67) drove a long wire at 153.9 ps in run r16. A delay
# cell is weak by design, so each new one is moved to the centre of its
# loads, and the long wire stays with the driver in front of it. Chained
# cells take a pass per link. A centre inside a macro is moved out past
# the macro's nearest edge.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

proc load_centre {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc outside_macros {x y boxes} {
  set margin 1000
  foreach box $boxes {
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set moves [list \
      [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
      [list [expr {[$box xMax] - $x + $margin}] [expr {[$box xMax] + $margin}] $y] \
      [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
      [list [expr {[$box yMax] - $y + $margin}] $x [expr {[$box yMax] + $margin}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [string match HB* [[$inst getMaster] getName]]} {
    lappend hold_buffers $inst
  }
}

# The repair can put loads that had hold margin behind its delay cell too.
# A load whose hold slack stays 15 ps above zero without the cell's delay
# goes back to the driver's net, and the cell keeps its most critical load.
set returned 0
foreach inst $hold_buffers {
  set name [$inst getName]
  set input_net [[$inst findITerm A] getNet]
  set output_arrival [get_property [get_pins $name/Y] arrival_min_rise]
  set input_arrival  [get_property [get_pins $name/A] arrival_min_rise]
  if {![string is double -strict $output_arrival] || ![string is double -strict $input_arrival]
      || abs($output_arrival) > 1e6 || abs($input_arrival) > 1e6} {
    continue
  }
  set delay [expr {$output_arrival - $input_arrival}]
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
  set ranked {}
  foreach pin $loads {
    lappend ranked [list [get_property $pin slack_min] $pin]
  }
  foreach entry [lrange [lsort -real -index 0 $ranked] 1 end] {
    lassign $entry slack pin
    if {![string is double -strict $slack] || $slack > 1e6 || $slack - $delay < 15.0} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $input_net
    incr returned
  }
}
puts "eco: $returned loads of hold buffers returned to the driver's net"

# Loads that need the delay but lie apart get a delay cell each, a copy of
# the first. hold10621 delayed a macro address input and a scan input 28 um
# apart, both by about 57 ps, in run r18. Loads within 10 um of a group's
# first load share its cell.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

set group_reach 10000
set copies {}
foreach inst $hold_buffers {
  set output_net [[$inst findITerm Y] getNet]
  set groups {}
  foreach iterm [$output_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_point $iterm] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $group_reach} {
        lset groups $index 1 [concat [lindex $groups $index 1] [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $x $y] [list $iterm]]
    }
  }
  set count 0
  foreach group [lrange $groups 1 end] {
    incr count
    set name [$inst getName]_split_$count
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    lassign [lindex $group 0] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $net
    foreach iterm [lindex $group 1] {
      $iterm disconnect
      $iterm connect $net
    }
    lappend copies $copy
  }
}
lappend hold_buffers {*}$copies
puts "eco: [llength $copies] hold buffers copied for loads apart from the rest"

for {set pass 1} {$pass <= 8} {incr pass} {
  set moved 0
  foreach inst $hold_buffers {
    set centre [load_centre $inst]
    if {![llength $centre]} {
      continue
    }
    lassign [outside_macros {*}$centre $macro_boxes] x y
    set x [expr {$x - [[$inst getMaster] getWidth] / 2}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) > 1000} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "eco: pass $pass moved $moved of [llength $hold_buffers] hold buffers to their loads"
  if {!$moved} {
    break
  }
}

# Only new and resized cells move, so that the rest of the routing holds
proc legalize {before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc changed {before inst} {
  set name [$inst getName]
  expr {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]}
}

legalize $before

# The new nets have no extracted parasitics, so the hold buffers' nets are
# estimated from placement for this report
foreach inst $hold_buffers {
  foreach net [get_nets -of_objects [get_pins [$inst getName]/*]] {
    est::estimate_parasitic_net $net
  }
}
sta::delays_invalid
set slews {}
foreach inst $hold_buffers {
  set net [get_nets -of_objects [get_pins [$inst getName]/Y]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend slews [list [get_property $pin slew_max] [$inst getName] [get_full_name $pin]]
  }
}
puts "eco: slowest loads of the [llength $hold_buffers] hold buffers, placement estimate (ps)"
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 4] {
  puts [format "eco:   %6.1f %-14s %s" {*}$entry]
}

# A new cell beside an unchanged one can leave a pin of the latter without
# an access point, and the router then stops with DRT-1231 (two scan enable
# pins of SDFHx1 flops in run r14). After pin access is computed, each such
# pin's changed neighbours in its row get two sites of padding and are
# legalized again.
set reach [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
for {set round 1} {$round <= 3} {incr round} {
  pin_access
  set row_cells [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set padded {}
  set blocked 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
      if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"
          && ![llength [$iterm getPrefAccessPoints]]} {
        set open 0
        puts "eco: [$inst getName]/[[$iterm getMTerm] getName] has no access point"
      }
    }
    if {$open} {
      continue
    }
    incr blocked
    set box [$inst getBBox]
    foreach entry [dict get $row_cells [$box yMin]] {
      lassign $entry low high other
      if {$other ne $inst && $low <= [$box xMax] + $reach && $high >= [$box xMin] - $reach && [changed $before $other]} {
        lappend padded [$other getName]
      }
    }
  }
  puts "eco: round $round, $blocked cells with a pin without access, [llength $padded] neighbours padded"
  if {!$blocked} {
    break
  }
  if {![llength $padded]} {
    error "eco: pins without access points and no changed neighbour to move"
  }
  set_placement_padding -instances [get_cells $padded] -left 2 -right 2
  legalize $before
}

# Every net of a new, resized or moved cell loses its wires and is routed
# again. So does every net that the router left with a marker.
set touched [dict create]
foreach inst [$block getInsts] {
  if {![changed $before $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# An unchanged cell beside a changed one can lose the access to its pins,
# and the router then stops with DRT-1231 on a net that it was not given
# (two scan enable pins in run r14). The signal nets of the cells within two
# sites in the same row are routed again too. Clock nets keep their wires,
# since hold was repaired on them.
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![changed $before $inst]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry [dict get $row_cells [$box yMin]] {
    lassign $entry low high other
    if {$low > [$box xMax] + $reach || $high < [$box xMin] - $reach} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        incr neighbours
      }
    }
  }
}
puts "eco: $neighbours nets of neighbouring cells added"

set report [open $build/route_drc.rpt]
foreach name [regexp -all -inline {net:\S+} [read $report]] {
  set net [$block findNet [string range $name 4 end]]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}
close $report
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"

global_route -end_incremental -allow_congestion -congestion_report_file $build/eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $build/eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# Plain fillers only: they carry nothing but the rails, where a decap added
# now could break the spacing to the wires around it
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
global_connect

check_placement -verbose
check_antennas

# ----------------------------------------------------------------------------
# Transition after the reroute
# ----------------------------------------------------------------------------

# A rerouted net can come out longer than its global route. Above 100 ps its
# driver takes the next faster threshold flavor of the same cell, which keeps
# the footprint and every wire, so nothing is routed again. Clock nets keep
# the tree as built. The 1 GHz grade keeps revision B's working limit of
# 84 ps below its 90 ps limit.
set swap_slew [expr {$config eq "mju_fast" ? 84 : 100}]
write_db $build/eco_routed.odb
exec env DATABASE=$build/eco_routed.odb SPEF=$build/eco_routed.spef \
  openroad -exit -no_init -threads 8 $flow_dir/spef.tcl > $build/eco_extract_routed.log 2>@1
read_spef $build/eco_routed.spef

# A swap that would make the driver's paths miss hold is taken back. Two
# rounds allow RVT to go through LVT to SLVT.
set faster {R L L SL}
set swapped 0
foreach round {1 2} {
  set_max_transition $swap_slew [current_design]
  report_check_types -max_slew -violators -digits 1 > $build/eco_slew_$round.rpt
  source $flow_dir/timing.tcl

  set report [open $build/eco_slew_$round.rpt]
  set drivers {}
  foreach line [split [read $report] "\n"] {
    if {![regexp "^(\\S+)\\s+$swap_slew\\.0\\s+\[\\d.\]+\\s+-" $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    } elseif {[$block findBTerm $name] ne "NULL"} {
      set net [[$block findBTerm $name] getNet]
    } else {
      error "eco: $name in the transition report is neither a pin nor a port"
    }
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && [$net getFirstOutput] ne "NULL"} {
      dict set drivers [[[$net getFirstOutput] getInst] getName] $name
    }
  }
  close $report

  dict for {name load} $drivers {
    set driver [$block findInst $name]
    set old [$driver getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$old getName] -> stem flavor]} {
      continue
    }
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set hold [get_property $output slack_min]
    $driver swapMaster [[ord::get_db] findMaster $stem[dict get $faster $flavor]]
    if {[get_property $output slack_min] < min($hold, 0.0)} {
      $driver swapMaster $old
      puts "eco: $name [$old getName] kept, for hold"
      continue
    }
    puts "eco: $name [$old getName] to [[$driver getMaster] getName] for $load"
    incr swapped
  }
}
puts "eco: $swapped drivers swapped to a faster flavor"

# ----------------------------------------------------------------------------
# Hold after the reroute
# ----------------------------------------------------------------------------

# The reroute and the swaps above move hold by a few ps (run r19: -0.7 ps at
# FF on one scan input after the 10 ps repair margin). Each endpoint below
# 2 ps at TT or FF gets the cells of its path one flavor slower, launching
# register included, where setup at SS keeps 30 ps and the cell's own net
# stays under 100 ps (84 ps in the 1 GHz grade, which also raises every
# endpoint below 6 ps, as revision B's routed hold step does, where hold
# moved by up to 0.9 ps between two builds in run r25). A swap keeps every
# wire.
set hold_floor [expr {$config eq "mju_fast" ? 6.0 : 2.0}]
set slower {SL L L R}
set hold_paths {}
foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $hold_floor -scenes {fast typical}] {
  set cells {}
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {[get_property [get_property $point pin] direction] eq "output" && $iterm ne "NULL"} {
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

set hold_swaps 0
foreach {endpoint cells} $hold_paths {
  foreach name $cells {
    if {[endpoint_hold $endpoint] >= $hold_floor} {
      break
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavor] || ![dict exists $slower $flavor]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set before_hold [endpoint_hold $endpoint]
    $inst swapMaster [[ord::get_db] findMaster $stem[dict get $slower $flavor]]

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
    if {$setup < 30.0 || $input_setup < 5.0 || $slew > $swap_slew || [endpoint_hold $endpoint] <= $before_hold} {
      $inst swapMaster $master
      continue
    }
    puts [format "eco: %s %s to %s for hold at %s, %.1f to %.1f ps" $name [$master getName] \
      [[$inst getMaster] getName] $endpoint $before_hold [endpoint_hold $endpoint]]
    incr hold_swaps
  }
}
puts "eco: $hold_swaps cells swapped to a slower flavor for hold"

# ----------------------------------------------------------------------------
# Setup after the reroute (1 GHz grade)
# ----------------------------------------------------------------------------

# In the grade the hold buffers and the reroute took setup at SS from +1.9
# to -24.0 ps after the last repair that could still move cells (run r28).
# Each endpoint below 3 ps at SS therefore gets the cells of its worst path
# one flavor faster, from the endpoint back, as the transition swaps above
# do. A swap keeps every wire. It is taken back where it leaves the
# endpoint no better, or where the cell's own pins fall below the routed
# hold floor at TT or FF. SLVT stays under a fifth of the cells, well
# inside the specification's quarter.
if {$config eq "mju_fast"} {
  set setup_floor 3.0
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

  set setup_swaps 0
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
    puts "eco: setup round $round, [expr {[llength $setup_paths] / 2}] endpoints below $setup_floor ps"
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
        puts [format "eco: %s %s to %s for setup at %s, %.1f to %.1f ps" $name [$master getName] \
          [[$inst getMaster] getName] $endpoint $before_setup [endpoint_setup $endpoint]]
        incr slvt [string match *_SL [[$inst getMaster] getName]]
        incr setup_swaps
        incr round_swaps
      }
    }
    if {!$round_swaps} {
      break
    }
  }
  puts "eco: $setup_swaps cells swapped to a faster flavor for setup, $slvt of $logic_cells cells SLVT"
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

write_db $build/eco.odb
