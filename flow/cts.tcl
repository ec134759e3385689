# ============================================================================
# cts.tcl : clock trees, trunk rule and post-tree repair
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/reference.tcl
read_db $build/detail.odb
source $flow_dir/timing.tcl

set block [ord::get_db_block]

# The inner nets of the tree are routed on M6 and M7 (the routing layers
# for clocks), while the platform estimates clock wires at 51 ohm/um
set_wire_rc -clock -layer M7

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers, which would cost hold buffers at every macro input. The
# macro clock pins are taken off the net here and hung on the register tree
# after it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match -nocase *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] has no clock net"
    }
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Cursor branch (1 GHz grade)
# ----------------------------------------------------------------------------

# The cursor loop closes at zero skew. Revision A's tree spreads the
# cursor's and the tie resolver's registers over both copies of the
# register root, and the launch of its worst path came 43 ps after the
# capture (run r26). In the grade every one of those registers hangs on one
# buffer, whose net the builder gives a tree of its own. The buffer is then
# tapped like a clock gate, and no later step moves a leaf into or out of
# its tree.
set cursor_branch [expr {$config eq "mju_fast"}]
set cursor_root   clkbuf_cursor
if {$cursor_branch} {
  set clock_net [$block findNet clk]
  set cursor_pins {}
  foreach iterm [$clock_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [$iterm isClocked]
        && ([string match u_cursor.* $name] || [string match u_tie_resolver.* $name])} {
      lappend cursor_pins $iterm
    }
  }
  if {![llength $cursor_pins]} {
    error "cts: no cursor or tie resolver register on clk"
  }
  set xs [lmap iterm $cursor_pins {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $cursor_pins {lindex [[$iterm getInst] getLocation] 1}]
  set cursor_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] $cursor_root]
  set cursor_net [odb::dbNet_create $block clk_cursor]
  $cursor_net setSigType CLOCK
  [$cursor_buffer findITerm A] connect $clock_net
  [$cursor_buffer findITerm Y] connect $cursor_net
  foreach iterm $cursor_pins {
    $iterm disconnect
    $iterm connect $cursor_net
  }
  $cursor_buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $cursor_buffer setPlacementStatus PLACED
  puts "cts: [llength $cursor_pins] cursor and tie resolver registers on $cursor_root"
}

# Nets of the cursor's own tree, which no tap or leaf move may touch
proc cursor_nets {} {
  if {!$::cursor_branch} {
    return {}
  }
  set inst [[ord::get_db_block] findInst $::cursor_root]
  if {$inst eq "NULL"} {
    error "cts: $::cursor_root is gone after the tree"
  }
  set names {}
  foreach entry [tree_nets [[[$inst findITerm Y] getNet] getName]] {
    dict set names [[lindex $entry 0] getName] 1
  }
  return $names
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# LVT buffers only, so that 13,000 sinks stay near 350 ps from the pin. The
# tree builder's own repair of long clock wires is left off, since it put
# three BUFx6f, one of them SLVT, on the way in from the corner.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -distance_between_buffers 100 \
  -dont_use_dummy_load

# ----------------------------------------------------------------------------
# Buffers without a function
# ----------------------------------------------------------------------------

# The builder puts a root buffer in front of the register tree's level-0
# buffer at the same place, which costs every register 30 ps, and delay
# buffers in front of the clock gates. The gates get taps of their own
# below, so both kinds are taken out, in the ring's tree too.
proc bypass_buffer {inst} {
  set block [ord::get_db_block]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set bypassed 0
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]] || [string match clkbuf_regs_* [$inst getName]]} {
    bypass_buffer $inst
    incr bypassed
  }
}
puts "cts: $bypassed root and delay buffers bypassed"

