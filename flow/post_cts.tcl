set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro clock pins back onto the tree
# Each macro gets a buffer beside its clock pins. The buffers of the macros
# in one region of the trunk script's grid share a root buffer, fed from
# the nearest point of the trunk like the ungated registers' trees, and the
# balance below brings them to the registers' latency.
set macro_buffer [$db findMaster BUFx12_ASAP7_75t_SL]
set group_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
set core [$block getCoreArea]
lassign $::clock_region_grid region_columns region_rows
set halo [expr { round(0.5 * $dbu) }]

set macro_pins [dict create]
foreach iterm $::macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}
set groups [dict create]
dict for {macro pins} $macro_pins {
  lassign [[lindex $pins 0] getAvgXY] found pin_x y

  # beside the macro edge that carries the clock pins
  set box [$macro getBBox]
  if { $pin_x - [$box xMin] < [$box xMax] - $pin_x } {
    set x [expr { [$box xMin] - $halo - [$macro_buffer getWidth] }]
  } else {
    set x [expr { [$box xMax] + $halo }]
  }

  set name clk_macro_[string map {. _} [$macro getName]]
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  set column [expr { min($region_columns - 1, ($x - [$core xMin]) * $region_columns / [$core dx]) }]
  set row [expr { min($region_rows - 1, ($y - [$core yMin]) * $region_rows / [$core dy]) }]
  dict lappend groups ${column}_$row [list [$buffer findITerm A] $x $y]
}

dict for {region members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr { $sum_x + [lindex $member 1] }]
    set sum_y [expr { $sum_y + [lindex $member 2] }]
  }
  set x [expr { round($sum_x / [llength $members]) }]
  set y [expr { round($sum_y / [llength $members]) }]

  set name clk_macro_root_$region
  set root [odb::dbInst_create $block $group_buffer $name]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  $root setSourceType TIMING
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$root findITerm Y] connect $net
  foreach member $members {
    [lindex $member 0] connect $net
  }

  set source [nearest_tap $x $y]
  [$root findITerm A] connect [$block findNet $source]
  utl::info FLW 973 [format "macros of region %s: %d, clocked from %s" $region \
    [llength $members] $source]
}

# Scan chains in clock leaf order. Chains are stitched by location before
# the tree exists, so that most neighbours in a chain hang on different
# leaves, or different gated trees, and each such hop needs hold buffers at
# the fast corner. Each chain keeps its flops and its ends, and its flops
# are regrouped by leaf buffer, the groups in their mean order along the
# old chain. A synchronizer's two stages stay together.
proc scan_successors { net visited_name } {
  upvar $visited_name visited
  set found {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI" } {
        lappend found $inst
      } elseif { [string match BUF* $master_name] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" && ![info exists visited([$inst getName])] } {
          set visited([$inst getName]) $inst
          lappend pending $output
        }
      }
    }
  }
  return $found
}

proc reconnect { iterm net } {
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
}

proc clock_leaf { inst } {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  return [expr { $driver eq "NULL" ? [$net getName] : [[$driver getInst] getName] }]
}

