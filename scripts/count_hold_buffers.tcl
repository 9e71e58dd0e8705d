proc fail { message } {
  puts "FAIL hold buffers: $message"
  exit 1
}

source [file join [file dirname [info script]] hold_chains.tcl]

# chains from their first buffer
set classes {macro_input scan_shift between_trees same_tree output_port other}
foreach class $classes {
  set buffer_count($class) 0
  set chain_count($class) 0
}
set other_kinds [dict create]
set pairs [dict create]
set mixed 0
set chain_total 0
dict for {first unused} $hold_buffers {
  if { ![chain_start $first] } {
    continue
  }
  incr chain_total

  # buffers and loads of the chain; the endpoint with the least hold
  # slack decides
  lassign [chain_loads $first] size loads
  lassign [worst_endpoint $first $loads] endpoint kinds
  if { [llength $kinds] > 1 } {
    incr mixed
  }
  lassign $endpoint kind object

  set class ""
  switch $kind {
    macro { set class macro_input }
    scan { set class scan_shift }
    port { set class output_port }
    gate {
      set class other
      set other_kind "clock gate enable"
    }
    data {
      set start [launch_pin [sta::find_pin [[input_iterm $first] getName]]]
      if { $start eq "" } {
        fail "no path reaches [$first getName]"
      }
      set capture_clock [[$object getInst] findITerm CLK]
      if { $capture_clock eq "NULL" } {
        fail "[$object getName] has no clock pin"
      }
      set capture_tree [clock_tree $capture_clock]
      if { [$start is_top_level_port] } {
        set class other
        set other_kind "from input port to $capture_tree"
      } else {
        set launch_tree [clock_tree [sta::sta_to_db_pin $start]]
        if { $launch_tree eq $capture_tree } {
          set class same_tree
        } else {
          set class between_trees
          set pair [list $launch_tree $capture_tree]
          set launch_latency [latency $start]
          set capture_latency [latency [sta::find_pin [$capture_clock getName]]]
          dict update pairs $pair entry {
            if { ![info exists entry] } {
              set entry [dict create buffers 0 chains 0]
            }
            dict incr entry buffers $size
            dict incr entry chains
            foreach corner $::env(CORNERS) {
              dict lappend entry $corner [expr { [dict get $capture_latency $corner] - [dict get $launch_latency $corner] }]
            }
          }
        }
      }
    }
  }
  if { $class eq "" } {
    fail "chain from [$first getName] cannot be classified ($kind)"
  }
  incr buffer_count($class) $size
  incr chain_count($class)
  if { $class eq "other" } {
    dict update other_kinds $other_kind entry {
      if { ![info exists entry] } {
        set entry {0 0}
      }
      lassign $entry buffers chains
      set entry [list [incr buffers $size] [incr chains]]
    }
  }
}

# counts by class
puts [format "hold buffers in %s: %d in %d chains, %d chains reach more than one kind of endpoint" \
  [file tail $::env(ODB_FILE)] [dict size $hold_buffers] $chain_total $mixed]
set counted 0
foreach class $classes {
  puts [format "class %-14s %6d buffers %6d chains" $class $buffer_count($class) $chain_count($class)]
  incr counted $buffer_count($class)
}
dict for {kind entry} $other_kinds {
  puts [format "other %6d buffers %6d chains, %s" {*}$entry $kind]
}
if { $counted != [dict size $hold_buffers] } {
  fail "$counted of [dict size $hold_buffers] buffers classified"
}

# tree pairs, capture minus launch latency at each corner
set ranked {}
dict for {pair entry} $pairs {
  lappend ranked [list [dict get $entry buffers] $pair $entry]
}
foreach item [lsort -integer -decreasing -index 0 $ranked] {
  lassign $item buffers pair entry
  set line [format "trees %s -> %s: %d buffers, %d chains" {*}$pair $buffers [dict get $entry chains]]
  foreach corner $::env(CORNERS) {
    set values [dict get $entry $corner]
    append line [format ", %s %+.1f ps (%+.1f to %+.1f)" $corner \
      [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts $line
}