# The cursor's own buffer served only to give the builder a net of its
# own, and its stage made the branch 25 ps deeper, so the root of the
# branch's tree takes its place.
if {$cursor_branch} {
  set cursor_buffer [$block findInst $cursor_root]
  set branch_root ""
  foreach iterm [[[$cursor_buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend branch_root [[$iterm getInst] getName]
    }
  }
  if {[llength $branch_root] != 1} {
    error "cts: $cursor_root drives [llength $branch_root] loads, not the root of one tree"
  }
  bypass_buffer $cursor_buffer
  set cursor_root [lindex $branch_root 0]
  puts "cts: cursor branch rooted at $cursor_root"
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The roots of the register tree and of the clock gates' tree sit near the
# centre of the sinks, about 170 um from the corner pin. A BUFx24 drives
# that wire on M6 and M7, with double width and spacing to keep its
# resistance and coupling down. The ring clock gets the same, since its
# pin's driver alone gave its root a 134 ps transition. The rule covers M6
# and M7 only: at double width on every layer, the via stacks down to the
# buffer pins broke M5 spacing and the router never cleared them. The width
# is three times the minimum, because the layout rules forbid an even
# multiple on M6 and M7 (M6.W.3 at double width in run r14).
create_ndr -name clock_trunk -spacing {M6:M7 *2} -width {M6:M7 *3}

proc build_trunk {port trunk_name driver_name inset} {
  set block [ord::get_db_block]
  set port_net  [$block findNet $port]
  set trunk_net [odb::dbNet_create $block $trunk_name]
  $trunk_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $trunk_net
  }

  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] $driver_name]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $driver setLocation [expr {[$pin_box xMin] + 1000}] [expr {[$pin_box yMax] + $inset}]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $port_net
  [$driver findITerm Y] connect $trunk_net
  assign_ndr -ndr clock_trunk -net $trunk_name

  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$trunk_net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      puts [format "cts: %s trunk from %.1f %.1f um to %s (%s) at %.1f %.1f um" $port \
        [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}] \
        [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
}

# The extraction gives the trunk's wide wire the resistance of a minimum
# one, so at 170 um its far end read 98 ps at SS (run r21), over revision
# B's 90 ps. Each driver therefore sits in the channel west of the left
# staging macros, 14 um north of their top edge, which takes the macro
# row's height off the trunk and puts it on the port's own wire.
proc trunk_inset {port} {
  set block [ord::get_db_block]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set macro_top [$pin_box yMax]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] < $pin_x + 20000 && [$box yMin] < [$pin_box yMax] + 5000} {
      set macro_top [expr {max($macro_top, [$box yMax])}]
    }
  }
  return [expr {$macro_top - [$pin_box yMax] + round($::trunk_clearance * 1000)}]
}

set trunk_clearance 14.0
build_trunk clk clknet_trunk clkbuf_trunk [trunk_inset clk]
build_trunk ring_clk clknet_ring_trunk clkbuf_ring_trunk [trunk_inset ring_clk]

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
source $flow_dir/timing.tcl
set_wire_rc -clock -layer M7
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock gate taps
# ----------------------------------------------------------------------------

# The builder hangs every clock gate on a leaf of the upper tree, and the
# gate's own tree follows below it, so gated registers came 20 to 60 ps
# after the free ones. Each gate is moved to the tree net whose SS arrival,
# plus 0.15 ps per um of wire, lies closest to the mean arrival of the free
# registers less the depth of the gate's own tree. Distance costs another
# 0.2 ps per um, since a long wire loads the net that it leaves.
# Nets of a clock tree, through its buffers, with an arrival at each
# (arrival_min_rise for FF, arrival_max_rise for SS)
proc tree_nets {root_net {arrival arrival_min_rise}} {
  set block [ord::get_db_block]
  set root [$block findNet $root_net]
  if {$root eq "NULL"} {
    error "cts: clock net $root_net is gone after the tree"
  }
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set pin [get_pins -of_objects [get_cells [[$driver getInst] getName]] -filter "direction == output"]
      lappend nets [list $net [get_property $pin $arrival] {*}[[$driver getInst] getLocation]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

# The cursor branch is aimed at the free registers like a gate, so its
# root is no way to them (run r27: counted as free, its 4,373 registers
# left the free tree 41 ps early)
proc clocked_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$::cursor_branch && [$inst getName] in [list $::cursor_root ${::cursor_root}_copy]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[string match BUF* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      } elseif {[$iterm isClocked] && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc tap_clock_gates {} {
  set block [ord::get_db_block]
  set clock_tree [tree_nets clk arrival_max_rise]
  set tree_names [lmap candidate $clock_tree {[lindex $candidate 0] getName}]
  set free_mean  [mean_arrival [clocked_sinks [$block findNet clknet_trunk]]]
  puts [format "cts: free registers at %.1f ps (SS mean)" $free_mean]

  set wire_delay 0.15
  set wire_load  0.2
  set branch_nets [cursor_nets]
  foreach gate [$block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]]} {
      lassign {CLK GCLK} input output
    } elseif {$::cursor_branch && [$gate getName] eq $::cursor_root} {
      lassign {A Y} input output
    } else {
      continue
    }
    set clock_pin [$gate findITerm $input]
    if {[[$clock_pin getNet] getName] ni $tree_names || [dict exists $branch_nets [[$clock_pin getNet] getName]]} {
      continue
    }
    set name [$gate getName]
    set gate_arrival [get_property [get_pins $name/$input] arrival_max_rise]
    set sinks [clocked_sinks [[$gate findITerm $output] getNet]]
    set depth [expr {[mean_arrival $sinks] - $gate_arrival}]
    set target [expr {$free_mean - $depth}]

    # The trunk is left to the roots, and the register roots (the builder's
    # clknet_0_*_regs nets) to their branches: a gate 60 um off a register
    # root loaded its copy's far inputs to 95 ps on the global route
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    foreach candidate $clock_tree {
      lassign $candidate net arrival x y
      if {[$net getName] eq "clknet_trunk" || [string match clknet_0_*_regs* [$net getName]]
          || [dict exists $branch_nets [$net getName]] || [stage_net [$net getName]]} {
        continue
      }
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}]
      set expected [expr {$arrival + $wire_delay * $distance}]
      set cost [expr {abs($expected - $target) + $wire_load * $distance}]
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $net $cost $expected $distance]
      }
    }
    lassign $best net cost expected distance
    $clock_pin disconnect
    $clock_pin connect $net
    puts [format "cts: %-40s %4d sinks, depth %5.1f ps, at %5.1f ps for %5.1f ps on %s, %5.1f um away" \
      $name [llength $sinks] $depth $expected $target [$net getName] $distance]
  }
}