set scan_ports [lsearch -all -inline [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]
set hops_before 0
set hops_after 0
foreach port $scan_ports {
  regexp {\[(\d+)\]} $port -> chain
  array unset visited
  set first_net [[$block findBTerm $port] getNet]
  set members {}
  set next [scan_successors $first_net visited]
  while { [llength $next] == 1 } {
    lappend members [lindex $next 0]
    set next [scan_successors [[[lindex $next 0] findITerm QN] getNet] visited]
  }
  if { [llength $next] > 1 } {
    utl::error FLW 966 "scan chain $chain branches after [llength $members] flops"
  }
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set out_driver [[$out_term getNet] getFirstOutput]
  if { [llength $members] == 0 || $out_driver eq "NULL" } {
    utl::error FLW 967 "scan chain $chain cannot be traced"
  }
  set last_net [[[lindex $members end] findITerm QN] getNet]
  set ending [[$out_driver getInst] findITerm A]
  if { ![info exists visited([[$out_driver getInst] getName])] && [$ending getNet] ne $last_net } {
    utl::error FLW 968 "scan chain $chain does not end at scan_out\[$chain\]"
  }

  # synchronizer pairs as one unit, each unit under its first flop's leaf
  set units {}
  for { set index 0 } { $index < [llength $members] } { incr index } {
    set inst [lindex $members $index]
    if { [string match *stage1_q* [$inst getName]] && $index + 1 < [llength $members] } {
      lappend units [list $index [list $inst [lindex $members [incr index]]]]
    } else {
      lappend units [list $index [list $inst]]
    }
  }
  set groups [dict create]
  foreach unit $units {
    lassign $unit index insts
    dict lappend groups [clock_leaf [lindex $insts 0]] $unit
  }
  set keyed {}
  dict for {leaf group} $groups {
    set sum 0.0
    foreach unit $group {
      set sum [expr { $sum + [lindex $unit 0] }]
    }
    lappend keyed [list [expr { $sum / [llength $group] }] $group]
  }
  set order {}
  foreach entry [lsort -real -index 0 $keyed] {
    foreach unit [lindex $entry 1] {
      lappend order {*}[lindex $unit 1]
    }
  }

  for { set index 1 } { $index < [llength $members] } { incr index } {
    if { [clock_leaf [lindex $members $index]] ne [clock_leaf [lindex $members [expr { $index - 1 }]]] } {
      incr hops_before
    }
    if { [clock_leaf [lindex $order $index]] ne [clock_leaf [lindex $order [expr { $index - 1 }]]] } {
      incr hops_after
    }
  }

  # the new chain, straight from each QN to the next SI
  set previous [[[lindex $members 0] findITerm SI] getNet]
  foreach inst $order {
    reconnect [$inst findITerm SI] $previous
    set previous [[$inst findITerm QN] getNet]
  }
  reconnect $ending $previous

  # buffers that only the old chain used
  set removed 1
  while { $removed } {
    set removed 0
    foreach name [array names visited] {
      set buffer $visited($name)
      set output [[$buffer findITerm Y] getNet]
      set loads 0
      if { $output ne "NULL" } {
        set loads [llength [$output getBTerms]]
        foreach iterm [$output getITerms] {
          if { [$iterm isInputSignal] } {
            incr loads
          }
        }
      }
      if { $loads == 0 } {
        odb::dbInst_destroy $buffer
        if { $output ne "NULL" } {
          odb::dbNet_destroy $output
        }
        unset visited($name)
        set removed 1
      }
    }
  }
}
utl::info FLW 965 "scan chains by clock leaf: $hops_before leaf changes before, $hops_after after"

# port budgets count from the built tree, and the latencies are balanced
# with the clocks propagated
set ::clock_tree_built 1
source $::env(TXMAC_SDC)
estimate_parasitics -placement

# Clock latency balance. The tree builder balances each gated tree on its
# own, so the trees end at different latencies. Delay buffers go first in
# front of each tree's root and then in front of each leaf buffer, until
# every leaf's mean latency at the slow corner is within half a buffer of
# the latest leaf's.
proc slow_latency { pins } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set times {}
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { [regexp {^\S+ slow \S+ clk \^ \(clock prop} [$path tag]] } {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
    if { [llength $times] > 0 } {
      set sum [expr { $sum + ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 }]
      incr count
    }
  }
  return [expr { $count > 0 ? $sum / $count * 1e12 : 0.0 }]
}

proc insert_delay { input count { cell "" } } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [expr { $cell eq "" ? $::clock_delay_cell : $cell }]]
  lassign [$input getAvgXY] found x y
  set net [$input getNet]
  $input disconnect
  for { set index 0 } { $index < $count } { incr index } {
    set name clk_delay_[incr ::clock_delay_count]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  $input connect $net
}

set ::clock_delay_cell BUFx2_ASAP7_75t_SL
set ::clock_delay_count 0
set delay_step 12.0

# A measured step can read short, because padding one branch unloads the
# net that it shares with the others and makes them all earlier. A step
# under 15 ps padded trees one to three buffers past the target.
set min_step 15.0

