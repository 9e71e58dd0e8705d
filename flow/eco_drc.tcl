# Violations that the router leaves after the ECO's route. The nets named in
# its report lose their wires and are routed again, up to three rounds, since
# a net that kept its wires can block the router's way around the new cells.
# Each round meets DRT-1231 as the first route does (the grade's repair
# stage stopped on it in its first round).
proc drc_nets { report } {
  set block [ord::get_db_block]
  set nets [dict create]
  set stream [open $report r]
  while { [gets $stream line] >= 0 } {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet [string map {\\ ""} $name]]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] $net
      }
    }
  }
  close $stream
  return $nets
}

proc route_drc_nets { report route_args rounds } {
  for { set round 1 } { $round <= $rounds } { incr round } {
    set nets [drc_nets $report]
    if { [dict size $nets] == 0 } {
      return 0
    }
    global_route -start_incremental
    dict for {name net} $nets {
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    set violations [route_until_access $route_args]
    utl::info FLW 964 "DRC round $round: [dict size $nets] nets routed again, $violations violations left"
    if { $violations == 0 } {
      return 0
    }
  }
  return $violations
}
