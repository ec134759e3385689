# ============================================================================
# eco_b.tcl : revision B hold and transition ECO
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set root     [file dirname $flow_dir]
set build    [file normalize $::env(BUILD_DIR)]
set start    [file normalize $::env(START)]
set platform $::env(FLOW_HOME)/platforms/asap7
set views    $platform/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set macro_masters {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64}

source $platform/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

# Transition and setup at SS, hold at TT and FF
define_corners slow typical fast
foreach {corner process} {slow SS typical TT fast FF} {
  foreach flavor {LVT RVT SLVT} {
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

read_db $start
set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics and constraints
# ----------------------------------------------------------------------------

# Extraction drops the router's patch shapes, so it runs in a session of its
# own, with revision A's script.
file mkdir $build
exec env BUILD_DIR=$build DATABASE=$start SPEF=$build/eco_b_start.spef \
  openroad -exit -no_init -threads 4 $flow_dir/spef.tcl > $build/eco_b_extract.log 2>@1
read_spef $build/eco_b_start.spef

set ::clock_tree_built 1
read_sdc $root/constraints/mju_b_func.sdc

# Both modes in one: scan enable and test mode are left free, so that the
# shift paths are timed beside the functional ones.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN*}
set_dont_use $dont_use

# Working limit below the specification's 90 ps. Swaps and resizes keep
# their nets and are judged on the extracted wires, so a small margin
# serves, but two clean builds on different machines put A's worst net
# 5.8 ps apart (100.6 and 106.4 ps), so the margin is 6 ps.
set slew_target 84
set_max_transition -data_path $slew_target [all_clocks]

set hold_margin  2
set setup_margin 25

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Pins in the violator lines of a check report
proc report_pins {args} {
  set report $::build/eco_b_check.rpt
  report_check_types {*}$args -violators -digits 2 > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set pins {}
  foreach line $lines {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc scene_slack {corner} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]
}

proc scene_tns {corner} {
  return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min] * 1e12}]
}

# The net that a pin sits on, and its driving instance
proc pin_net {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  set iterm [$net getFirstOutput]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getInst]}]
}

proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [$iterm getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc inst_pins {inst} {
  return [lmap iterm [$inst getITerms] {
    expr {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" ? [continue] : [sta::find_pin [$iterm getName]]}
  }]
}

proc inst_setup_slack {inst} {
  set worst 1e9
  foreach pin [inst_pins $inst] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

proc inst_hold_slack {inst} {
  set worst 1e9
  foreach pin [inst_pins $inst] {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}

# The same cell in another threshold flavor, or NULL
proc flavor_twin {master flavor} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base]} {
    return NULL
  }
  return [$::db findMaster $base$flavor]
}

proc flavor_of {master} {
  return [expr {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor] ? $flavor : ""}]
}

# Cells that the ECO may not change: macros, the clock tree and the cells
# without a flavor (taps, fill)
proc frozen {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [flavor_of $master] eq ""} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [expr {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]}]
}

proc slvt_count {} {
  set count 0
  set cells 0
  foreach inst [$::block getInsts] {
    set flavor [flavor_of [$inst getMaster]]
    if {$flavor eq "" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    incr cells
    if {$flavor eq "SL"} {
      incr count
    }
  }
  return [list $count $cells]
}

# ----------------------------------------------------------------------------
# Work list
# ----------------------------------------------------------------------------

# A net or endpoint is a macro input if it reaches a macro pin, a scan input
# if it reaches a scan data pin, and otherwise a long net (transition) or a
# register input (hold).
proc net_class {net} {
  set class long
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return macro
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set class scan
    }
  }
  return $class
}

proc endpoint_class {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return port
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return macro
  }
  return [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "register"}]
}