# sinks as timing pins
set sink_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sink_pins [sta::sta_to_db_pin $pin] $pin
}
foreach iterm $::macro_clock_pins {
  dict set sink_pins $iterm [sta::find_pin [$iterm getName]]
}

# Leaf buffers below the clock pin, with their sinks, and the tree
# builder's roots, each with its leaf buffers. Each cell is padded at the
# input that the clock arrives on, which for a clock gate is CLK and not
# its enable.
# With leaf gates a region tree holds the clones' tree and the registers'
# tree, which are padded as separate trees, and a leaf in a tree is padded
# in front of the cell that drives it where that cell drives only leaves.
# Padding each clone on its own took about 1,300 delay buffers against
# about 500.
set leaf_gates [env_var_equals TXMAC_LEAF_GATES 1]
set leaves [dict create]
set leaf_inputs [dict create]
set leaf_parents [dict create]
set roots [dict create]
set pending [list [list [$block findNet $::clock_root_net] "" "" ""]]
while { [llength $pending] > 0 } {
  lassign [lindex $pending 0] net root input parent_input
  set pending [lrange $pending 1 end]
  set driver [$net getFirstOutput]
  set tree_net [expr { [lsearch -exact $::clock_tree_nets [$net getName]] >= 0 }]
  if { $tree_net } {
    set root $input
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [dict exists $sink_pins $iterm] } {
      dict lappend leaves [$driver getInst] [dict get $sink_pins $iterm]
      dict set leaf_inputs [$driver getInst] $input
      if { $leaf_gates && $root ne "" && $parent_input ne "" &&
           [lsearch -exact $::clock_tree_nets [[$input getNet] getName]] < 0 } {
        dict set leaf_parents [$driver getInst] $parent_input
      }
      if { $root ne "" } {
        dict lappend roots $root [$driver getInst]
      }
      continue
    }
    set output [[$iterm getInst] getFirstOutput]
    if { $output ne "NULL" && [$output getNet] ne "NULL" } {
      lappend pending [list [$output getNet] [expr { $tree_net && $leaf_gates ? $iterm : $root }] \
        $iterm $input]
    }
  }
}

# A cell that also drives buffers is padded only through its leaves, since
# padding it as well put a leaf 90 ps past the target. The tree builder's
# dummy loads drive nothing and do not count.
set shared_inputs $leaf_inputs
dict for {leaf parent_input} $leaf_parents {
  set only_leaves 1
  foreach iterm [[[dict get $leaf_inputs $leaf] getNet] getITerms] {
    set output [[$iterm getInst] getFirstOutput]
    if { [$iterm isInputSignal] && ![dict exists $leaves [$iterm getInst]] &&
         $output ne "NULL" && [$output getNet] ne "NULL" } {
      set only_leaves 0
    }
  }
  if { $only_leaves } {
    dict set shared_inputs $leaf $parent_input
  }
}

sta::worst_slack_cmd max
set leaf_latency [dict create]
dict for {leaf pins} $leaves {
  dict set leaf_latency $leaf [slow_latency $pins]
}
set target [tcl::mathfunc::max {*}[dict values $leaf_latency]]
utl::info FLW 974 [format "clock balance: %d leaves under %d roots, leaf means %.1f to %.1f ps" \
  [dict size $leaves] [dict size $roots] [tcl::mathfunc::min {*}[dict values $leaf_latency]] $target]

# With leaf gates the balance aims at the latency that 97% of the leaves
# reach, so that a few late leaves do not draw every other leaf after them.
if { $leaf_gates } {
  set sorted [lsort -real [dict values $leaf_latency]]
  set target [lindex $sorted [expr { int(ceil(0.97 * [llength $sorted])) - 1 }]]
  utl::info FLW 979 [format "clock balance target %.1f ps, reached by 97%% of the leaves" $target]
}

set latest_leaves [lrange [lsort -stride 2 -index 1 -real -decreasing $leaf_latency] 0 9]
foreach {leaf latency} $latest_leaves {
  utl::info FLW 976 [format "late leaf %s: %.1f ps" [$leaf getName] $latency]
}

