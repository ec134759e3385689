# ============================================================================
# floorplan.tcl : outline, macro rows and pins
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
suppress_message PPL 70
read_verilog $build/synth/1_2_yosys.v
link_design mju

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline was fixed at RTL freeze from the frozen netlist's cells and
# macros at 54% utilization (1.30:1), and is the slot that the accelerator
# reserves. Later netlists keep it, and their utilization is reported. The
# core height (a multiple of 2.16 um) and the margin keep both macro rows on
# the M4 pin tracks (0.048 um) as well as on the rows (0.27 um) and the
# followpin pitch.
set core_width  197.100
set core_height 151.200
set core_margin 2.16

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every macro keeps its pins on the west edge (R0), with a channel in front
# of them for pin access, pin registers and hold buffers.
set channel 5.0

proc macros_of {block unit} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$unit.*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {block name} {
  set master [[$block findInst $name] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set left_staging  [macros_of $block u_left_staging]
set right_staging [macros_of $block u_right_staging]
set run_buffer    [macros_of $block u_run_buffer]
set pair_fifo     [macros_of $block u_pair_fifo]

# South edge from the west end: left staging, prefix words nearest the cursor,
# then the run buffer
set x $core_left
foreach name [concat [lreverse $left_staging] $run_buffer] {
  set x [expr {$x + $channel}]
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation R0
  set x [expr {$x + [lindex [macro_size $block $name] 0]}]
}
set south_row_end $x

# Pair FIFO as a column at the south end of the east edge. Abutted, the
# upper macro's lowest pin wire ran along the lower macro's obstruction at
# M4 spacing, so the two stand one height step apart, which keeps the pins
# on the M4 tracks.
set fifo_gap 2.16
set y $core_bottom
foreach name $pair_fifo {
  lassign [macro_size $block $name] width height
  set fifo_left [expr {$core_right - $width}]
  place_macro -macro_name $name -location [list $fifo_left $y] -orientation R0
  set y [expr {$y + $height + $fifo_gap}]
}
set fifo_top [expr {$y - $fifo_gap}]

if {$south_row_end + $channel > $fifo_left} {
  error "floorplan: the south macro row ends at $south_row_end um, into the pair FIFO's channel at $fifo_left um"
}

# North edge at the east end: right staging, prefix words at the west end
set x $core_right
foreach name [lreverse $right_staging] {
  lassign [macro_size $block $name] width height
  set x [expr {$x - $width}]
  place_macro -macro_name $name -location [list $x [expr {$core_top - $height}]] -orientation R0
  set x [expr {$x - $channel}]
}
set north_row_bottom [expr {$core_top - [lindex [macro_size $block [lindex $right_staging 0]] 1]}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Spread ports evenly along one edge between two coordinates, alternating
# between the edge's two layers.
proc place_edge {ports edge from to layers} {
  global die_width die_height
  set count [llength $ports]
  set step  [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    switch $edge {
      west  { set location [list 0 $along];           set size [list 0.240 $width] }
      east  { set location [list $die_width $along];  set size [list 0.240 $width] }
      south { set location [list $along 0];           set size [list $width 0.240] }
      north { set location [list $along $die_height]; set size [list $width 0.240] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Left rows on the west edge
set left_ports [concat [bus left_tdata 512] left_tvalid left_tlast left_tready]
place_edge $left_ports west $core_bottom $core_top {M4 M6}

# Right rows on the west 47% of the north edge
set right_ports [concat [bus right_tdata 512] right_tvalid right_tlast right_tready]
place_edge $right_ports north $core_left [expr {$core_left + 0.47 * $core_width}] {M5 M7}

# Pairs on the east edge, between the pair FIFO and the right staging
set pair_ports [concat [bus pair_tdata 64] [bus pair_tkeep 8] pair_tvalid pair_tlast pair_tready]
place_edge $pair_ports east $fifo_top $north_row_bottom {M4 M6}

# Clock at the south-west corner, in front of the first macro channel
place_edge {clk} south $core_left [expr {$core_left + $channel}] {M7}

# Resets, ring and test ports along the south edge
set ring_ports [concat rst_n ring_clk ring_rst_n ring_in_valid ring_in_cmd [bus ring_in_data 16] [bus ring_id 3] \
  ring_out_valid ring_out_cmd [bus ring_out_data 16]]
place_edge $ring_ports south [expr {$core_left + $channel}] [expr {$core_left + 0.35 * $core_width}] {M5 M7}

set test_ports {scan_en test_mode}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend test_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge $test_ports south [expr {$core_left + 0.35 * $core_width}] [expr {$fifo_left - $channel}] {M5 M7}

write_db $build/floorplan.odb
