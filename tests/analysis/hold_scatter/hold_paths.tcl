# The worst hold paths of a database, one row per endpoint, for
# hold_scatter.py. One corner a session, since with several corners loaded
# the latencies of one mix into the other. Run by openroad -no_init -exit
# in the flow's environment (make run RUN_SCRIPT=...), with:
#   CMP_CORNER  slow, typ or fast
#   CMP_DB      the database
#   CMP_SDC     its constraints (the flow's SDC of that stage)
#   CMP_PARA    grt (the global route, with the flow's layer settings),
#               placement (the clock stage's estimate), or a SPEF file
#   CMP_COUNT   how many endpoints, worst first
#   CMP_OUT     the table to write (times in seconds)
# Run T1 wrote 20,316 endpoints of G13 with grt and of R6's routed
# database before the repair stage with the SPEF that the repair stage
# extracts (5_4_eco_routed.spef), at the slow and the fast corner.
set corner $::env(CMP_CORNER)
set libraries [dict get [dict create slow $::env(SLOW_LIB_FILES) typ $::env(TYP_LIB_FILES) \
  fast $::env(FAST_LIB_FILES)] $corner]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CMP_DB)
read_sdc $::env(CMP_SDC)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set parasitics $::env(CMP_PARA)
if { $parasitics eq "grt" } {
  source [file join [file dirname [info script]] .. .. .. flow pre_grt.tcl]
  estimate_parasitics -global_routing
} elseif { $parasitics eq "placement" } {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}
set ends [find_timing_paths -path_delay min -group_path_count $::env(CMP_COUNT) -endpoint_path_count 1 \
  -sort_by_slack]
if { [llength $ends] == 0 } {
  puts "FAIL hold paths: no path found"
  exit 1
}
set out [open $::env(CMP_OUT) w]
puts $out "endpoint,startpoint,slack,arrival,src_clk_lat,tgt_clk_delay,clk_skew,tgt_arrival,launch_arrival"
foreach end $ends {
  set path [$end path]
  set start_path [$path start_path]
  set target [$end target_clk_path]
  set target_arrival [expr { $target eq "NULL" || $target eq "" ? "" : [$target arrival] }]
  puts $out [join [list [get_full_name [$end pin]] [get_full_name [$start_path pin]] [$end slack] \
    [$end data_arrival_time] [$end source_clk_latency] [$end target_clk_delay] [$end clk_skew] \
    $target_arrival [$start_path arrival]] ,]
}
close $out
puts "wrote [llength $ends] paths"