proc slew_nets {} {
  set nets [dict create]
  foreach pin [report_pins -max_slew -scenes slow] {
    set net [pin_net $pin]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

proc hold_endpoints {} {
  set ends [dict create]
  foreach corner {fast typical} {
    foreach pin [report_pins -min_delay -scenes $corner -format end] {
      dict set ends [get_full_name $pin] $pin
    }
  }
  return [dict values $ends]
}

proc work_list {label} {
  set counts [dict create]
  foreach net [slew_nets] {
    dict incr counts "slew [net_class $net]"
  }
  foreach pin [hold_endpoints] {
    dict incr counts "hold [endpoint_class $pin]"
  }
  puts "eco_b: work list $label"
  foreach key {"slew macro" "slew scan" "slew long" "hold macro" "hold scan" "hold register" "hold port"} {
    puts [format "eco_b:   %-14s %6d" $key [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]]
  }
  foreach corner {slow typical fast} {
    puts [format "eco_b:   hold %-8s WNS %7.1f ps  TNS %9.1f ps" $corner [scene_slack $corner] [scene_tns $corner]]
  }
  puts [format "eco_b:   setup WNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  return $counts
}

set work_start [work_list "before the ECO"]

# Masters and places before the ECO, to find what it touched
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.40
global_route -start_incremental

# ----------------------------------------------------------------------------
# Vt swaps
# ----------------------------------------------------------------------------

lassign [slvt_count] slvt cells
set slvt_cap [expr {0.24 * $cells}]
set swaps [dict create]

# Slow nets: the driver one flavor faster at a time, unless that costs the
# driver its hold slack or the SLVT share passes its cap
set faster {R L L SL}
foreach pass {1 2} {
  foreach net [slew_nets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [frozen $driver]} {
      continue
    }
    set master [$driver getMaster]
    set flavor [flavor_of $master]
    if {![dict exists $faster $flavor]} {
      continue
    }
    set twin [flavor_twin $master [dict get $faster $flavor]]
    if {$twin eq "NULL" || ([dict get $faster $flavor] eq "SL" && $slvt >= $slvt_cap)} {
      continue
    }
    set slew [net_worst_slew $net]
    $driver swapMaster $twin
    if {[net_worst_slew $net] >= $slew || [inst_hold_slack $driver] < $hold_margin + 5} {
      $driver swapMaster $master
      continue
    }
    dict set swaps [$driver getName] [net_class $net]
    if {[dict get $faster $flavor] eq "SL"} {
      incr slvt
    }
  }
}
puts "eco_b: [dict size $swaps] Vt swaps for transition"

# Hold paths: cells and the launching register one flavor slower where setup
# has room. The delay cells are RVT already. Setup slack is read once for
# all candidates, because timing each swap alone takes hours here; a swap
# costs a cell about 15 ps at SS, which the setup margin covers.
set slower {SL L L R}
set candidates [dict create]
set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 5000 \
  -endpoint_path_count 1 -slack_max 0 -scenes {fast typical}]

# Names first: a slack query can free the path objects
set path_cells {}
foreach path $paths {
  set class [endpoint_class [get_property $path endpoint]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend path_cells [get_full_name [get_cells -of_objects $pin]] $class
    }
  }
}
unset paths

foreach {name class} $path_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [frozen $inst] || [dict exists $candidates $name] || [dict exists $swaps $name]} {
    continue
  }
  set flavor [flavor_of [$inst getMaster]]
  if {[dict exists $slower $flavor] && [flavor_twin [$inst getMaster] [dict get $slower $flavor]] ne "NULL"
      && [inst_setup_slack $inst] >= $setup_margin + 15} {
    dict set candidates $name [list $inst $class]
  }
}
set hold_swaps 0
dict for {name entry} $candidates {
  lassign $entry inst class
  set master [$inst getMaster]
  $inst swapMaster [flavor_twin $master [dict get $slower [flavor_of $master]]]
  dict set swaps $name $class
  incr hold_swaps
}
puts "eco_b: $hold_swaps Vt swaps for hold"
set work_swapped [work_list "after Vt swaps"]

# ----------------------------------------------------------------------------
# Resizing in place
# ----------------------------------------------------------------------------

# Row segments, and the spans that the cells hold in each row
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spans [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[dict exists $row_segments [$box yMin]] && [$box yMax] - [$box yMin] == $row_height} {
    dict set spans [$box yMin] [$inst getName] [list [$box xMin] [$box xMax]]
    continue
  }
  foreach y [dict keys $row_segments] {
    if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
      dict set spans $y [$inst getName] [list [$box xMin] [$box xMax]]
    }
  }
}

