# The setup paths of a database at the slow corner, one row per endpoint,
# for scripts/setup_groups.py. Run by openroad -no_init -exit in the flow's
# environment (make run RUN_SCRIPT=...), with:
#   PATHS_DB     the database (the tree stage or global route)
#   PATHS_PARA   placement (the tree stage's estimate) or grt
#   PATHS_SLACK  endpoints at or below this slack in ps
#   PATHS_OUT    the table to write (times in ps)
proc fail { message } {
  puts "FAIL setup paths: $message"
  exit 1
}

foreach name {PATHS_DB PATHS_PARA PATHS_SLACK PATHS_OUT TXMAC_SDC SLOW_LIB_FILES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(PATHS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if { $::env(PATHS_PARA) eq "grt" } {
  source [file join [file dirname [info script]] .. flow pre_grt.tcl]
  if { ![grt::have_routes] } {
    fail "$::env(PATHS_DB) holds no global routes"
  }
  estimate_parasitics -global_routing
} elseif { $::env(PATHS_PARA) eq "placement" } {
  estimate_parasitics -placement
} else {
  fail "unknown parasitics $::env(PATHS_PARA)"
}

# constraints as the flow reads them once the tree is built
set ::clock_tree_built 1
read_sdc $::env(TXMAC_SDC)
set_propagated_clock [all_clocks]

set limit $::env(PATHS_SLACK)
set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
set out [open $::env(PATHS_OUT) w]
puts $out "endpoint,startpoint,slack,arrival,start_arrival,capture_latency,skew,gating"
foreach end $ends {
  set path [$end path]
  set start_path [$path start_path]
  set end_pin [$end pin]
  set gating [expr { [$end is_gated_clock] ? 1 : 0 }]
  if { ![$end_pin is_top_level_port] } {
    set cell [get_property [get_cells -of_objects $end_pin] ref_name]
    if { [string match ICG* $cell] } {
      set gating 1
    }
  }
  set target [$end target_clk_delay]
  puts $out [join [list [get_full_name $end_pin] [get_full_name [$start_path pin]] \
    [format %.1f [expr { [$end slack] * 1e12 }]] [format %.1f [expr { [$end data_arrival_time] * 1e12 }]] \
    [format %.1f [expr { [$start_path arrival] * 1e12 }]] [format %.1f [expr { $target * 1e12 }]] \
    [format %.1f [expr { [$end clk_skew] * 1e12 }]] $gating] ,]
}
close $out
set worst [expr { [llength $ends] ? [format %.1f [expr { [[lindex $ends 0] slack] * 1e12 }]] : "none" }]
puts "setup paths: [llength $ends] endpoints at or below $::env(PATHS_SLACK) ps, worst $worst ps, in $::env(PATHS_OUT)"
report_worst_slack -max
report_tns
