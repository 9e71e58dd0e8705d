source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(TXMAC_SDC)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# The kit has one set of extraction rules for every corner, and OpenRCX
# keeps one process corner a model, so one extraction is read into each
# timing corner.
# OpenRCX rewrites the wires that it extracts, and the detailed router then
# stops on nets that the ECO never touched (pin not visited). Extraction
# therefore runs in a session of its own on a written database.
proc extract_corners { odb spef } {
  set script [file rootname $spef]_extract.tcl
  set stream [open $script w]
  puts $stream "read_db $odb"
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $stream "write_spef $spef"
  close $stream
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script \
    >@ stdout 2>@ stderr
  file delete $::env(DESIGN_NAME).totCap
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_eco_timing { stage } {
  foreach corner $::env(CORNERS) {
    utl::info FLW 952 [format "%s, %s corner: worst setup slack %.1f ps, worst hold slack %.1f ps" \
      $stage $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  utl::info FLW 952 [format "%s: %d max slew and %d max capacitance violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# routed parasitics
log_cmd extract_corners $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(OBJECTS_DIR)/5_4_eco_routed.spef
report_eco_timing "before ECO"

log_cmd remove_fillers
log_cmd global_route -start_incremental

# cells and net pins before the changes
proc net_pins { net } {
  set pins [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  return [lsort $pins]
}
set placement [dict create]
foreach inst [$block getInsts] {
  dict set placement [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set connections [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set connections [$net getName] [net_pins $net]
  }
}

# Sign-off extracts the wires again, so the repairs keep small margins.
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
set ::env(SETUP_SLACK_MARGIN) 5
repair_design_helper

# Clock leaf slew. Sign-off holds clock pins to 60 ps at the typical
# corner, which the flow does not load. Where a sink lies far from its leaf
# buffer the wire sets the slew, which then hardly changes with the corner
# (61.9 ps at TT in sign-off for a sink 76 um from its leaf, under 75 ps
# at the slow corner here), so leaf drivers are sized up until their sinks
# are under 55 ps at the slow corner.
set clock_slew_limit [expr { [env_var_exists_and_non_empty TXMAC_ECO_CLOCK_SLEW_PS] ? \
  $::env(TXMAC_ECO_CLOCK_SLEW_PS) : 55 }]
set slow_scene [sta::find_scene slow]

proc is_clock_iterm { iterm } {
  return [sta::is_clock [sta::find_pin [$iterm getName]]]
}

# worst slew at the register and macro clock pins of a net, -1 without any
proc sink_slew { net scene } {
  set worst -1.0
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] getFirstOutput]
    if { ![$iterm isInputSignal] || ($output ne "NULL" && [is_clock_iterm $output]) } {
      continue
    }
    set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
    foreach edge {rise fall} {
      set worst [expr { max($worst, [$vertex slew_scenes_string $edge [list $scene] max 0 3]) }]
    }
  }
  return $worst
}

proc dont_use { name } {
  foreach pattern [env_var_or_empty DONT_USE_CELLS] {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# the next drive strength of a buffer in its own Vt, or none
proc stronger_buffer { master } {
  if { ![regexp {^BUFx(\d+)f?_(ASAP7_75t_\w+)$} $master -> size vt] } {
    return ""
  }
  set found ""
  set found_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if { ![regexp "^BUFx(\\d+)f?_${vt}\$" $name -> candidate_size] || $candidate_size <= $size } {
        continue
      }
      if { [get_lib_cells -quiet */$name] eq "" || [dont_use $name] } {
        continue
      }
      if { $found eq "" || $candidate_size < $found_size ||
           ($candidate_size == $found_size && [string match BUFx*f_* $found]) } {
        set found $name
        set found_size $candidate_size
      }
    }
  }
  return $found
}

sta::worst_slack_cmd max
set leaf_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { ![$net isSpecial] && $driver ne "NULL" && [is_clock_iterm $driver] &&
       [sink_slew $net $slow_scene] >= 0 } {
    lappend leaf_nets $net
  }
}

set clock_resized [dict create]
set over {}
while { 1 } {
  sta::worst_slack_cmd max
  set over {}
  set changed 0
  foreach net $leaf_nets {
    set slew [sink_slew $net $slow_scene]
    if { $slew <= $clock_slew_limit } {
      continue
    }
    lappend over $net
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    set stronger [stronger_buffer $master]
    if { $stronger eq "" } {
      continue
    }
    replace_cell [[sta::find_pin [[$net getFirstOutput] getName]] instance] $stronger
    utl::info FLW 953 [format "clock net %s: %.1f ps at its sinks, %s from %s to %s" \
      [$net getName] $slew [$driver getName] $master $stronger]
    dict set clock_resized [$driver getName] $stronger
    incr changed
  }
  if { $changed == 0 } {
    break
  }
}
foreach net $over {
  set driver [[$net getFirstOutput] getInst]
  utl::warn FLW 954 [format "clock net %s stays at %.1f ps at its sinks, driven by %s (%s)" \
    [$net getName] [sink_slew $net $slow_scene] [$driver getName] [[$driver getMaster] getName]]
}
utl::info FLW 954 [format "clock leaves over %.0f ps at the slow corner: %d buffers sized up, %d of %d leaf nets still over" \
  $clock_slew_limit [dict size $clock_resized] [llength $over] [llength $leaf_nets]]

# A leaf that stays over the limit once its buffer is sized up reaches its
# far sinks by a long detour, and the wire sets their slew (in R5 a leaf of
# clknet_leaf_11_u_stats.low_clk read 93 ps at five sinks 20 um away and
# 33 ps at the others). Those sinks get a buffer of their own amid them,
# fed from the leaf buffer's input, and their nets are routed again.
proc pin_slew { iterm scene } {
  set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
  set worst 0.0
  foreach edge {rise fall} {
    set worst [expr { max($worst, [$vertex slew_scenes_string $edge [list $scene] max 0 3]) }]
  }
  return $worst
}

# A leaf clock gate is split by a copy of itself on the same clock and
# enables, since a buffer from its clock input would drop the gating.
set split_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set split_leaves 0
foreach net $over {
  set driver [[$net getFirstOutput] getInst]
  set gate [string match ICG* [[$driver getMaster] getName]]
  set source [[$driver findITerm [expr { $gate ? "CLK" : "A" }]] getNet]
  set far {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [pin_slew $iterm $slow_scene] > $clock_slew_limit } {
      lappend far $iterm
    }
  }
  if { $source eq "NULL" || [llength $far] == 0 } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set name [$driver getName]_split
  set buffer [odb::dbInst_create $block [expr { $gate ? [$driver getMaster] : $split_master }] $name]
  $buffer setLocation [expr { round($sum_x / [llength $far]) }] [expr { round($sum_y / [llength $far]) }]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  set split_net [odb::dbNet_create $block ${name}_net]
  $split_net setSigType CLOCK
  if { $gate } {
    foreach pin {ENA SE} {
      [$buffer findITerm $pin] connect [[$driver findITerm $pin] getNet]
    }
    [$buffer findITerm CLK] connect $source
    [$buffer findITerm GCLK] connect $split_net
  } else {
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $split_net
  }
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $split_net
  }
  utl::info FLW 960 [format "clock net %s: %d sinks over %.0f ps moved to %s" \
    [$net getName] [llength $far] $clock_slew_limit $name]
  incr split_leaves
}
utl::info FLW 960 "clock leaves split: $split_leaves"

# On a routed database the resizer buffers along the global routes, which
# the router rebuilds from the guides with pins missing, and the setup
# repair then stops with RSZ-0074. Setup is repaired without new buffers.
set ::env(SETUP_MOVE_SEQUENCE) sizeup,swap
repair_timing_helper -setup

# Hold repair once stopped with RSZ-3009 at a spare flop's scan input,
# while the spare flops were do-not-touch, which left the resizer no load
# to buffer. They are movable from global route on, and a stop is still
# logged, since sign-off judges what hold is left.
if { [catch { repair_timing_helper -hold } message] } {
  utl::warn FLW 959 "hold repair stopped: $message"
}

# Only new and resized cells move. The others are locked for the
# legalizer and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $placement $name] &&
       [lindex [dict get $placement $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set placement_violations [check_placement -verbose]
if { $placement_violations > 0 } {
  utl::error FLW 955 "$placement_violations placement violations after the ECO's legalization"
}

# changed cells
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $placement $name] } {
    lappend added $inst
    continue
  }
  lassign [dict get $placement $name] master x y orient
  if { [[$inst getMaster] getName] ne $master } {
    lappend resized $inst
  }
  if { [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient] } {
    lappend moved $inst
  }
}
set removed [expr { [dict size $placement] - [llength [$block getInsts]] + [llength $added] }]
utl::info FLW 955 "ECO cells: [llength $added] added, [llength $resized] resized\
  ([dict size $clock_resized] of them clock buffers), [llength $moved] moved, $removed removed"