# ----------------------------------------------------------------------------
# Root copies and leaf taps
# ----------------------------------------------------------------------------

# A root that feeds eight or more loads across the die drives about 300 um
# of wire, and its far loads read 97 ps at SS (run r21). Such a root gets a
# copy beside it on the same trunk, and each takes the loads on one side of
# the median along the wider side of their box. The copy adds no stage.
proc split_root {inst} {
  set block [ord::get_db_block]
  set net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
  set half [expr {[llength $ordered] / 2}]

  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy"]
  set copy_net [odb::dbNet_create $block "[$net getName]_copy"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach entry [lrange $ordered $half end] {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  puts [format "cts: %s split, %d and %d loads" [$net getName] $half [expr {[llength $ordered] - $half}]]
}

proc split_roots {trunk_name} {
  set block [ord::get_db_block]
  foreach iterm [[$block findNet $trunk_name] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set root [$iterm getInst]
    if {[string match *_copy [$root getName]] || [$block findInst "[$root getName]_copy"] ne "NULL"} {
      continue
    }
    set loads 0
    foreach load [[[$root findITerm Y] getNet] getITerms] {
      incr loads [$load isInputSignal]
    }
    if {$loads >= $::root_loads} {
      split_root $root
    }
  }
}

set root_loads 8
split_roots clknet_trunk
split_roots clknet_ring_trunk

# ----------------------------------------------------------------------------
# Free register stage (1 GHz grade)
# ----------------------------------------------------------------------------

# In the grade the free registers, which hold the pair FIFO and the row
# streams' input registers, came 28 to 52 ps before the cursor branch and
# the normalizers, which cannot tap earlier than the gate root (run r28).
# The port budgets count from the mean arrival, so the pair_tready paths
# into the pair FIFO missed setup by 23.9 ps. Both halves of the register
# root also sat at the centre and drove their loads over up to 75 um, and
# their loads read up to 118 ps at SS once routed. In the grade each half
# gets a stage of its own: a buffer at the centre, where the root was, on
# the trunk as before, and the half's root moved to the centre of its own
# loads. That puts the free registers one stage later and shortens the
# roots' nets.
set free_stage [expr {$config eq "mju_fast"}]
if {$free_stage} {
  estimate_parasitics -placement
  set free_before [mean_arrival [clocked_sinks [$block findNet clknet_trunk]]]
  set index 0
  foreach root_name {clkbuf_0_clk_regs clkbuf_0_clk_regs_copy} {
    set half_root [$block findInst $root_name]
    if {$half_root eq "NULL"} {
      error "cts: $root_name is not on the trunk"
    }
    set input [$half_root findITerm A]
    set stage [odb::dbInst_create $block [$half_root getMaster] clkbuf_free_$index]
    set stage_net [odb::dbNet_create $block clknet_free_$index]
    $stage_net setSigType CLOCK
    [$stage findITerm A] connect [$input getNet]
    [$stage findITerm Y] connect $stage_net
    $stage setLocation {*}[$half_root getLocation]
    $stage setPlacementStatus PLACED
    $input disconnect
    $input connect $stage_net

    set xs {}
    set ys {}
    foreach iterm [[[$half_root findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend xs [lindex [[$iterm getInst] getLocation] 0]
        lappend ys [lindex [[$iterm getInst] getLocation] 1]
      }
    }
    $half_root setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    puts [format "cts: %s behind clkbuf_free_%d, moved to the centre of its %d loads at %.1f %.1f um" \
      $root_name $index [llength $xs] {*}[lmap v [$half_root getLocation] {expr {$v / 1000.0}}]]
    incr index
  }
  estimate_parasitics -placement
  puts [format "cts: free registers from %.1f to %.1f ps (SS mean) behind the free stage" \
    $free_before [mean_arrival [clocked_sinks [$block findNet clknet_trunk]]]]
}

# Nets that no gate, leaf or macro may tap: the free stage's nets carry one
# long wire each
proc stage_net {name} {
  return [expr {$::free_stage && [string match clknet_free_* $name]}]
}

# The builder's branch buffers serve fixed regions, and some leaves were
# left on a branch 60 um away (clknet_5_1__leaf_clk_regs in run r21, whose
# leaves read 102 ps at SS and whose registers were the latest at 328 ps).
# Each leaf buffer of the free tree moves to a nearer branch net where its
# arrival, plus 0.5 ps per um to the leaf, is at least 10 ps lower, and no
# branch takes more than 12 leaves.
proc retap_leaves {trunk_name} {
  set block [ord::get_db_block]
  set leaves {}
  set branches [dict create]
  set branch_nets [cursor_nets]
  foreach entry [tree_nets $trunk_name arrival_max_rise] {
    lassign $entry net arrival x y
    if {[dict exists $branch_nets [$net getName]] || [stage_net [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set leaf 1
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && (![$load isClocked] || [string match ICG* [$master getName]] || [$master isBlock])} {
          set leaf 0
        }
      }
      if {$leaf} {
        lappend leaves $inst
        dict lappend branches [$net getName] $inst
        dict set places [$net getName] [list $net $arrival $x $y]
      }
    }
  }

  set moved 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set input [$leaf findITerm A]
    set current [[$input getNet] getName]
    set costs {}
    dict for {name place} $places {
      lassign $place net arrival x y
      set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / 1000.0}]
      lappend costs [list $name [expr {$arrival + $::leaf_wire_cost * $distance}] $distance]
    }
    set costs [lsort -real -index 1 $costs]
    lassign [lindex $costs [lsearch -exact -index 0 $costs $current]] _ current_cost current_distance
    foreach option $costs {
      lassign $option name cost distance
      if {$name eq $current || $cost > $current_cost - $::leaf_gain} {
        break
      }
      if {$distance >= $current_distance || [llength [dict get $branches $name]] >= $::leaf_limit} {
        continue
      }
      $input disconnect
      $input connect [lindex [dict get $places $name] 0]
      dict lappend branches $name $leaf
      dict set branches $current [lsearch -all -inline -not -exact [dict get $branches $current] $leaf]
      puts [format "cts: %s from %s (%.1f um) to %s (%.1f um), %.1f ps earlier" [$leaf getName] \
        $current $current_distance $name $distance [expr {$current_cost - $cost}]]
      incr moved
      break
    }
  }
  puts "cts: $moved leaf buffers on nearer branch nets"
}