# Macros are clocked ahead of the registers. Their inputs need 50 ps of
# hold at every corner, which took about 4,000 hold buffers with the macros
# on time, while the same inputs keep over 250 ps of setup slack. The lead
# stays inside the skew limit, which counts the macro clock pins too.
set macro_lead 35.0
set leaf_target [dict create]
dict for {leaf pins} $leaves {
  set inst [[sta::sta_to_db_pin [lindex $pins 0]] getInst]
  set macro [expr { [[$inst getMaster] getType] eq "BLOCK" }]
  dict set leaf_target $leaf [expr { $macro ? $target - $macro_lead : $target }]
}

# With leaf gates, two kinds of leaf wait for the others and are balanced
# last, against figures that only the balanced tree gives.
# - Input port leaves: the port budgets count from the register nearest
#   the mean clock arrival, so a register that captures pb_rsp_* and is
#   clocked after it needs hold delay for the difference, on each of the
#   512 data pins. In the trial of the option on 1.0's placement, the
#   clones of the first stage ended up to 12 ps after that mean at the
#   slow corner, and the input port class of hold buffers rose from 1,829
#   to 2,353 at global route. These leaves are balanced to the mean, less
#   port_lead.
# - Macros: each macro's clock is set against the registers that write
#   it, so that it leads the earliest of them by macro_fast_lead at the
#   fast corner, where the macro inputs' 50 ps of hold bind, and by no
#   more than macro_slow_ceiling at the slow corner, where the macros set
#   the earliest arrival and so the skew. Its pads are
#   the tree's own BUFx12, so that the macro's clock path is made of the
#   same stages as the registers' and scales with it from the slow corner
#   to the fast one. BUFx2 pads trailed the write registers by 7 ps at the
#   fast corner while they led them by 35 ps at the slow one.
set port_leaves {}
set macro_leaves [dict create]
if { $leaf_gates } {
  set ::macro_pad_cell BUFx12_ASAP7_75t_SL
  set macro_fast_lead 10.0
  set macro_fast_floor 3.0
  set macro_slow_ceiling 30.0

  # Balanced to the mean arrival at the slow corner (C20), the first
  # stage's clones still reached up to 2.5 ps after the reference register
  # at the fast corner (median +0.2 ps), where 1.0's first-stage tree was
  # 8.8 ps before it, and the input port class stayed at 2,184 buffers
  # after the tree against 1,753. The port leaves stop one delay step
  # before the mean.
  set port_lead 12.0

  # register instances and their clock pins
  set register_clock [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clock [[sta::sta_to_db_pin $pin] getInst] $pin
  }

  # registers that a list of nets reaches through combinational cells,
  # forward to inputs (out) or back to outputs (in)
  proc reached_registers { nets direction register_clock } {
    set found [dict create]
    set visited [dict create]
    set pending $nets
    while { [llength $pending] > 0 } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if { [dict exists $visited $net] } {
        continue
      }
      dict set visited $net 1
      foreach iterm [$net getITerms] {
        if { ($direction eq "out" && ![$iterm isInputSignal]) || ($direction eq "in" && ![$iterm isOutputSignal]) } {
          continue
        }
        set inst [$iterm getInst]
        if { [dict exists $register_clock $inst] } {
          dict set found $inst 1
          continue
        }
        if { [[$inst getMaster] getType] eq "BLOCK" || [string match ICG* [[$inst getMaster] getName]] } {
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if { $other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND CLOCK} } {
            continue
          }
          if { ($direction eq "out" && [$other isOutputSignal]) || ($direction eq "in" && [$other isInputSignal]) } {
            lappend pending $other_net
          }
        }
      }
    }
    return [dict keys $found]
  }

  set port_nets {}
  foreach bterm [$block getBTerms] {
    if { [string match pb_rsp_* [$bterm getName]] && [$bterm getNet] ne "NULL" } {
      lappend port_nets [$bterm getNet]
    }
  }
  set port_registers [dict create]
  foreach inst [reached_registers $port_nets out $register_clock] {
    dict set port_registers $inst 1
  }

  dict for {leaf pins} $leaves {
    set insts [lmap pin $pins { [sta::sta_to_db_pin $pin] getInst }]
    if { [[[lindex $insts 0] getMaster] getType] eq "BLOCK" } {
      # the macro's write registers: those behind its other inputs
      set input_nets {}
      foreach macro [lsort -unique $insts] {
        foreach iterm [$macro getITerms] {
          if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK" } {
            lappend input_nets [$iterm getNet]
          }
        }
      }
      set writers [lmap inst [reached_registers $input_nets in $register_clock] { dict get $register_clock $inst }]
      if { [llength $writers] > 0 } {
        dict set macro_leaves $leaf $writers
        dict set leaf_target $leaf 0.0
      }
      continue
    }
    set port_count 0
    foreach inst $insts {
      if { [dict exists $port_registers $inst] } {
        incr port_count
      }
    }
    if { 2 * $port_count > [llength $insts] } {
      lappend port_leaves $leaf
      dict set leaf_target $leaf 0.0
    }
  }
  utl::info FLW 987 [format "clock balance: %d registers behind pb_rsp_* on %d port leaves, %d macro leaves with write registers" \
    [dict size $port_registers] [llength $port_leaves] [dict size $macro_leaves]]
}