proc fits_in_place {inst width} {
  set box [$inst getBBox]
  set y [$box yMin]
  set low [$box xMin]
  set high [expr {$low + $width}]
  set inside 0
  foreach segment [dict get $::row_segments $y] {
    lassign $segment segment_low segment_high
    if {$low >= $segment_low && $high <= $segment_high} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  dict for {name span} [dict get $::spans $y] {
    lassign $span other_low other_high
    if {$name ne [$inst getName] && $other_low < $high && $other_high > $low} {
      return 0
    }
  }
  return 1
}

# Drive strengths of each cell family in one flavor, by width
set families [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(.+)x(\d+(?:p\d+)?f?)_ASAP7_75t_(R|L|SL)$} $name -> family drive flavor]} {
      continue
    }
    set usable 1
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable} {
      dict lappend families $family/$flavor [list [$master getWidth] $name]
    }
  }
}

proc larger_sizes {master} {
  if {![regexp {^(.+)x(\d+(?:p\d+)?f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> family drive flavor]
      || ![dict exists $::families $family/$flavor]} {
    return {}
  }
  set terms [lsort [lmap term [$master getMTerms] {$term getName}]]
  set sizes {}
  foreach entry [lsort -integer -index 0 [dict get $::families $family/$flavor]] {
    lassign $entry width name
    set other [$::db findMaster $name]
    if {$width >= [$master getWidth] && $name ne [$master getName]
        && [lsort [lmap term [$other getMTerms] {$term getName}]] eq $terms} {
      lappend sizes $other
    }
  }
  return $sizes
}

proc input_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set worst [expr {max($worst, [net_worst_slew [$iterm getNet]])}]
    }
  }
  return $worst
}

set resized [dict create]
foreach net [slew_nets] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [frozen $driver]} {
    continue
  }
  set master [$driver getMaster]
  set slew [net_worst_slew $net]
  set input [expr {max($slew_target, [input_slew $driver])}]
  foreach size [larger_sizes $master] {
    if {![fits_in_place $driver [$size getWidth]]} {
      continue
    }
    $driver swapMaster $size
    if {[net_worst_slew $net] <= $slew_target && [input_slew $driver] <= $input
        && [inst_hold_slack $driver] >= $hold_margin + 5} {
      break
    }
    $driver swapMaster $master
  }
  if {[$driver getMaster] ne $master} {
    set box [$driver getBBox]
    dict set spans [$box yMin] [$driver getName] [list [$box xMin] [$box xMax]]
    dict set resized [$driver getName] [net_class $net]
  }
}
puts "eco_b: [dict size $resized] cells resized in place for transition"
set work_resized [work_list "after resizing in place"]

# ----------------------------------------------------------------------------
# Buffers on the nets left over
# ----------------------------------------------------------------------------

# A net that is still slow on its extracted wires has its fastest driver that
# fits, or a routed detour. The repair below sees no wire on such a net once
# it is split, and in run r18 it left net3224 as it was (27 um between its
# pins, 88 um routed, 101.2 ps at SS). Each such net gets one buffer halfway
# between its driver and the centre of its loads, where the setup slack of
# the driver leaves room for the buffer's delay.
set split_master [$db findMaster BUFx4f_ASAP7_75t_L]
set split_count 0
foreach net [slew_nets] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [frozen $driver] || [inst_setup_slack $driver] < $setup_margin + 15} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  lassign [$driver getLocation] driver_x driver_y
  set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
  set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]

  set class [net_class $net]
  incr split_count
  set buffer [odb::dbInst_create $block $split_master eco_b_split_$split_count]
  set output [odb::dbNet_create $block eco_b_split_net_$split_count]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "eco_b: eco_b_split_%d on %s (%s), %d loads, at %.1f %.1f um" $split_count [$net getName] \
    $class [llength $loads] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "eco_b: $split_count buffers on slow nets"

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# The new nets have no wires yet when the buffers are chosen, so the target
# is 5% below the working limit. At 15% this step buffered 2,962 nets where
# 134 were over, and setup at SS fell from +26.1 ps to -12.7 ps.
repair_design -slew_margin 5

# The reroute of touched nets moved hold by up to 7 ps (one endpoint at
# -4.7 ps after a 2 ps margin in run r14), so the repair keeps 8 ps
set hold_repair_margin 8
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_repair_margin -max_buffer_percent 10

# The scan ports are false in the functional constraints, so their hold is
# repaired once more with those exceptions removed. Their 4 ns shift budget
# fails setup against the functional clock, which is no real path, so setup
# is not protected in this step.
unset_path_exceptions -setup -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -setup -hold -to [get_ports {scan_out[*]}]
repair_timing -hold -hold_margin $hold_repair_margin -max_buffer_percent 10 -allow_setup_violations
read_sdc $root/constraints/mju_b_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_max_transition -data_path $slew_target [all_clocks]
set_dont_use $delay_cells

