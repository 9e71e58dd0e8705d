# Report: where the hold buffers in front of the SRAM macros sit, and why.
# For every chain of hold buffers whose worst endpoint is a macro input (the
# macro_input class of scripts/count_hold_buffers.tcl, judged the same way),
# it gives the macro, the pin's bus, the register that launches the earliest
# path into the chain, and the clock latency at the macro's clock pin minus
# that at the launching register, at each corner. It also gives the mean
# clock latency of the macros and of all registers at each corner.
# A report, not a check: it stops with FAIL on a missing input or on a chain
# it cannot follow, and otherwise only prints.
# Inputs as count_hold_buffers.tcl (scripts/hold_chains.tcl reads them):
# ODB_FILE, TXMAC_SDC, PLATFORM_DIR, CORNERS with <CORNER>_LIB_FILES,
# HOLD_PARASITICS.

proc fail { message } {
  puts "FAIL macro hold trace: $message"
  exit 1
}

source [file join [file dirname [info script]] hold_chains.tcl]
proc mean { values } {
  return [expr { [llength $values] == 0 ? 0.0 : [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# mean clock latency of the macros and of the registers
set macro_clock [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } { continue }
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      set clock_pin $iterm
    }
  }
  if { $clock_pin eq "" } { fail "macro [$inst getName] has no clock pin" }
  dict set macro_clock $inst [latency [sta::find_pin [$clock_pin getName]]]
}
if { [dict size $macro_clock] == 0 } { fail "no macro in $::env(ODB_FILE)" }
set register_latency [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set l [latency $pin]
  foreach corner $::env(CORNERS) { dict lappend register_latency $corner [dict get $l $corner] }
}
set line "mean clock latency:"
foreach corner $::env(CORNERS) {
  set values {}
  dict for {inst l} $macro_clock { lappend values [dict get $l $corner] }
  append line [format " %s macros %.1f (%.1f to %.1f) registers %.1f ps;" $corner [mean $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean [dict get $register_latency $corner]]]
}
puts $line

# macro-input chains
set groups [dict create]
set macro_leads [dict create]
set total 0
dict for {first unused} $hold_buffers {
  if { ![chain_start $first] } { continue }
  lassign [chain_loads $first] size loads
  lassign [worst_endpoint $first $loads] endpoint kinds
  lassign $endpoint kind object
  if { $kind ne "macro" } { continue }
  incr total $size
  set macro [$object getInst]
  regsub {\[\d+\]$} [[$object getMTerm] getName] {} bus
  set start [launch_pin [sta::find_pin [[input_iterm $first] getName]]]
  if { $start eq "" } { fail "no path reaches [$first getName]" }
  if { [$start is_top_level_port] } {
    set source "port"
    set lead {}
  } else {
    set source [[[sta::sta_to_db_pin $start] getInst] getMaster]
    set source [expr { [$source getType] eq "BLOCK" ? "macro" : "register" }]
    set launch [latency $start]
    # cells between the launching register and the chain
    set cells {}
    # the path's pins run from the chain back to the clock source
    set from [lsearch -exact $::launch_path $start]
    foreach step [lrange $::launch_path 0 $from] {
      set inst [sta::sta_to_db_inst [$step instance]]
      if { $inst ne "NULL" && [lsearch -exact $cells $inst] < 0 } { lappend cells $inst }
    }
    # the register itself and the first hold buffer are not counted
    set depth [expr { max(0, [llength $cells] - 2) }]
    set launch_master [[[sta::sta_to_db_pin $start] getInst] getMaster]
    set lead {}
    foreach corner $::env(CORNERS) {
      lappend lead [expr { [dict get $macro_clock $macro $corner] - [dict get $launch $corner] }]
    }
  }
  set key [list $bus $source]
  dict update groups $key entry {
    if { ![info exists entry] } { set entry [dict create buffers 0 chains 0 macros {} leads {}] }
    dict incr entry buffers $size
    dict incr entry chains
    dict set entry macros [lsort -unique [concat [dict get $entry macros] [list [$macro getName]]]]
    if { $lead ne "" } {
      dict lappend entry leads $lead
      dict lappend ::macro_leads [$macro getName] [lindex $lead end]
      dict incr entry "depth $depth" $size
      dict incr entry "launch [$launch_master getName]" $size
      dict incr entry "macro [$macro getName]" $size
    }
  }
}
puts "macro-input hold buffers: $total"
set ranked {}
dict for {key entry} $groups { lappend ranked [list [dict get $entry buffers] $key $entry] }
foreach item [lsort -integer -decreasing -index 0 $ranked] {
  lassign $item buffers key entry
  set line [format "pin %-10s from %-8s %5d buffers %5d chains, %2d macros" {*}$key $buffers \
    [dict get $entry chains] [llength [dict get $entry macros]]]
  set index 0
  foreach corner $::env(CORNERS) {
    set values {}
    foreach lead [dict get $entry leads] { lappend values [lindex $lead $index] }
    if { [llength $values] > 0 } {
      append line [format ", macro clock minus launch %s %+.1f ps" $corner [mean $values]]
    }
    incr index
  }
  puts $line
  foreach what {depth launch macro} {
    set parts {}
    dict for {name count} $entry {
      if { [string match "$what *" $name] } { lappend parts [list [lrange $name 1 end] $count] }
    }
    set text ""
    foreach part [lsort -integer -decreasing -index 1 $parts] { append text " [lindex $part 0]:[lindex $part 1]" }
    puts "  buffers by $what:$text"
  }
}

# every data input of the macros, traced back through hold buffers and
# one-input cells to the register or logic that drives it, with the
# distance from that driver to the pin and the hold buffers on the way
set bins {10 20 40 80 1e9}
set gate_masters [dict create]
set pin_stats [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
    regsub {\[\d+\]$} [[$iterm getMTerm] getName] {} bus
    set holds 0
    set driver "NULL"
    for { set depth 0 } { $depth < 50 } { incr depth } {
      set output [$net getFirstOutput]
      if { $output eq "NULL" } { break }
      set driver [$output getInst]
      if { [is_hold $driver] } {
        incr holds
      } elseif { [dict exists $::registers $driver] || [[$driver getMaster] getType] eq "BLOCK" } {
        break
      } else {
        set inputs {}
        foreach candidate [$driver getITerms] {
          if { [$candidate isInputSignal] && [$candidate getNet] ne "NULL" } { lappend inputs $candidate }
        }
        if { [llength $inputs] != 1 } { break }
      }
      set net [[input_iterm $driver] getNet]
      if { $net eq "NULL" } { break }
    }
    if { $driver eq "NULL" } { set kind none; set distance 0.0 } else {
      set kind [expr { [dict exists $::registers $driver] ? "register" : ([[$driver getMaster] getType] eq "BLOCK" ? "macro" : "logic") }]
      lassign [$driver getLocation] dx dy
      set box [$iterm getBBox]
      set distance [expr { (abs([$box xMin] - $dx) + abs([$box yMin] - $dy)) / double($dbu) }]
    }
    set bin 0
    while { $distance >= [lindex $bins $bin] } { incr bin }
    set key [list $bus $kind [lindex $bins $bin]]
    if { $kind eq "logic" && $bus eq "wdata_in" } {
      dict incr ::gate_masters "[[$driver getMaster] getName] [expr { $holds > 0 }]"
    }
    dict update pin_stats $key entry {
      if { ![info exists entry] } { set entry {0 0 0} }
      lassign $entry pins buffered buffers
      set entry [list [incr pins] [expr { $buffered + ($holds > 0) }] [incr buffers $holds]]
    }
  }
}
set corner [lindex $::env(CORNERS) end]
puts "macro-input chains by macro, macro clock minus launch at $corner (mean, least, most):"
dict for {name values} $macro_leads {
  puts [format "  %-32s %4d chains %+6.1f %+6.1f %+6.1f ps" $name [llength $values] [mean $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts "macro data inputs by bus, driver and distance from the driver (um, up to):"
foreach key [lsort -index 0 [lsort -real -index 2 [dict keys $pin_stats]]] {
  lassign [dict get $pin_stats $key] pins buffered buffers
  puts [format "  %-10s %-8s %6s um: %4d pins, %4d with hold buffers, %4d buffers" {*}$key $pins $buffered $buffers]
}
puts "cells that drive the write-data inputs, with and without hold buffers between them and the pin:"
foreach key [lsort [dict keys $gate_masters]] {
  puts "  $key: [dict get $gate_masters $key]"
}