proc measure_leaves { leaves } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set latency [dict create]
  dict for {leaf pins} $leaves {
    dict set latency $leaf [slow_latency $pins]
  }
  return $latency
}

# Whole trees first, by their latest leaf. A delay buffer's own delay
# depends on its load, so the first pass takes a long step, and later passes
# use the step that each tree showed. A tree padded past the target cannot
# be taken back, and one step over put 2,000 sinks over the insertion
# limit, so each tree stops a step short and its leaves make up the rest.
set root_steps [dict create]
set root_last [dict create]
for { set pass 0 } { $pass < 3 } { incr pass } {
  if { $pass > 0 } {
    set leaf_latency [measure_leaves $leaves]
  }
  set inserted 0
  dict for {root root_leaves} $roots {
    set root_leaves [lsort -unique $root_leaves]
    set latest [tcl::mathfunc::max {*}[lmap leaf $root_leaves { dict get $leaf_latency $leaf }]]
    if { [dict exists $root_last $root] } {
      lassign [dict get $root_last $root] before count
      if { $count > 0 && $latest > $before } {
        dict set root_steps $root [expr { ($latest - $before) / $count }]
      }
    }
    set step [expr { [dict exists $root_steps $root] ? max($min_step, [dict get $root_steps $root]) : 2 * $delay_step }]
    set count [expr { int(($target - $latest) / $step) - 1 }]
    dict set root_last $root [list $latest $count]
    if { $count > 0 } {
      insert_delay $root $count
      incr inserted $count
    }
  }
  utl::info FLW 977 "clock balance tree pass $pass: $inserted delay buffers"
  if { $inserted == 0 } {
    break
  }
}

