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

# Leaf clock gates. With TXMAC_LEAF_GATES each clock gate is cloned for
# every group of its registers, and the clones hang on the region trees
# like registers, so that gated registers share their tree down to a leaf
# buffer. With a tree of its own for each gate, the 5% derates below the
# trunk fell between gated trees and cost about 2,500 hold buffers.
set leaf_gates [env_var_equals TXMAC_LEAF_GATES 1]
set cloned_gates {}

# Gates whose registers idle through the workload stay whole at the top of
# their subtree, as without the option, because cloning one keeps the
# whole tree above its clones toggling. TXMAC_LEAF_GATES_KEEP lists them
# as patterns of instance names; the list follows the workload power
# estimate of the tree stage (scripts/power_estimate.tcl).
set ::kept_gate_patterns [expr { [info exists ::env(TXMAC_LEAF_GATES_KEEP)] ? $::env(TXMAC_LEAF_GATES_KEEP) : "" }]
proc kept_gate { inst } {
  foreach pattern $::kept_gate_patterns {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}
set kept_count 0

set roots {}
set kept_nets {}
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
    if { $leaf_gates && ![kept_gate [$iterm getInst]] } {
      lappend cloned_gates [list [$iterm getInst] $gated $loads]
      continue
    }
    if { $leaf_gates } {
      lappend kept_nets $gated
      incr kept_count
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

# groups of at most size items within a diameter, each item an object and
# its x and y, by halving the longer side of their box
proc clusters { items size diameter } {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set count [llength $items]
  if { $count <= $size && $width + $height <= $diameter } {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $items]
  set parts [expr { max(2, ($count + $size - 1) / $size) }]
  set cut [expr { max(1, $count * ($parts / 2) / $parts) }]
  return [concat [clusters [lrange $sorted 0 [expr { $cut - 1 }]] $size $diameter] \
    [clusters [lrange $sorted $cut end] $size $diameter]]
}

# One clone for each group of at most 16 registers within 20 um. The gate
# itself takes the first group. Clones of more than 10 registers are
# ICGx5, which kept the worst clock pin slew at TT at 38 ps against 47 ps
# with ICGx2 throughout.
set clone_small [$db findMaster ICGx2_ASAP7_75t_SL]
set clone_large [$db findMaster ICGx5_ASAP7_75t_SL]
set enable_master [$db findMaster BUFx4f_ASAP7_75t_SL]
set enable_trunk_master [$db findMaster BUFx6f_ASAP7_75t_SL]
set enable_root_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set clone_nets {}
set clone_scan_nets [dict create]
set large_count 0
set enable_count 0
set enable_root_count 0
foreach entry $cloned_gates {
  lassign $entry gate gated loads
  set enable [[$gate findITerm ENA] getNet]
  set scan_enable [[$gate findITerm SE] getNet]
  set items {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend items [list $load $x $y]
  }
  set clones {}
  foreach group [clusters $items 16 [expr { 20 * $dbu }]] {
    set members [lmap item $group { lindex $item 0 }]
    set master [expr { [llength $members] > 10 ? $clone_large : $clone_small }]
    if { [llength $members] > 10 } {
      incr large_count
    }
    lassign [centroid $members] x y
    if { [llength $clones] == 0 } {
      set clone $gate
      set net $gated
      $clone swapMaster $master
      dict lappend clone_scan_nets $scan_enable [list [$clone findITerm SE] $x $y]
    } else {
      set name [$gate getName]_leaf_[expr { [llength $clones] + 1 }]
      set clone [odb::dbInst_create $block $master $name]
      $clone setSourceType TIMING
      set net [odb::dbNet_create $block [$gated getName]_leaf_[expr { [llength $clones] + 1 }]]
      $net setSigType CLOCK
      [$clone findITerm CLK] connect $clock_net
      [$clone findITerm ENA] connect $enable

      # The scan enable is taken from the scan enable net of one of the
      # clone's own flops. The gate's own net drove the scan enable
      # buffers of a whole stage and reached 1.8 ns of slew. Where none
      # of its flops has one, the clone keeps the gate's net, and the
      # source of every clone's net is checked below.
      set clone_scan_enable $scan_enable
      foreach member $members {
        set flop_scan_enable [[$member getInst] findITerm SE]
        if { $flop_scan_enable ne "NULL" && [$flop_scan_enable getNet] ne "NULL" } {
          set clone_scan_enable [$flop_scan_enable getNet]
          break
        }
      }
      [$clone findITerm SE] connect $clone_scan_enable
      dict lappend clone_scan_nets $clone_scan_enable [list [$clone findITerm SE] $x $y]
      [$clone findITerm GCLK] connect $net
      foreach member $members {
        $member disconnect
        $member connect $net
      }
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend clones [list [$clone findITerm ENA] $x $y]
    lappend clone_nets [$net getName]

    set clock_input [$clone findITerm CLK]
    set column [expr { min($region_columns - 1, ($x - [$core xMin]) * $region_columns / [$core dx]) }]
    set row [expr { min($region_rows - 1, ($y - [$core yMin]) * $region_rows / [$core dy]) }]
    dict lappend regions ${column}_$row $clock_input
  }

  # The enable gets a buffer for every 12 clones within 30 um, and further
  # levels until it drives at most 12 buffers. Unbuffered, the enable of
  # u_merge.context_write_enable reached 133 clones and set the worst setup
  # path.
  if { [llength $clones] == 1 } {
    continue
  }
  set items $clones
  for { set level 1 } { $level == 1 || [llength $items] > 12 } { incr level } {
    set next {}
    set index 0
    foreach group [clusters $items 12 [expr { $level * 30 * $dbu }]] {
      set pins [lmap item $group { lindex $item 0 }]
      lassign [centroid $pins] x y
      set name [$gate getName]_enable_${level}_[incr index]
      set buffer [odb::dbInst_create $block [expr { $level == 1 ? $enable_master : $enable_trunk_master }] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $buffer setSourceType TIMING
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $enable
      [$buffer findITerm Y] connect $net
      foreach pin $pins {
        $pin disconnect
        $pin connect $net
      }
      lappend next [list [$buffer findITerm A] $x $y]
      incr enable_count
    }
    set items $next
  }

  # The enable's own driver was sized by synthesis for one clock gate,
  # and under leaf gates it drove the top buffers of the enable tree over
  # up to 200 um, which reached 950 ps of slew (u_merge.context_write_enable,
  # driven by an INVx1). A root buffer at the centroid of those buffers
  # now drives them, and a second one beside the driver drives the first
  # where they lie more than 40 um apart: one root beside the driver still
  # left 420 ps at the far end of u_merge.context_write_enable's 204 um.
  if { $leaf_gates && [llength $items] > 1 } {
    lassign [centroid [lmap item $items { lindex $item 0 }]] x y
    set enable_roots [list [list $x $y]]
    set driver [$enable getFirstOutput]
    if { $driver ne "NULL" } {
      lassign [[$driver getInst] getLocation] driver_x driver_y
      if { abs($driver_x - $x) + abs($driver_y - $y) > 40 * $dbu } {
        lappend enable_roots [list $driver_x $driver_y]
      }
    }
    set index 0
    foreach enable_root $enable_roots {
      lassign $enable_root x y
      set name [$gate getName]_enable_root_[incr index]
      set buffer [odb::dbInst_create $block $enable_root_master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $buffer setSourceType TIMING
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $enable
      [$buffer findITerm Y] connect $net
      foreach item $items {
        set pin [lindex $item 0]
        $pin disconnect
        $pin connect $net
      }
      set items [list [list [$buffer findITerm A] $x $y]]
      incr enable_root_count
    }
  }
}

# Every clone's test enable must be scan_en, through buffers only, so that
# each clone is open in shift from the first shift edge. A net that is
# anything else stops the stage. The scan enable nets of 1.0 carry up to
# 90 loads, and the clones may add at most scan_clone_limit to any of
# them: past it, the clones of a net move to a buffer tree of their own,
# one buffer for every 12 clones within 30 um and further levels until at
# most that many buffers hang on the net. Taken from their flops' nets
# without a bound, one net grew from 54 to 97 loads.
set scan_clone_limit 4
proc scan_enable_source { net } {
  set seen 0
  while { $seen < 32 } {
    incr seen
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![regexp {^BUFx} [[$inst getMaster] getName]] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      return ""
    }
  }
  return ""
}

proc input_load_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

set scan_buffer_count 0
set scan_worst_fanout 0
dict for {net clones} $clone_scan_nets {
  set source [scan_enable_source $net]
  if { $source ne "scan_en" } {
    utl::error FLW 985 "clone test enable net [$net getName] comes from '$source', not from scan_en through buffers"
  }
  if { [llength $clones] > $scan_clone_limit } {
    set index 0
    set items $clones
    for { set level 1 } { $level == 1 || [llength $items] > $scan_clone_limit } { incr level } {
      set next {}
      foreach group [clusters $items 12 [expr { $level * 30 * $dbu }]] {
        set pins [lmap item $group { lindex $item 0 }]
        lassign [centroid $pins] x y
        set name [string map {. _ / _ [ _ ] _} [$net getName]]_clone_se_[incr index]
        set buffer [odb::dbInst_create $block $enable_master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $buffer setSourceType TIMING
        set output [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach pin $pins {
          $pin disconnect
          $pin connect $output
        }
        lappend next [list [$buffer findITerm A] $x $y]
        incr scan_buffer_count
      }
      set items $next
    }
  }
  set scan_worst_fanout [expr { max($scan_worst_fanout, [input_load_count $net]) }]
}
if { $leaf_gates } {
  utl::info FLW 986 [format "clone test enables: %d scan enable nets from scan_en, at most %d loads each, %d buffers for clones past %d on a net; %d enable root buffers" \
    [dict size $clone_scan_nets] $scan_worst_fanout $scan_buffer_count $scan_clone_limit $enable_root_count]
}
if { $leaf_gates } {
  set gated_nets $kept_nets
  utl::info FLW 984 [format "leaf clock gates: %d gates cloned into %d, %d of them %s, %d enable buffers, %d gates kept whole" \
    [llength $cloned_gates] [llength $clone_nets] $large_count [$clone_large getName] $enable_count $kept_count]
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

# The clone nets get no tree of their own, each clone drives its
# registers directly.
if { [llength $clone_nets] > 0 } {
  set_cts_config -skip_nets $clone_nets
}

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

# The tree builder files clock gates with the macros and builds them a tree
# beside the registers' one, so the clones are clustered like registers.
if { $leaf_gates } {
  lappend ::env(CTS_ARGS) -macro_clustering_size 20 -macro_clustering_max_diameter 25
}
utl::info FLW 982 "clock tree nets: $tree_nets"
