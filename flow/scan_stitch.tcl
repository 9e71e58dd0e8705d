set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_limit 600

# the clock port that a clock pin's net comes from, through gates and buffers
proc clock_port { net } {
  global clock_port_of
  set name [$net getName]
  if { [info exists clock_port_of($name)] } {
    return $clock_port_of($name)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set port [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { $port ne "" || ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set port [clock_port [[$inst findITerm CLK] getNet]]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
      set port [clock_port [[$inst findITerm A] getNet]]
    }
  }
  set clock_port_of($name) $port
  return $port
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Up one half of a group and down the other, so that a chain starts and ends
# near the south edge, where the scan ports are.
proc loop_order { flops } {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr { [llength $by_x] / 2 }]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr { $half - 1 }]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap flop [concat $west $east] { lindex $flop 0 }]
}

# scan flops, spares included, by clock domain
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if { ![dict exists $domains $port] } {
    utl::error FLW 960 "scan flop [$inst getName] is clocked from '$port', not clk or ring_clk"
  }
  dict lappend domains $port [list $inst {*}[center $inst]]
}

# scan ports by position along the south edge
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
proc port_x { name } {
  set pins [[[ord::get_db_block] findBTerm $name] getBPins]
  if { ![llength $pins] } {
    return 0
  }
  set box [[lindex $pins 0] getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

# The last chain holds the ring_clk flops, as the shift mode constraints
# expect, and the others share the clk flops in strips from west to east.
set ring_chain [expr { $chain_count - 1 }]
set ring_flops [dict get $domains ring_clk]
if { [llength $ring_flops] > $chain_limit } {
  utl::error FLW 961 "[llength $ring_flops] ring_clk scan flops do not fit one chain of $chain_limit"
}
set chains [dict create $ring_chain [loop_order $ring_flops]]

set core_chains {}
for { set chain 0 } { $chain < $ring_chain } { incr chain } {
  lappend core_chains [list $chain [port_x "scan_in\[$chain\]"]]
}
set core_chains [lmap entry [lsort -integer -index 1 $core_chains] { lindex $entry 0 }]

set core_flops [lsort -integer -index 1 [dict get $domains clk]]
set core_count [llength $core_flops]
set strips [llength $core_chains]
for { set strip 0 } { $strip < $strips } { incr strip } {
  set first [expr { $strip * $core_count / $strips }]
  set last [expr { ($strip + 1) * $core_count / $strips - 1 }]
  dict set chains [lindex $core_chains $strip] [loop_order [lrange $core_flops $first $last]]
}

# The flop that a synchronizer's first stage feeds, directly or through
# inverters and buffers. Timing repair in placement can put a buffer after
# the inverter of synthesis, so the search follows up to four of them.
proc second_stage { inst } {
  set nets [list [[$inst findITerm QN] getNet]]
  set next $nets
  for { set level 0 } { $level < 4 } { incr level } {
    set found_nets {}
    foreach net $next {
      foreach iterm [$net getITerms] {
        set master_name [[[$iterm getInst] getMaster] getName]
        if { [$iterm isInputSignal] && [regexp {^(INV|BUF)} $master_name] } {
          lappend found_nets [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    lappend nets {*}$found_nets
    set next $found_nets
  }
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[$other getMaster] getName]] } {
        lappend found $other
      }
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 962 "synchronizer flop [$inst getName] feeds [llength $found] flops, not one"
  }
  return [lindex $found 0]
}

# A synchronizer's first stage is followed by its own second stage, so that
# it feeds no other flop and never ends a chain.
foreach {chain flops} $chains {
  foreach inst $flops {
    if { ![string match *stage1_q* [$inst getName]] } {
      continue
    }
    set partner [second_stage $inst]
    foreach other [dict keys $chains] {
      set members [dict get $chains $other]
      set at [lsearch -exact $members $partner]
      if { $at >= 0 } {
        dict set chains $other [lreplace $members $at $at]
      }
    }
    set members [dict get $chains $chain]
    set at [lsearch -exact $members $inst]
    dict set chains $chain [linsert $members [expr { $at + 1 }] $partner]
  }
}

# A name for a cell or net at a scan port, such as scan_in_3. A bracket
# that is not a bus index does not survive the SPEF of the final database,
# which then fails to fit the layout.
proc port_name { name } {
  return [string map {[ _ ] {}} $name]
}

# a buffer at a scan port, for a port that has none yet
proc port_buffer { name } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "[port_name $name]_buffer"]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# the net inside the port buffer of a scan input
proc scan_in_net { name } {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set buffer [port_buffer $name]
  [$buffer findITerm A] connect $net
  set inside [odb::dbNet_create $block "[port_name $name]_inside"]
  [$buffer findITerm Y] connect $inside
  return $inside
}

# the input pin that drives a scan output, freed from its tie cell
proc scan_out_pin { name } {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match BUF* $master_name] } {
      set input [$inst findITerm A]
      release $input
      return $input
    }
    if { [string match TIE* $master_name] } {
      odb::dbInst_destroy $inst
    }
  }
  set buffer [port_buffer $name]
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}

# Disconnect a pin, and remove a tie cell that is left with no load. The
# spare cells' tie nets are marked do-not-touch against repair, which also
# stops a disconnect, so the mark is lifted for it.
proc release { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
  if { [llength [$net getBTerms]] } {
    return
  }
  set ties {}
  foreach other [$net getITerms] {
    if { [$other isInputSignal] } {
      return
    }
    set inst [$other getInst]
    if { [string match TIE* [[$inst getMaster] getName]] } {
      lappend ties $inst
    }
  }
  if { [llength $ties] } {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# the scan enable net and the buffers that placement put on it
proc enable_nets { } {
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# stitch
set enable_nets [enable_nets]
set scan_enable [lindex $enable_nets [expr { min(1, [llength $enable_nets] - 1) }]]
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report "# generated by flow/scan_stitch.tcl"
puts $report [format "%-6s %-9s %6s %9s" chain clock flops length_um]
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]
  set previous [scan_in_net "scan_in\[$chain\]"]
  set length 0
  set last_center ""
  foreach inst $flops {
    set select [$inst findITerm SE]
    if { [$select getNet] ni $enable_nets } {
      release $select
      $select connect $scan_enable
    }
    set input [$inst findITerm SI]
    release $input
    $input connect $previous

    set output [$inst findITerm QN]
    if { [$output getNet] eq "NULL" } {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]

    set here [center $inst]
    if { $last_center ne "" } {
      set length [expr { $length + abs([lindex $here 0] - [lindex $last_center 0]) \
        + abs([lindex $here 1] - [lindex $last_center 1]) }]
    }
    set last_center $here
  }
  set ending [scan_out_pin "scan_out\[$chain\]"]
  $ending connect $previous

  set clock [expr { $chain == $ring_chain ? "ring_clk" : "clk" }]
  puts $report [format "%-6d %-9s %6d %9.1f" $chain $clock [llength $flops] \
    [expr { double($length) / $dbu }]]
  if { [llength $flops] > $chain_limit } {
    close $report
    utl::error FLW 963 "scan chain $chain holds [llength $flops] flops, more than $chain_limit"
  }
}
close $report
utl::report "scan stitch: [dict size $chains] chains, see 3_scan_chains.rpt"