# then each leaf, with the step that its own delay buffers showed, and
# leaves that share their padding by the latest of them
# With leaf gates the shared padding comes first and then each leaf's own,
# because the latest leaf under a buffer holds the others back, and early
# clones had taken the stats macros' lead at the fast corner.
set rounds [list $shared_inputs]
if { $leaf_gates } {
  lappend rounds $leaf_inputs
}
foreach inputs $rounds {
  set pad_leaves [dict create]
  dict for {leaf input} $inputs {
    if { $input ne "" } {
      dict lappend pad_leaves $input $leaf
    }
  }
  set steps [dict create]
  set last [dict create]
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set leaf_latency [measure_leaves $leaves]
    set inserted 0
    dict for {input members} $pad_leaves {
      set latency [tcl::mathfunc::max {*}[lmap leaf $members { dict get $leaf_latency $leaf }]]
      set member_target [tcl::mathfunc::min {*}[lmap leaf $members { dict get $leaf_target $leaf }]]
      if { [dict exists $last $input] } {
        lassign [dict get $last $input] before count
        if { $count > 0 && $latency > $before } {
          dict set steps $input [expr { ($latency - $before) / $count }]
        }
      }
      set step [expr { [dict exists $steps $input] ? max($min_step, [dict get $steps $input]) : $delay_step }]
      set count [expr { int(floor(($member_target - $latency) / $step)) }]
      dict set last $input [list $latency $count]
      if { $count > 0 } {
        insert_delay $input $count
        incr inserted $count
      }
    }
    utl::info FLW 975 "clock balance pass $pass: $inserted delay buffers"
    if { $inserted == 0 } {
      break
    }
  }
}
# the port leaves, to port_lead before the mean arrival over the registers
# at the slow corner, in steps that stop at or before it
if { $leaf_gates && [llength $port_leaves] > 0 } {
  set steps [dict create]
  set last [dict create]
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set leaf_latency [measure_leaves $leaves]
    set sum 0.0
    set sinks 0
    dict for {leaf pins} $leaves {
      if { [dict exists $macro_leaves $leaf] } {
        continue
      }
      set sum [expr { $sum + [dict get $leaf_latency $leaf] * [llength $pins] }]
      incr sinks [llength $pins]
    }
    set mean [expr { $sum / $sinks }]
    set inserted 0
    foreach leaf $port_leaves {
      dict set leaf_target $leaf [expr { $mean - $port_lead }]
      set latency [dict get $leaf_latency $leaf]
      set input [dict get $leaf_inputs $leaf]
      if { [dict exists $last $leaf] } {
        lassign [dict get $last $leaf] before count
        if { $count > 0 && $latency > $before } {
          dict set steps $leaf [expr { ($latency - $before) / $count }]
        }
      }
      set step [expr { [dict exists $steps $leaf] ? max($min_step, [dict get $steps $leaf]) : $delay_step }]
      set count [expr { int(floor(($mean - $port_lead - $latency) / $step)) }]
      dict set last $leaf [list $latency $count]
      if { $count > 0 && $input ne "" } {
        insert_delay $input $count
        incr inserted $count
      }
    }
    utl::info FLW 988 [format "clock balance port pass %d: mean %.1f ps, %d delay buffers" $pass $mean $inserted]
    if { $inserted == 0 } {
      break
    }
  }
}

# the macros, against their write registers at both corners
proc corner_latency { pin corner } {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp "^\\S+ $corner \\S+ clk \\^ \\(clock prop" [$path tag]] } {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if { [llength $times] == 0 } {
    return ""
  }
  return [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e12 }]
}

proc macro_leads { macro_leaves leaves } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set leads [dict create]
  dict for {leaf writers} $macro_leaves {
    set pins [dict get $leaves $leaf]
    set lead {}
    foreach corner {slow fast} {
      set macro [tcl::mathfunc::max {*}[lmap pin $pins { corner_latency $pin $corner }]]
      set times {}
      foreach pin $writers {
        set time [corner_latency $pin $corner]
        if { $time ne "" } {
          lappend times $time
        }
      }
      set earliest [tcl::mathfunc::min {*}$times]
      lappend lead [expr { $earliest - $macro }]
    }
    dict set leads $leaf $lead
  }
  return $leads
}

