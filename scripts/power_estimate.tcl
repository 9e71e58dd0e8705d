# Workload power estimate of a database before sign-off, at the typical
# corner, to choose which clock gates the leaf gate option clones. Run by
# openroad -no_init -exit in the flow's environment (make power-estimate):
# CHECK_DB names the database under RESULTS_DIR, ACTIVITY the activity
# file of a sign-off run (activity/activity.tcl under its output folder),
# which holds each pin's toggle density and duty on the workload, by the
# names of that run's netlist.
#
# Pins that keep their names (registers, the enables, the clock gates)
# take that run's activity, and the rest are propagated by the timer. A
# clock gate's clones, which the sign-off run's netlist does not have,
# take the gate's own output activity, and so does every clock cell and
# register clock pin below a gate or a clone, so that a gated tree toggles
# only as its enable lets it. Parasitics are the placement estimate, clock
# wires on M5, or the global route's with HOLD_PARASITICS=global_routing.
# The macros count with their Liberty's typical-only power, so the figures
# are estimates, to compare databases of one placement with each other.

proc fail { message } {
  puts "FAIL power estimate: $message"
  exit 1
}

foreach name {RESULTS_DIR ACTIVITY TXMAC_SDC PLATFORM_DIR} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    fail "no readable file in $name"
  }
}
set database [expr { [info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "4_cts.odb" }]
foreach library $::env(TYP_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$database
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if { [info exists ::env(HOLD_PARASITICS)] && $::env(HOLD_PARASITICS) eq "global_routing" } {
  if { ![grt::have_routes] } {
    fail "$database holds no global routes"
  }
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(TXMAC_SDC)

# the sign-off run's activity, as its power step applies it
namespace eval ::so {}
source $::env(ACTIVITY)
if { ![info exists ::so::activity(clk)] } {
  fail "$::env(ACTIVITY) holds no activity for clk"
}

# each clock gate's output activity, clones by their gate's name
set gates 0
set annotated 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gate [regsub {_leaf_\d+$} [$inst getName] ""]
  if { ![info exists ::so::activity($gate.GCLK)] } {
    fail "no activity for the output of clock gate $gate"
  }
  set activity $::so::activity($gate.GCLK)
  incr gates
  set pending [list [[$inst findITerm GCLK] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin [$iterm getName]]
      if { $pin eq "NULL" || $pin eq "" } {
        fail "no timing pin [$iterm getName]"
      }
      sta::set_power_pin_activity $pin {*}$activity
      incr annotated
      set member [$iterm getInst]
      if { [$iterm isInputSignal] && ![string match ICG* [[$member getMaster] getName]] } {
        set output [$member getFirstOutput]
        if { $output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" } {
          set output_pin [sta::find_pin [$output getName]]
          sta::set_power_pin_activity $output_pin {*}$activity
          lappend pending [$output getNet]
        }
      }
    }
  }
}
puts "power estimate: $gates clock gates and clones, $annotated pins below them take their gate's activity"

# power by kind of instance: clock network (cells on clock nets, clock
# gates, delay cells), registers, hold buffers, macros and other logic
set sums [dict create]
foreach kind {clock registers hold macros logic} {
  dict set sums $kind {0.0 0}
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    set kind macros
  } elseif { [regexp {^hold\d+$} $name] } {
    set kind hold
  } elseif { [string match ICG* [$master getName]] } {
    set kind clock
  } elseif { [dict exists $registers $name] } {
    set kind registers
  } else {
    set output [$inst getFirstOutput]
    set kind logic
    if { $output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" } {
      set kind clock
    }
  }
  set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  lassign [dict get $sums $kind] total count
  dict set sums $kind [list [expr { $total + $power }] [incr count]]
}
set total 0.0
dict for {kind sum} $sums {
  lassign $sum power count
  set total [expr { $total + $power }]
  puts [format "power estimate: %-10s %8.3f mW in %6d instances" $kind [expr { $power * 1e3 }] $count]
}
puts [format "power estimate: total      %8.3f mW, %.3f mW without the macros" [expr { $total * 1e3 }] \
  [expr { ($total - [lindex [dict get $sums macros] 0]) * 1e3 }]]
