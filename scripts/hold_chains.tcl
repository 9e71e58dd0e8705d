# Shared by scripts/count_hold_buffers.tcl and scripts/trace_macro_hold.tcl:
# reads the design as the flow does, finds the hold buffers, and gives the
# procedures that follow a chain of hold buffers to its endpoints. The
# sourcing script defines fail first.
# inputs
foreach name {ODB_FILE TXMAC_SDC PLATFORM_DIR} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    fail "no readable file in $name"
  }
}
if { ![info exists ::env(CORNERS)] || [llength $::env(CORNERS)] == 0 } {
  fail "no corners in CORNERS"
}
set parasitics [expr { [info exists ::env(HOLD_PARASITICS)] ? $::env(HOLD_PARASITICS) : "placement" }]
if { $parasitics ni {placement global_routing} && ![file readable $parasitics] } {
  fail "no readable parasitics file $parasitics"
}

# libraries by corner, as the flow reads them
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set key "[string toupper $corner]_LIB_FILES"
  if { ![info exists ::env($key)] || [llength $::env($key)] == 0 } {
    fail "no libraries in $key"
  }
  foreach library $::env($key) {
    if { ![file readable $library] } {
      fail "no readable library $library"
    }
    read_liberty -corner $corner $library
  }
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# hold buffers
# The resizer names each buffer that it inserts for hold hold<number>.
set hold_buffers [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^hold\d+$} [$inst getName]] } {
    set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
    if { $cell eq "" || ![$cell is_buffer] } {
      fail "[$inst getName] ([[$inst getMaster] getName]) is not a buffer"
    }
    dict set hold_buffers $inst 1
  }
}
if { [dict size $hold_buffers] == 0 } {
  fail "$::env(ODB_FILE) has no hold buffer"
}

# parasitics, clock wires on M5 as in the clock stage
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if { $parasitics eq "placement" } {
  estimate_parasitics -placement
} elseif { $parasitics eq "global_routing" } {
  if { ![grt::have_routes] } {
    fail "$::env(ODB_FILE) holds no global routes"
  }
  estimate_parasitics -global_routing
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $parasitics
  }
}

# constraints as read once the tree is built
set ::clock_tree_built 1
read_sdc $::env(TXMAC_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd min

proc is_hold { inst } {
  return [dict exists $::hold_buffers $inst]
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# register cells and their data pins
set registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [sta::sta_to_db_inst $cell] 1
}
set data_pins [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
  dict set data_pins [sta::sta_to_db_pin $pin] 1
}

# kind of a load pin: macro, scan, data, gate, port, logic, or empty
proc load_kind { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    return macro
  }
  if { [string match ICG* [$master getName]] } {
    return gate
  }
  if { [dict exists $::registers $inst] } {
    if { ![dict exists $::data_pins $iterm] } {
      return ""
    }
    return [expr { [[$iterm getMTerm] getName] eq "SI" ? "scan" : "data" }]
  }
  return logic
}

# endpoints behind a chain's loads, through combinational cells
proc endpoints { loads } {
  set found {}
  set visited [dict create]
  set pending $loads
  while { [llength $pending] > 0 } {
    set load [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [lindex $load 0] eq "port" } {
      lappend found $load
      continue
    }
    set iterm [lindex $load 1]
    set kind [load_kind $iterm]
    if { $kind eq "" } {
      fail "[$iterm getName] is neither a data pin nor logic"
    }
    if { $kind ne "logic" } {
      lappend found [list $kind $iterm]
      continue
    }
    set inst [$iterm getInst]
    if { [dict exists $visited $inst] } {
      continue
    }
    dict set visited $inst 1
    foreach output [$inst getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
        continue
      }
      foreach bterm [[$output getNet] getBTerms] {
        lappend pending [list port $bterm]
      }
      foreach next [[$output getNet] getITerms] {
        if { [$next isInputSignal] } {
          lappend pending [list load $next]
        }
      }
    }
  }
  return $found
}

proc endpoint_slack { endpoint } {
  return [get_property [sta::find_pin [[lindex $endpoint 1] getName]] slack_min]
}

