# Shared by scripts/check_clock.tcl and scripts/report_arrival.tcl, which
# measure clock arrival one corner a session, since with several corners
# loaded the latencies of one mix into the other. Sourced at the top of
# each; both run by openroad -no_init -exit in the flow's environment.

namespace eval clock_session {}

# Without CHECK_CORNER, runs the calling script again once for each corner,
# each in an openroad session of its own with CHECK_CORNER set, prints what
# each printed, and exits: with 1 if a session failed or printed no line
# that matches pass_format (a regular expression, %s for the corner), after
# printing fail_format for that corner. With CHECK_CORNER set it returns,
# and the script measures that corner.
proc clock_session::each_corner { script corners pass_format fail_format } {
  if { [info exists ::env(CHECK_CORNER)] } {
    return
  }
  set failed 0
  foreach corner $corners {
    set ::env(CHECK_CORNER) $corner
    set status [catch { exec [info nameofexecutable] -no_init -exit $script 2>@1 } output]
    puts $output
    if { $status != 0 || ![regexp -line [format $pass_format $corner] $output] } {
      puts [format $fail_format $corner]
      set failed 1
    }
  }
  unset ::env(CHECK_CORNER)
  exit $failed
}

# Reads the corner's libraries, the database CHECK_DB under RESULTS_DIR
# (4_cts.odb by default), the constraints as they stand once the tree is
# built, which propagate every clock, and the parasitics: CHECK_SPEF if it
# is set, else the clock stage's own estimate with clock wires on M5.
# sdc_order is "before" or "after" the parasitics: the constraints choose
# the reference register of the port budgets from the latencies that they
# find when they are read.
proc clock_session::load { corner sdc_order } {
  if { $sdc_order ni {before after} } {
    error "clock_session::load: sdc_order '$sdc_order' is neither before nor after"
  }
  set database [expr { [info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "4_cts.odb" }]
  set libraries [dict get [dict create slow $::env(SLOW_LIB_FILES) typ $::env(TYP_LIB_FILES) \
    fast $::env(FAST_LIB_FILES)] $corner]
  foreach library $libraries {
    read_liberty $library
  }
  read_db $::env(RESULTS_DIR)/$database
  set ::clock_tree_built 1
  if { $sdc_order eq "before" } {
    read_sdc $::env(TXMAC_SDC)
  }
  if { [info exists ::env(CHECK_SPEF)] } {
    read_spef $::env(CHECK_SPEF)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  if { $sdc_order eq "after" } {
    read_sdc $::env(TXMAC_SDC)
  }
  sta::worst_slack_cmd max
}

# The latency of a clock pin in ps: the mean of its early and late arrival
# of the rising edge of clk, so that the 5% derates cancel. Empty where clk
# does not arrive.
proc clock_session::latency { pin } {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {\mclk \^ \(clock prop} [$path tag]] } {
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
