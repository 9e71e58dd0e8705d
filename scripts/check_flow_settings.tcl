# Run through the flow's own environment, as check_flow_setup.tcl is. CHECK_DB
# names the placed database under RESULTS_DIR (3_place.odb by default), and
# the floorplan is read from 2_floorplan.odb beside it.

set database [expr { [info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "3_place.odb" }]
set failures {}

proc fail { message } {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL: $message"
}

proc area { inst } {
  set master [$inst getMaster]
  return [expr { double([$master getWidth]) * [$master getHeight] }]
}

read_db $::env(RESULTS_DIR)/$database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization at floorplan: cells after the scan swap and macros from the
# floorplan database, with the spare cells that placement adds, over the
# core. Tap cells are left out. The tolerance is one point either way.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_floorplan.odb
set cell_area 0.0
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
  if { ![string match TAPCELL* [[$inst getMaster] getName]] } {
    set cell_area [expr { $cell_area + [area $inst] }]
  }
}
set spare_count 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    set cell_area [expr { $cell_area + [area $inst] }]
    incr spare_count
  }
}
set utilization [expr { 100.0 * $cell_area / ([$core dx] * double([$core dy])) }]
puts [format "utilization at floorplan %.2f%% (%d spare cells)" $utilization $spare_count]
# a speed grade takes 1.1's outline as it is, with a ceiling instead
if { [info exists ::env(TXMAC_UTILIZATION_MAX)] } {
  if { $utilization > $::env(TXMAC_UTILIZATION_MAX) } {
    fail [format "utilization at floorplan is %.2f%%, over %s%%" $utilization $::env(TXMAC_UTILIZATION_MAX)]
  }
} elseif { abs($utilization - 48.0) > 1.0 } {
  fail [format "utilization at floorplan is %.2f%%, not 48%% within 1 point" $utilization]
}
if { $spare_count == 0 } {
  fail "no spare cells"
}

# outline and core 1.6 wide for 1 high, within 1%
foreach {name box} [list die $die core $core] {
  set ratio [expr { double([$box dx]) / [$box dy] }]
  puts [format "%s %.3f x %.3f um, aspect %.3f" $name [expr { [$box dx] / double($dbu) }] \
    [expr { [$box dy] / double($dbu) }] $ratio]
  if { abs($ratio / 1.6 - 1) > 0.01 } {
    fail [format "%s aspect is %.3f, not 1.6 wide east to west" $name $ratio]
  }
}

# Macros R0 or MY, so that their M4 pins keep M4's direction, each with its
# keep-out free of rows and cells. The keep-out is the flow's row halo.
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
if { $halo_x <= 0 || $halo_y <= 0 } {
  fail "macro keep-out is $::env(MACRO_ROWS_HALO_X) by $::env(MACRO_ROWS_HALO_Y) um"
}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
    if { [$inst getOrient] ni {R0 MY} } {
      fail "macro [$inst getName] is placed [$inst getOrient], not R0 or MY"
    }
  }
}
puts "[llength $macros] macros"
proc overlaps { box x1 y1 x2 y2 } {
  return [expr { [$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax] }]
}
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr { [$box xMin] - $halo_x }]
  set y1 [expr { [$box yMin] - $halo_y }]
  set x2 [expr { [$box xMax] + $halo_x }]
  set y2 [expr { [$box yMax] + $halo_y }]
  foreach row [$block getRows] {
    if { [overlaps [$row getBBox] $x1 $y1 $x2 $y2] } {
      fail "row [$row getName] enters the keep-out of [$macro getName]"
      break
    }
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" && [overlaps [$inst getBBox] $x1 $y1 $x2 $y2] } {
      fail "cell [$inst getName] lies in the keep-out of [$macro getName]"
      break
    }
  }
}

# pin sides
proc side { bterm } {
  upvar #0 die die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if { $box eq "" } {
    return unplaced
  }
  if { [$box xMin] <= [$die xMin] } {
    return west
  }
  if { [$box xMax] >= [$die xMax] } {
    return east
  }
  if { [$box yMin] <= [$die yMin] } {
    return south
  }
  if { [$box yMax] >= [$die yMax] } {
    return north
  }
  return inside
}
set sides {pb_* west pcs_* east ring_* south scan_* south clk south}
set misplaced [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set found [side $bterm]
  foreach {pattern wanted} $sides {
    if { [string match $pattern $name] && $found ne $wanted } {
      dict lappend misplaced "$pattern $wanted" "$name ($found)"
    }
  }
}
dict for {key names} $misplaced {
  lassign $key pattern wanted
  fail "[llength $names] $pattern ports off the $wanted edge: [lrange $names 0 4]"
}