# Nets of changed or moved cells, and nets whose pins changed, lose their
# detailed wires so that the router builds them again.
set reroute [dict create]
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![$net isSpecial] && (![dict exists $connections $name] ||
       [dict get $connections $name] ne [net_pins $net]) } {
    dict set reroute $name $net
  }
}

proc destroy_wire { net } {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
# TXMAC_ECO_REROUTE = all takes the wires off every signal net, and the
# router then builds them all again from the guides of the first global
# route, with those of the changed nets renewed. The kept wires of a dense
# die can leave the router no way round the new cells: in the grade's
# repair stage E8 (371 hold buffers on 1.1's outline) it left 729
# violations, most of them shorts and spacing between two nets on M2 and
# M3, and the count stood still for the last 60 of its 64 iterations and
# through three DRC rounds of up to 570 nets each. The default, changed, routes only the changed nets again.
set reroute_mode [expr { [env_var_exists_and_non_empty TXMAC_ECO_REROUTE] ? \
  $::env(TXMAC_ECO_REROUTE) : "changed" }]
switch $reroute_mode {
  changed {}
  all {
    foreach net [$block getNets] {
      if { ![$net isSpecial] } {
        dict set reroute [$net getName] $net
      }
    }
  }
  default {
    utl::error FLW 956 "TXMAC_ECO_REROUTE: '$reroute_mode' is neither changed nor all"
  }
}
dict for {name net} $reroute {
  destroy_wire $net
}
utl::info FLW 956 "wires removed from [dict size $reroute] nets ($reroute_mode)"

log_cmd global_route -end_incremental

# detailed route, with the arguments of the flow's own stage
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append route_args " -verbose 1"
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
set route_args [concat -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt $route_args]

# The router can stop with DRT-1231 on a pin of a net that kept its wires.
# Those nets lose their wires too, and the route starts again. It names one
# pin a round, and R5's repair stage met one in each of its first two rounds.
# Returns the violations left.
proc route_until_access { route_args } {
  set block [ord::get_db_block]
  set round 1
  while { [catch { tee -variable route_log [list log_cmd detailed_route {*}$route_args] } message] } {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if { ![string match *DRT-1231* $message] || [llength $pins] == 0 || $round >= 12 } {
      utl::error FLW 957 "detailed route failed in round $round: $message"
    }
    foreach {line pin} $pins {
      regexp {^(.*)/([^/]+)$} $pin -> owner term
      if { $owner eq "PIN" } {
        set net [[$block findBTerm $term] getNet]
      } else {
        set inst [$block findInst $owner]
        if { $inst eq "NULL" } {
          set inst [$block findInst [string map {\\ ""} $owner]]
        }
        if { $inst eq "NULL" } {
          set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ ""} $owner]]]
        }
        if { $inst eq "NULL" } {
          utl::error FLW 957 "detailed route round $round: no instance $owner for $pin"
        }
        set net [[$inst findITerm $term] getNet]
      }
      utl::warn FLW 957 "round $round: $pin has no access point, net [$net getName] is routed again"
      destroy_wire $net
    }
    incr round
  }
  if { ![regexp {.*Number of violations = (\d+)} $route_log -> violations] } {
    utl::error FLW 958 "detailed route reported no violation count"
  }
  utl::info FLW 958 "detailed route ended after $round round(s) with $violations violations"
  return $violations
}

set violations [route_until_access $route_args]
source [file join [file dirname [info script]] eco_drc.tcl]
if { $violations > 0 } {
  utl::warn FLW 958 "detailed route left $violations violations, the nets in them are routed again"
  set violations [route_drc_nets $::env(REPORTS_DIR)/5_4_eco_drc.rpt $route_args 3]
}
if { $violations > 0 } {
  utl::warn FLW 958 "detailed route left $violations violations, see 5_4_eco_drc.rpt"
} else {
  utl::info FLW 958 "detailed route clean"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}

if { [env_var_exists_and_non_empty FILL_CELLS] } {
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect

log_cmd write_db $::env(RESULTS_DIR)/5_4_eco.odb

log_cmd extract_corners $::env(RESULTS_DIR)/5_4_eco.odb $::env(OBJECTS_DIR)/5_4_eco.spef
report_eco_timing "after ECO"

# setup on the extracted wires
source [file join [file dirname [info script]] eco_vt.tcl]
if { [swap_setup_vt 5 slow 20] > 0 } {
  report_eco_timing "after the Vt swap"
  log_cmd write_db $::env(RESULTS_DIR)/5_4_eco.odb
}
