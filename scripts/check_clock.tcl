# Run by openroad -no_init -exit in the flow's environment (make run
# RUN_SCRIPT=...). CHECK_DB names the database under RESULTS_DIR (4_cts.odb
# by default) and CHECK_SPEF its parasitics, if it has any. Without
# CHECK_CORNER the script starts one session for each corner, because with
# several corners loaded the latencies of one mix into the other.

set insertion_limit [expr { [info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 350.0 }]
set skew_limit [expr { [info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 80.0 }]
source [file join [file dirname [info script]] clock_session.tcl]
clock_session::each_corner [info script] {slow typ fast} "^clock %s: .*PASS$" \
  "FAIL clock: %s corner did not pass"

set corner $::env(CHECK_CORNER)
clock_session::load $corner before
interp alias {} latency {} clock_session::latency

# every register clock pin that clk reaches, and every macro clock pin
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [lsearch -exact [get_name [get_property $pin clocks]] clk] >= 0 } {
    lappend sinks $pin
  }
}
set unclocked {}
foreach cell [get_cells *] {
  if { [[[sta::sta_to_db_inst $cell] getMaster] getType] ne "BLOCK" } {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    set port [$pin liberty_port]
    if { $port eq "NULL" || ![get_property $port is_clock] } {
      continue
    }
    if { [latency $pin] eq "" } {
      lappend unclocked [get_full_name $pin]
    } elseif { [lsearch -exact $sinks $pin] < 0 } {
      lappend sinks $pin
    }
  }
}

set failed 0
foreach name $unclocked {
  puts "FAIL clock $corner: macro clock pin $name gets no clk"
  set failed 1
}
if { [llength $sinks] == 0 } {
  puts "FAIL clock $corner: clk reaches no register"
  exit 1
}

# insertion and skew in ps
set latencies {}
foreach pin $sinks {
  lappend latencies [list [latency $pin] [get_full_name $pin]]
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set sum 0.0
foreach entry $latencies {
  set sum [expr { $sum + [lindex $entry 0] }]
}
set mean [expr { $sum / [llength $latencies] }]
set skew [expr { $latest - $earliest }]

# Worst slew at the sink pins, for the record only. Sign-off judges it at
# the typical corner.
set slews {}
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach edge {rise fall} {
    set worst [expr { max($worst, [$vertex slew $edge max] * 1e12) }]
  }
  lappend slews [list $worst [get_full_name $pin]]
}
set slews [lsort -real -index 0 -decreasing $slews]
foreach entry [lrange $slews 0 2] {
  puts [format "clock %s: slew %.1f ps at %s" $corner [lindex $entry 0] [lindex $entry 1]]
}

puts [format "clock %s: earliest %.1f ps at %s" $corner $earliest $earliest_pin]
puts [format "clock %s: latest %.1f ps at %s" $corner $latest $latest_pin]
if { $latest > $insertion_limit } {
  puts [format "FAIL clock %s: insertion delay %.1f ps over %.1f ps" $corner $latest $insertion_limit]
  set failed 1
}
if { $skew > $skew_limit } {
  puts [format "FAIL clock %s: skew %.1f ps over %.1f ps" $corner $skew $skew_limit]
  set failed 1
}
puts [format "clock %s: %d sinks, insertion min %.1f max %.1f mean %.1f ps, skew %.1f ps (limits %.0f, %.0f) %s" \
  $corner [llength $latencies] $earliest $latest $mean $skew $insertion_limit $skew_limit \
  [expr { $failed ? "FAIL" : "PASS" }]]
exit $failed