# the clock pin of the register that launches the earliest path to a pin,
# or the input port that starts it
proc launch_pin { pin } {
  set vertex [lindex [$pin vertices] 0]
  set best ""
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ \S+ \S+ [v^] } [$path tag]] } {
        continue
      }
      if { $best eq "" || [$path arrival] < [lindex $best 0] } {
        set best [list [$path arrival] [$path pins]]
      }
    }
    $paths finish
  }
  if { $best eq "" } {
    return ""
  }
  # the path's pins, from the pin back to the clock source
  set ::launch_path [lindex $best 1]
  foreach step [lindex $best 1] {
    if { [sta::is_clock $step] } {
      return $step
    }
  }
  return [lindex $best 1 end]
}

# the tree root above a clock pin: a clock gate, a region root, a macro
# group root or the clock port
proc clock_tree { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 100 } { incr depth } {
    if { $net eq "NULL" } {
      break
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      set ports [$net getBTerms]
      return [expr { [llength $ports] > 0 ? [[lindex $ports 0] getName] : "" }]
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return [$net getName]
    }
    if { [regexp {^clk_(free|macro)_root_} [$inst getName]] } {
      return [$inst getName]
    }
    set input [$inst findITerm CLK]
    if { $input eq "NULL" } {
      set input [input_iterm $inst]
    }
    if { $input eq "" } {
      break
    }
    set net [$input getNet]
  }
  fail "no clock tree above [$iterm getName]"
}

# latency at a clock pin for each corner, midway between early and late
proc latency { pin } {
  if { [dict exists $::latencies $pin] } {
    return [dict get $::latencies $pin]
  }
  set times [dict create]
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> corner] } {
        dict lappend times $corner [$path arrival]
      }
    }
    $paths finish
  }
  set result [dict create]
  foreach corner $::env(CORNERS) {
    if { ![dict exists $times $corner] } {
      fail "no $corner clock arrival at [get_full_name $pin]"
    }
    set values [dict get $times $corner]
    dict set result $corner [expr { ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0 * 1e12 }]
  }
  dict set ::latencies $pin $result
  return $result
}
set latencies [dict create]

# whether a hold buffer starts a chain: its input is not driven by another
proc chain_start { first } {
  set input_net [[input_iterm $first] getNet]
  if { $input_net eq "NULL" } {
    fail "[$first getName] has no input net"
  }
  set driver [$input_net getFirstOutput]
  return [expr { $driver eq "NULL" || ![is_hold [$driver getInst]] }]
}

# the buffers of the chain that starts at first, and its loads
proc chain_loads { first } {
  set size 0
  set loads {}
  set pending [list $first]
  while { [llength $pending] > 0 } {
    set buffer [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr size
    set net [[output_iterm $buffer] getNet]
    if { $net eq "NULL" } {
      fail "[$buffer getName] drives nothing"
    }
    foreach bterm [$net getBTerms] {
      lappend loads [list port $bterm]
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [is_hold [$iterm getInst]] } {
        lappend pending [$iterm getInst]
      } else {
        lappend loads [list load $iterm]
      }
    }
  }
  return [list $size $loads]
}

# the endpoint with the least hold slack behind a chain's loads, and the
# kinds of all its endpoints
proc worst_endpoint { first loads } {
  set found [endpoints $loads]
  if { [llength $found] == 0 } {
    fail "chain from [$first getName] reaches no endpoint"
  }
  set worst ""
  set kinds {}
  foreach endpoint $found {
    lappend kinds [lindex $endpoint 0]
    set slack [endpoint_slack $endpoint]
    if { ![string is double -strict $slack] || abs($slack) > 1e20 } {
      continue
    }
    if { $worst eq "" || $slack < [lindex $worst 0] } {
      set worst [list $slack $endpoint]
    }
  }
  if { $worst eq "" } {
    fail "chain from [$first getName] reaches no endpoint with a hold check"
  }
  return [list [lindex $worst 1] [lsort -unique $kinds]]
}
