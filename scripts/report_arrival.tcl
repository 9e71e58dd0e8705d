# Clock arrival at the port registers and at the macros, one corner a
# session. Run by openroad -no_init -exit in the flow's environment (make
# run RUN_SCRIPT=...), like scripts/check_clock.tcl: CHECK_DB names the
# database under RESULTS_DIR (4_cts.odb by default), CHECK_SPEF its
# parasitics if it has any, and without CHECK_CORNER the script starts one
# session for each of the slow, typical and fast corners.
#
# Ports: the port budgets count from the register nearest the mean clock
# arrival (at_mean_arrival in the constraints). An input port register
# clocked after that reference needs hold delay on its data path for the
# difference, and an output port register clocked before it the same. The
# report gives, for the registers that capture pb_rsp_* and for those that
# launch pb_req_* and pcs_*, their latency less the reference's, and the
# clock cell that drives each group's latest register.
#
# Macros: each register file macro's write clock against the latency of
# the registers that drive its write inputs (its lead is theirs less its
# own), and the least lead at each corner. The macro inputs need 50 ps of
# hold, so a lead below 0 costs hold buffers at that corner, and one above
# the skew limit is skew.
#
# A corner that cannot be measured (no register, no macro, no reference)
# fails the script.

source [file join [file dirname [info script]] clock_session.tcl]
clock_session::each_corner [info script] {slow typ fast} "^arrival %s: measured$" \
  "FAIL arrival: %s corner was not measured"

# the constraints read with the parasitics in place, so that the reference
# register is chosen as the flow chooses it
set corner $::env(CHECK_CORNER)
clock_session::load $corner after
interp alias {} latency {} clock_session::latency

proc fail { message } {
  puts "FAIL arrival: $message"
  exit 1
}

# the mean over every register clocked by clk, as the constraints take it
set sum 0.0
set count 0
set register_latency [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [lsearch -exact [get_name [get_property $pin clocks]] clk] < 0 } {
    continue
  }
  set value [latency $pin]
  if { $value eq "" } {
    continue
  }
  dict set register_latency [get_full_name $pin] $value
  set sum [expr { $sum + $value }]
  incr count
}
if { $count == 0 } {
  fail "no register is clocked by clk"
}
set mean [expr { $sum / $count }]
set reference [lindex [array names ::clock_arrival::chosen clk,*] 0]
if { $reference eq "" } {
  fail "the constraints chose no reference register for clk"
}
set reference_pin [string range $reference 4 end]
if { ![dict exists $register_latency $reference_pin] } {
  fail "reference $reference_pin has no latency"
}
set reference_latency [dict get $register_latency $reference_pin]
puts [format "arrival %s: %d registers, mean %.1f ps, reference %s at %.1f ps" $corner $count $mean \
  $reference_pin $reference_latency]

# the clock cell that drives a register clock pin
proc clock_driver { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  return [expr { $driver eq "NULL" ? "-" : [[$driver getInst] getName] }]
}

proc quantile { values share } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { min([llength $sorted] - 1, int($share * [llength $sorted])) }]]
}

# register cells, each with its clock pin's name
set ::register_cells [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set ::register_cells [[sta::sta_to_db_pin $pin] getInst] [get_full_name $pin]
}

# the clock pins of the registers that a list of nets reaches through
# combinational cells, forward to their inputs (out) or back to their
# outputs (in); macros and clock cells end the search
proc register_clock_pins { nets direction } {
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
      if { $direction eq "out" && ![$iterm isInputSignal] } {
        continue
      }
      if { $direction eq "in" && ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [dict exists $::register_cells $inst] } {
        set name [dict get $::register_cells $inst]
        if { [dict exists $::register_latency $name] } {
          dict set found $name 1
        }
        continue
      }
      if { [[$inst getMaster] getType] eq "BLOCK" || [string match ICG* [[$inst getMaster] getName]] } {
        continue
      }
      foreach other [$inst getITerms] {
        if { [$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND CLOCK} } {
          continue
        }
        if { ($direction eq "out" && [$other isOutputSignal]) || ($direction eq "in" && [$other isInputSignal]) } {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

proc port_nets { pattern } {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL" } {
      lappend nets [$bterm getNet]
    }
  }
  return $nets
}

foreach {label side ports} {
  "input ports pb_rsp_*" out pb_rsp_*
  "output ports pb_req_*" in pb_req_*
  "output ports pcs_*" in pcs_*
} {
  set pins [register_clock_pins [port_nets $ports] $side]
  if { [llength $pins] == 0 } {
    fail "no register behind $label"
  }
  set offsets {}
  set latest ""
  foreach pin $pins {
    set offset [expr { [dict get $register_latency $pin] - $reference_latency }]
    lappend offsets $offset
    if { $latest eq "" || $offset > [lindex $latest 0] } {
      set latest [list $offset $pin]
    }
  }
  set later [llength [lsearch -all -inline -not [lmap offset $offsets { expr { $offset > 0 } }] 0]]
  puts [format "arrival %s: %s: %d registers, latency less the reference's %.1f / %.1f / %.1f / %.1f ps (min, median, 90%%, max), %d after it, latest %s under %s" \
    $corner $label [llength $pins] [quantile $offsets 0.0] [quantile $offsets 0.5] [quantile $offsets 0.9] \
    [tcl::mathfunc::max {*}$offsets] $later [lindex $latest 1] \
    [clock_driver [get_pins [lindex $latest 1]]]]
}

# macros against their write registers
set macro_count 0
set least ""
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set clock_pins {}
  set inputs {}
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    if { [sta::is_clock $pin] } {
      lappend clock_pins $pin
    } else {
      lappend inputs $pin
    }
  }
  foreach clock_pin $clock_pins {
    set macro_latency [latency $clock_pin]
    if { $macro_latency eq "" } {
      continue
    }
    set input_nets {}
    foreach pin $inputs {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if { $net ne "NULL" } {
        lappend input_nets $net
      }
    }
    set writers [register_clock_pins $input_nets in]
    if { [llength $writers] == 0 } {
      continue
    }
    set values [lmap pin $writers { dict get $register_latency $pin }]
    set lead [expr { [tcl::mathfunc::min {*}$values] - $macro_latency }]
    puts [format "arrival %s: macro %s: %.1f ps, %d write registers %.1f to %.1f ps, lead %.1f ps" \
      $corner [get_full_name $clock_pin] $macro_latency [llength $writers] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $lead]
    if { $least eq "" || $lead < [lindex $least 0] } {
      set least [list $lead [get_full_name $clock_pin]]
    }
    incr macro_count
  }
}
if { $macro_count == 0 } {
  fail "no macro clock pin with write registers"
}
puts [format "arrival %s: %d macro clock pins, least lead %.1f ps at %s" $corner $macro_count {*}$least]
puts "arrival $corner: measured"