if { $leaf_gates && [dict size $macro_leaves] > 0 } {
  set steps [dict create]
  set last [dict create]
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set leads [macro_leads $macro_leaves $leaves]
    set inserted 0
    dict for {leaf lead} $leads {
      lassign $lead slow_lead fast_lead
      if { [dict exists $last $leaf] } {
        lassign [dict get $last $leaf] before count
        if { $count > 0 } {
          dict set steps $leaf [list [expr { max(4.0, ([lindex $before 0] - $slow_lead) / $count) }] \
            [expr { max(3.0, ([lindex $before 1] - $fast_lead) / $count) }]]
        }
      }
      lassign [expr { [dict exists $steps $leaf] ? [dict get $steps $leaf] : {16.0 11.0} }] slow_step fast_step

      # as many pads as keep the lead at the fast corner at
      # macro_fast_lead, or more where the lead at the slow corner would
      # stay over macro_slow_ceiling, but never so many that the lead at
      # the fast corner falls under macro_fast_floor. The slow corner's
      # lead came out 20 to 25 ps over the fast one's, and leads of 39 to
      # 53 ps at the slow corner put its skew at 81.5 ps (C24).
      set preferred [expr { int(floor(($fast_lead - $macro_fast_lead) / $fast_step)) }]
      set for_skew [expr { int(ceil(($slow_lead - $macro_slow_ceiling) / $slow_step)) }]
      set most [expr { int(floor(($fast_lead - $macro_fast_floor) / $fast_step)) }]
      set count [expr { min($most, max($preferred, $for_skew)) }]

      # The first pass goes half way, since a pad's delay at either corner
      # is known only once one is in: with the whole guessed count the
      # context macros ended 4 to 9 ps ahead at the fast corner, against 10.
      if { ![dict exists $steps $leaf] && $count > 1 } {
        set count [expr { $count / 2 }]
      }
      dict set last $leaf [list $lead $count]
      set input [dict get $leaf_inputs $leaf]
      if { $count > 0 && $input ne "" } {
        insert_delay $input $count $::macro_pad_cell
        incr inserted $count
      }
    }
    utl::info FLW 989 "clock balance macro pass $pass: $inserted $::macro_pad_cell pads"
    if { $inserted == 0 } {
      break
    }
  }
  dict for {leaf lead} [macro_leads $macro_leaves $leaves] {
    lassign $lead slow_lead fast_lead
    utl::info FLW 990 [format "macro clock %s: lead over its %d write registers %.1f ps at the slow corner, %.1f ps at the fast one" \
      [$leaf getName] [llength [dict get $macro_leaves $leaf]] $slow_lead $fast_lead]
    if { $fast_lead < 0.0 } {
      utl::warn FLW 991 [format "macro clock %s trails its write registers by %.1f ps at the fast corner" [$leaf getName] [expr { -$fast_lead }]]
    }
  }
}

set leaf_latency [measure_leaves $leaves]
if { $leaf_gates } {
  dict for {leaf writers} $macro_leaves {
    dict set leaf_target $leaf [dict get $leaf_latency $leaf]
  }
}
set over {}
dict for {leaf latency} $leaf_latency {
  if { $latency > [dict get $leaf_target $leaf] + $delay_step } {
    lappend over $leaf
  }
}
utl::info FLW 978 [format "clock balance: leaf means %.1f to %.1f ps, %d leaves over their target" \
  [tcl::mathfunc::min {*}[dict values $leaf_latency]] [tcl::mathfunc::max {*}[dict values $leaf_latency]] \
  [llength $over]]

# Clock leaf slew. Sign-off holds clock pins to 60 ps at the typical
# corner, about 85 ps at the slow one, and routing adds to the estimate, so
# leaf drivers are sized up until their sinks are under 70 ps at the slow
# corner.
set clock_slew_limit 70.0
set slow_scene [sta::find_scene slow]

proc is_clock_iterm { iterm } {
  return [sta::is_clock [sta::find_pin [$iterm getName]]]
}

# worst slew at the register and macro clock pins of a net, -1 without any
proc sink_slew { net scene } {
  set worst -1.0
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] getFirstOutput]
    if { ![$iterm isInputSignal] || ($output ne "NULL" && [is_clock_iterm $output]) } {
      continue
    }
    set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
    foreach edge {rise fall} {
      set worst [expr { max($worst, [$vertex slew_scenes_string $edge [list $scene] max 0 3]) }]
    }
  }
  return $worst
}

# the next drive strength of a buffer in its own Vt, or none
proc stronger_buffer { master } {
  if { ![regexp {^BUFx(\d+)f?_(ASAP7_75t_\w+)$} $master -> size vt] } {
    return ""
  }
  set found ""
  set found_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if { ![regexp "^BUFx(\\d+)f?_${vt}\$" $name -> candidate_size] || $candidate_size <= $size } {
        continue
      }
      if { [get_lib_cells -quiet */$name] eq "" } {
        continue
      }
      if { $found eq "" || $candidate_size < $found_size ||
           ($candidate_size == $found_size && [string match BUFx*f_* $found]) } {
        set found $name
        set found_size $candidate_size
      }
    }
  }
  return $found
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set leaf_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { ![$net isSpecial] && $driver ne "NULL" && [is_clock_iterm $driver] &&
       [sink_slew $net $slow_scene] >= 0 } {
    lappend leaf_nets $net
  }
}