set leaf_wire_cost 0.5
set leaf_gain      10.0
set leaf_limit     12
estimate_parasitics -placement
retap_leaves clknet_trunk
estimate_parasitics -placement

# First taps
tap_clock_gates

# Tree buffers that the gates left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} {
      puts "cts: [$inst getName] has no loads left and is removed"
      [$inst findITerm A] disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set removed 1
    }
  }
}

# ----------------------------------------------------------------------------
# Macro clock pins back on the tree
# ----------------------------------------------------------------------------

# A macro clock pin is 25 fF, as much as 50 flops, so each macro gets a
# BUFx16f of its own beside its pins. Its input is the tree net whose arrival
# at FF lies closest to the earliest register that drives the macro's
# inputs, less a lead. The lead is hold margin at each of the macro's 50 ps
# input holds, and costs setup only on the short register-to-macro paths.
set macro_lead      25.0
set buffer_delay    20.0
set wire_cost       0.5

# Earliest FF clock arrival of the registers behind a macro's inputs,
# through at most two buffers or inverters
proc driver_arrival {inst} {
  set earliest ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [string match -nocase *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    for {set step 0} {$step < 3 && $net ne "NULL"} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set source [$driver getInst]
      set clock [$source findITerm CLK]
      if {[[$source getMaster] isSequential] && $clock ne "NULL"} {
        set arrival [get_property [get_pins [$source getName]/CLK] arrival_min_rise]
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
        }
        break
      }
      set input [$source findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return $earliest
}

# Clock pins of each macro, with the net they were on
set macro_pins [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm root_net
  dict lappend macro_pins [[$iterm getInst] getName] $entry
}

set macro_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set branch_nets [cursor_nets]
set nets_of [dict create]
set count 0
dict for {name entries} $macro_pins {
  lassign [lindex $entries 0] iterm root_net
  set inst [$iterm getInst]
  if {![dict exists $nets_of $root_net]} {
    dict set nets_of $root_net [tree_nets $root_net]
  }
  # Inputs behind deeper logic take the latest arrival of their own tree,
  # which is about that of its registers
  set target [driver_arrival $inst]
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[lmap candidate [dict get $nets_of $root_net] {lindex $candidate 1}]]
  }
  set target [expr {$target - $macro_lead - $buffer_delay}]

  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach candidate [dict get $nets_of $root_net] {
    lassign $candidate net arrival x y
    if {[dict exists $branch_nets [$net getName]] || [stage_net [$net getName]]} {
      continue
    }
    # In the grade the register roots keep to their own halves: a macro
    # buffer 55 um off the root (run r28) loaded its far inputs to 118 ps
    if {$free_stage && [string match clknet_0_*_regs* [$net getName]]} {
      continue
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    set cost [expr {abs($arrival - $target) + $wire_cost * $distance}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $net $cost $arrival $distance]
    }
  }
  lassign $best source cost arrival distance

  # Own buffer west of the pins, where the macro channel is
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  $buffer setLocation [expr {$pin_x - 2700}] [expr {$pin_y - 270}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  puts [format "cts: %-40s on %-34s at %5.1f ps for %5.1f ps, %5.1f um away" $name \
    [$source getName] $arrival $target $distance]
  incr count
}