# the clock pin within 5% of the die width of the south-west corner
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
if { [$clock_box xMin] - [$die xMin] > 0.05 * [$die dx] } {
  fail [format "clk is %.1f um from the south-west corner" \
    [expr { ([$clock_box xMin] - [$die xMin]) / double($dbu) }]]
}

# Scan chains, followed from scan_in to scan_out through the buffers that
# placement adds. Each has one clock and at most 600 flops, and none ends on
# a synchronizer's first stage.
proc clock_port { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      return [clock_port [[$inst findITerm CLK] getNet]]
    }
    if { [regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
      return [clock_port [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

# scan inputs and the scan output reached from a net through buffers
proc scan_loads { net } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin eq "SI" } {
      lappend found $inst
    } elseif { [string match BUF* [[$inst getMaster] getName]] } {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set chain_count 0
set stitched [dict create]
set scan_enable_nets {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] } {
    continue
  }
  incr chain_count
  set length 0
  set clocks {}
  set last ""
  set loads [scan_loads [$bterm getNet]]
  while { 1 } {
    if { [llength $loads] != 1 } {
      fail "scan chain $chain forks or stops after $length flops: $loads"
      break
    }
    set next [lindex $loads 0]
    if { [string match scan_out* $next] } {
      if { $next ne "scan_out\[$chain\]" } {
        fail "scan chain $chain ends at $next"
      }
      break
    }
    if { [dict exists $stitched [$next getName]] } {
      fail "scan flop [$next getName] is reached twice"
      break
    }
    dict set stitched [$next getName] $chain
    incr length
    set last $next
    lappend clocks [clock_port [[$next findITerm CLK] getNet]]
    set loads [scan_loads [[$next findITerm QN] getNet]]
  }
  set clocks [lsort -unique $clocks]
  puts [format "scan chain %2d: %4d flops, clock %s" $chain $length $clocks]
  if { [llength $clocks] != 1 || [lindex $clocks 0] ni {clk ring_clk} } {
    fail "scan chain $chain has clocks '$clocks'"
  }
  if { $length > 600 } {
    fail "scan chain $chain holds $length flops, more than 600"
  }
  if { $last ne "" && [string match *stage1_q* [$last getName]] } {
    fail "scan chain $chain ends on synchronizer stage [$last getName]"
  }
}
if { $chain_count != 32 } {
  fail "$chain_count scan chains, not 32"
}

# every scan flop on a chain, its SE on scan_en through buffers only
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_nets [list $scan_enable]
for { set index 0 } { $index < [llength $enable_nets] } { incr index } {
  foreach iterm [[lindex $enable_nets $index] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend enable_nets $output
      }
    }
  }
}
set unchained {}
set unenabled {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { ![dict exists $stitched [$inst getName]] } {
    lappend unchained [$inst getName]
  }
  if { [[$inst findITerm SE] getNet] ni $enable_nets } {
    lappend unenabled [$inst getName]
  }
}
if { [llength $unchained] } {
  fail "[llength $unchained] scan flops on no chain: [lrange $unchained 0 4]"
}
if { [llength $unenabled] } {
  fail "[llength $unenabled] scan flops with SE off scan_en: [lrange $unenabled 0 4]"
}

# Signals route on M2 to M7. M8 and M9 carry supply only, in wires and in
# pins alike.
if { $::env(MAX_ROUTING_LAYER) ne "M7" } {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7"
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
proc above_top { layer } {
  upvar #0 top_level top_level
  return [expr { $layer ne "NULL" && [$layer getRoutingLevel] > $top_level }]
}
proc routed_above_top { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  for { set code [$decoder next] } { $code != $::odb::dbWireDecoder_END_DECODE } { set code [$decoder next] } {
    if { $code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT] \
         && [above_top [$decoder getLayer]] } {
      return 1
    }
  }
  return 0
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [above_top [$box getTechLayer]] } {
        fail "signal net [$net getName] has a special wire above M7"
      }
    }
  }
  set wire [$net getWire]
  if { $wire ne "NULL" && [routed_above_top $wire] } {
    fail "signal net [$net getName] is routed above M7"
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [above_top [$box getTechLayer]] } {
        fail "port [$bterm getName] has a pin above M7"
      }
    }
  }
}

# SLVT at most 32% of the cells, taps, fill and macros left out
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cell_count
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt_count
  }
}
set slvt_share [expr { 100.0 * $slvt_count / max(1, $cell_count) }]
puts [format "SLVT share: %d of %d cells, %.1f%%" $slvt_count $cell_count $slvt_share]
if { $slvt_share > 32.0 } {
  fail [format "SLVT share %.1f%% over 32%%" $slvt_share]
}

if { [llength $failures] } {
  puts "check_flow_settings ($database): [llength $failures] failures"
  exit 1
}
puts "check_flow_settings ($database): passed"