set clock_resized [dict create]
while { 1 } {
  sta::worst_slack_cmd max
  set over {}
  set changed 0
  foreach net $leaf_nets {
    set slew [sink_slew $net $slow_scene]
    if { $slew <= $clock_slew_limit } {
      continue
    }
    lappend over $net
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    set stronger [stronger_buffer $master]
    if { $stronger eq "" } {
      continue
    }
    replace_cell [[sta::find_pin [[$net getFirstOutput] getName]] instance] $stronger
    utl::info FLW 953 [format "clock net %s: %.1f ps at its sinks, %s from %s to %s" \
      [$net getName] $slew [$driver getName] $master $stronger]
    dict set clock_resized [$driver getName] $stronger
    incr changed
  }
  if { $changed == 0 } {
    break
  }
}
foreach net $over {
  set driver [[$net getFirstOutput] getInst]
  utl::warn FLW 954 [format "clock net %s stays at %.1f ps at its sinks, driven by %s (%s)" \
    [$net getName] [sink_slew $net $slow_scene] [$driver getName] [[$driver getMaster] getName]]
}
utl::info FLW 954 [format "clock leaves over %.0f ps at the slow corner: %d buffers sized up, %d of %d leaf nets still over" \
  $clock_slew_limit [dict size $clock_resized] [llength $over] [llength $leaf_nets]]

# port budgets count from the mean arrival, which the balance has moved,
# so the constraints are read again
source $::env(TXMAC_SDC)
estimate_parasitics -placement

# Routing cost the CRC loop about 8 ps of setup after global route, so the
# repairs from here on keep a margin.
set ::env(SETUP_SLACK_MARGIN) 10
repair_timing_helper -setup

# Hold repair stops with RSZ-0060 once it runs out of buffers, which an
# unbalanced tree can cause. The stage still writes its database then, so
# that the tree can be measured, and the misses stay in the reports.
if { [catch { repair_timing_helper -hold } message] } {
  utl::warn FLW 971 "hold repair stopped: $message"
}

detailed_placement
utl::info FLW 970 "placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# With leaf gates, the nets that the clones added loads to: the scan enable
# nets from scan_en, by their loads and worst slew at the slow corner, and
# the clones' enable trees by their worst slew. Clock gates count as loads.
if { $leaf_gates } {
  proc worst_input_slew { net scene } {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
      foreach edge {rise fall} {
        set worst [expr { max($worst, [$vertex slew_scenes_string $edge [list $scene] max 0 3]) }]
      }
    }
    return $worst
  }
  set scan_nets {}
  set pending [list [[$block findBTerm scan_en] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend scan_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^BUFx} [[$inst getMaster] getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend pending $output
        }
      }
    }
  }
  set worst_fanout 0
  set worst_slew 0.0
  set worst_net ""
  foreach net $scan_nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    set worst_fanout [expr { max($worst_fanout, $loads) }]
    set slew [worst_input_slew $net $slow_scene]
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_net [$net getName]
    }
  }
  utl::info FLW 992 [format "scan enable: %d nets from scan_en, at most %d loads, worst slew %.1f ps at the slow corner on %s" \
    [llength $scan_nets] $worst_fanout $worst_slew $worst_net]
  set enable_nets 0
  set enable_over 0
  set worst_slew 0.0
  foreach net [$block getNets] {
    if { ![regexp {_enable_(\d+_\d+|root_\d+)_net$} [$net getName]] } {
      continue
    }
    incr enable_nets
    set slew [worst_input_slew $net $slow_scene]
    set worst_slew [expr { max($worst_slew, $slew) }]
    if { $slew > 320.0 } {
      incr enable_over
    }
  }
  utl::info FLW 993 [format "clone enables: %d nets, worst slew %.1f ps at the slow corner, %d over 320 ps" \
    $enable_nets $worst_slew $enable_over]
}
