set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock wires are estimated on M5, where the tree is routed, instead of
# the platform's average of all layers
set_wire_rc -clock -layer M5

# The whole tree is built of SLVT cells, which take about 13% off each of
# its ten stages at the slow corner. They are a few hundred cells, against
# the specification's SLVT share of 32%.
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set first_master [$db findMaster BUFx6f_ASAP7_75t_SL]
set gate_master [$db findMaster ICGx2_ASAP7_75t_SL]

# The ungated roots must not be of the tree builder's buffer, or it takes
# their nets for built trees and skips them (CTS-0105).
set root_master [$db findMaster BUFx16f_ASAP7_75t_SL]

set trunk_spacing 90.0

# clock pin, clock net and the registers' clock pins
set clock_port [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
set clock_bterm [$block findBTerm $clock_port]
set clock_net [$clock_bterm getNet]
set ::register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set ::register_pins [sta::sta_to_db_pin $pin] 1
}

proc register_pin { iterm } {
  return [dict exists $::register_pins $iterm]
}

# A cell on the clock net that is neither a register nor a macro, and whose
# output net clocks registers, is a clock gate.
proc gated_net { iterm } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getType] eq "BLOCK" || [register_pin $iterm] } {
    return ""
  }
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if { [$load isInputSignal] && [register_pin $load] } {
        return [$output getNet]
      }
    }
  }
  return ""
}

# sinks of the clock net by kind, and every register and macro clock pin
# behind it for the centroid
set macro_pins {}
set gated_nets {}
set moved_pins {}
set sum_x 0.0
set sum_y 0.0
set sink_count 0
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set leaves [list $iterm]
  if { [[[$iterm getInst] getMaster] getType] eq "BLOCK" } {
    lappend macro_pins $iterm
  } else {
    lappend moved_pins $iterm
    set gated [gated_net $iterm]
    if { $gated ne "" } {
      lappend gated_nets $gated
      set leaves {}
      foreach load [$gated getITerms] {
        if { [$load isInputSignal] && [register_pin $load] } {
          lappend leaves $load
        }
      }
    }
  }
  foreach leaf $leaves {
    lassign [$leaf getAvgXY] found x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    incr sink_count
  }
}
set tap_x [expr { $sum_x / $sink_count }]
set tap_y [expr { $sum_y / $sink_count }]
utl::info FLW 980 [format "clock tap at (%.1f, %.1f) for %d sinks, %d clock gates, %d macro clock pins" \
  [expr { $tap_x / $dbu }] [expr { $tap_y / $dbu }] $sink_count [llength $gated_nets] \
  [llength $macro_pins]]

# The macros' clock pins leave the tree until the register trees are
# built, because the tree builder gives them a macro tree of their own,
# clocked well ahead of the registers. They are hung back on the tree after
# it is built.
set ::macro_clock_pins $macro_pins
foreach iterm $macro_pins {
  $iterm disconnect
}

# trunk buffers evenly spaced on the line from the pin to the tap
set pin_box [$clock_bterm getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 }]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 }]
set length [expr { (abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / $dbu }]
set stages [expr { max(2, int(ceil($length / $trunk_spacing)) + 1) }]

set driver_net $clock_net
set ::clock_taps {}
for { set stage 0 } { $stage < $stages } { incr stage } {
  set share [expr { double($stage) / ($stages - 1) }]
  set x [expr { round($pin_x + $share * ($tap_x - $pin_x)) }]
  set y [expr { round($pin_y + $share * ($tap_y - $pin_y)) }]
  set master [expr { $stage == 0 ? $first_master : $trunk_master }]
  set buffer [odb::dbInst_create $block $master clk_trunk_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  set net [odb::dbNet_create $block [expr { $stage == $stages - 1 ? "clk_tap" : "clk_trunk_${stage}_net" }]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  set driver_net $net

  # the pin's own buffer is too small to feed a tree
  if { $stage > 0 } {
    lappend ::clock_taps [list [$net getName] $x $y]
  }
}
set ::clock_root_net [$clock_net getName]
utl::info FLW 981 [format "clock trunk of %d buffers over %.0f um" $stages $length]

# Tree roots: each clock gate at the centroid of its registers, and for
# the ungated registers one buffer in each region of a 3 by 2 grid over
# the core. A single tree for the ungated registers, which include the
# spare flops all over the core, came out 100 ps later than the gated ones.
proc centroid { iterms } {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set count [llength $iterms]
  return [list [expr { round($sum_x / $count) }] [expr { round($sum_y / $count) }]]
}

set roots {}
set regions [dict create]
set core [$block getCoreArea]
set region_columns 3
set region_rows 2
set ::clock_region_grid [list $region_columns $region_rows]
foreach iterm $moved_pins {
  set gated [gated_net $iterm]
  if { $gated ne "" } {
    set loads {}
    foreach load [$gated getITerms] {
      if { [$load isInputSignal] && [register_pin $load] } {
        lappend loads $load
      }
    }
    lassign [centroid $loads] x y
    set gate [$iterm getInst]
    $gate swapMaster $gate_master
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend roots [list $iterm $x $y]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set column [expr { min($region_columns - 1, ($x - [$core xMin]) * $region_columns / [$core dx]) }]
  set row [expr { min($region_rows - 1, ($y - [$core yMin]) * $region_rows / [$core dy]) }]
  dict lappend regions ${column}_$row $iterm
}

set free_nets {}
dict for {region loads} $regions {
  lassign [centroid $loads] x y
  set root [odb::dbInst_create $block $root_master clk_free_root_$region]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_free_$region]
  $net setSigType CLOCK
  [$root findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lappend free_nets $net
  lappend roots [list [$root findITerm A] $x $y]
}

# every root from the nearest point of the trunk
proc nearest_tap { x y } {
  set best ""
  foreach tap $::clock_taps {
    lassign $tap name tap_x tap_y
    set distance [expr { abs($tap_x - $x) + abs($tap_y - $y) }]
    if { $best eq "" || $distance < $best } {
      set best $distance
      set nearest $name
    }
  }
  return $nearest
}

foreach root $roots {
  lassign $root iterm x y
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect [$block findNet [nearest_tap $x $y]]
}
utl::info FLW 983 [format "%d tree roots, %d of them for ungated registers" [llength $roots] \
  [llength $free_nets]]

# The tree builder works below the clock gates and the ungated roots, and
# leaves the trunk as it is. Every gated net must be listed, or it gets no
# tree, and every other clock gets its own tree from its source net.
set tree_nets {}
foreach net [concat $free_nets $gated_nets] {
  lappend tree_nets [$net getName]
}
foreach clock [all_clocks] {
  if { [get_name $clock] eq "clk" } {
    continue
  }
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set gated [gated_net $iterm]
        if { $gated ne "" } {
          lappend tree_nets [$gated getName]
        }
      }
    }
  }
}

set ::clock_tree_nets $tree_nets

# CTS_ARGS replaces every stock option of the clock stage, and the stage
# reads it after this script. Leaf clusters of 30 sinks within 40 um gave
# leaves up to 85 um wide, whose far sinks missed the clock pin slew limit
# after routing. 20 sinks within 25 um keep every sink within 36 um of its
# leaf buffer.
set ::env(CTS_ARGS) [list -clk_nets $tree_nets \
  -buf_list BUFx12_ASAP7_75t_SL \
  -root_buf BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 25 \
  -repair_clock_nets]
utl::info FLW 982 "clock tree nets: $tree_nets"