# The run buffer's macros hang on its gate's own tree and make it deeper,
# so the gates are tapped once more. Their registers and macros move
# together, and the free tree's macros keep their leads.
tap_clock_gates

# The gates now hang on the gate root, which feeds them across the die
split_roots clknet_trunk

# The cursor branch's root drives 16 buffers over about 80 um, which read
# 84 ps at SS on the estimate, so it gets a copy as the roots do. The two
# share their input net, where the branch's common path ends.
if {$cursor_branch} {
  split_root [$block findInst $cursor_root]
}

# ----------------------------------------------------------------------------
# Clock drivers sized for transition
# ----------------------------------------------------------------------------

# Revision B keeps this tree and allows 90 ps at every pin, so each tree
# driver is upsized until its loads see at most 60 ps at SS on the
# placement estimate. Inner nets read up to 30 ps slower at global route
# than on this estimate. Upsizing loads the net above, hence the rounds.
# The two trunk nets are left out, since their rule halves the resistance
# that the estimate assumes.
set slew_target 60.0
set buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set gate_sizes   {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}

for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] in {clknet_trunk clknet_ring_trunk}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst <= $slew_target} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set sizes [expr {[string match ICG* $master] ? $gate_sizes : $buffer_sizes}]
    set next [expr {[lsearch $sizes $master] + 1}]
    if {$next > 0 && $next < [llength $sizes]} {
      replace_cell [$inst getName] [lindex $sizes $next]
    } else {
      puts [format "cts: %s keeps %s at %.1f ps" [$net getName] $master $worst]
      continue
    }
    incr resized
  }
  puts "cts: round $round upsized $resized clock drivers"
  if {!$resized} {
    break
  }
}

# Upper tree nets
# An upper net reaches buffers and gates spread over up to 100 um, and after
# routing read 30 to 65 ps slower than on the estimate above (up to 138 ps
# in run r14). Those above 45 ps on the estimate take the trunk's rule,
# which cuts their wire resistance to a third and replaces the spacing rule
# that the builder gives its root nets. Leaf nets keep the default rule, as
# did the other upper nets: with all 94 upper nets on the rule, global
# routing disabled it net by net to clear overflow.
set upper_slew 45.0
estimate_parasitics -placement
set upper_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match {BUF*} $master] && ![string match {ICG*} $master]} {
      set worst -1.0
      break
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $upper_slew} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    puts [format "cts: %s on the trunk rule at %.1f ps" [$net getName] $worst]
    incr upper_nets
  }
}
puts "cts: $upper_nets upper tree nets on the trunk rule"

# ----------------------------------------------------------------------------
# Legal placement and reports
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
constraints_on_parasitics {set_wire_rc -clock -layer M7}

report_clock_latency -include_internal_latency
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_connect
write_db $build/cts.odb