set work_end [work_list "after buffering"]

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

# A cell keeps its place when its footprint is unchanged, as after a Vt swap
proc footprint {name} {
  lassign [dict get $::before $name] master x y
  set width [[$::db findMaster $master] getWidth]
  return [list $width $x $y]
}

proc kept {inst} {
  set name [$inst getName]
  expr {[dict exists $::before $name] && [footprint $name] eq [list [[$inst getMaster] getWidth] {*}[$inst getLocation]]}
}

proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [kept $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

legalize

# A new cell beside an unchanged one can leave a pin of the latter without
# an access point, and the router then stops with DRT-1231, as in A's
# repair stage. Each such pin's changed neighbours in its row get two sites
# of padding and are legalized again.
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
        puts "eco_b: [$inst getName]/[[$iterm getMTerm] getName] has no access point"
      }
    }
    if {$open} {
      continue
    }
    incr blocked
    set box [$inst getBBox]
    foreach entry [dict get $row_cells [$box yMin]] {
      lassign $entry low high other
      if {$other ne $inst && $low <= [$box xMax] + $reach && $high >= [$box xMin] - $reach && ![kept $other]} {
        lappend padded [$other getName]
      }
    }
  }
  puts "eco_b: round $round, $blocked cells with a pin without access, [llength $padded] neighbours padded"
  if {!$blocked} {
    break
  }
  if {![llength $padded]} {
    error "eco_b: pins without access points and no changed neighbour to move"
  }
  set_placement_padding -instances [get_cells $padded] -left 2 -right 2
  legalize
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set added 0
set swapped 0
set sized 0
set moved 0
set instances 0
set hold_area 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [flavor_of $master] eq ""} {
    continue
  }
  incr instances
  set area [expr {[$master getWidth] * [$master getHeight] * 1e-6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] old_master x y
  if {$old_master ne [$master getName]} {
    if {[regsub {_(R|L|SL)$} $old_master {}] eq [regsub {_(R|L|SL)$} [$master getName] {}]} {
      incr swapped
    } else {
      incr sized
    }
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
lassign [slvt_count] slvt cells
puts [format "eco_b: %d cells added, %d resized, %d swapped, %d moved (%.2f%% of %d)" \
  $added $sized $swapped $moved [expr {100.0 * $moved / $instances}] $instances]
puts [format "eco_b: hold buffers %.1f um2 (%.2f%% of cell area), SLVT %d of %d cells (%.2f%%)" \
  $hold_area [expr {100.0 * $hold_area / $cell_area}] $slvt $cells [expr {100.0 * $slvt / $cells}]]

# ----------------------------------------------------------------------------
# Routing of touched nets
# ----------------------------------------------------------------------------

# A Vt swap keeps the layout of its pins, so only the nets of new, resized
# and moved cells lose their wires and are routed again. So does any net
# that the start database's router report names.
proc touch_nets {inst {clock 1}} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ($clock || [$net getSigType] ne "CLOCK")} {
      dict set ::touched [$net getName] $net
    }
  }
}

set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [footprint $name] eq [list [[$inst getMaster] getWidth] {*}[$inst getLocation]]} {
    continue
  }
  lappend changed $inst
  touch_nets $inst
}

# An unchanged cell beside a changed one can lose the access to its pins,
# and the router then stops with DRT-1231 on a net that it was not given.
# The signal nets of the cells within two sites in the same row are routed
# again. Their clock nets keep the frozen tree's wires.
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
foreach inst $changed {
  set box [$inst getBBox]
  foreach entry [dict get $row_cells [$box yMin]] {
    lassign $entry low high other
    if {$low <= [$box xMax] + $reach && $high >= [$box xMin] - $reach} {
      touch_nets $other 0
    }
  }
}
if {[info exists ::env(START_DRC)] && [file exists $::env(START_DRC)]} {
  set report [open $::env(START_DRC)]
  foreach name [regexp -all -inline {net:\S+} [read $report]] {
    set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
  close $report
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_b: [dict size $touched] nets rerouted"

global_route -end_incremental -allow_congestion -congestion_report_file $build/eco_b_congestion.rpt

detailed_route \
  -output_drc $build/eco_b_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only: a decap added now could break the spacing to the wires
# around it
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
global_connect

check_placement -verbose
check_antennas

write_db $build/eco_b.odb
