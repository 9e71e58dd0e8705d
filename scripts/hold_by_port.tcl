# Hold buffers on chains that start at an input port, by port bus, in two
# databases of one run (an earlier stage and a later one), and the buffers
# that the later stage added. Run by openroad -no_init -exit with
# HOLD_EARLY_DB and HOLD_LATE_DB set.
proc fail { message } {
  puts "FAIL hold by port: $message"
  exit 1
}
foreach name {HOLD_EARLY_DB HOLD_LATE_DB} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    fail "no readable database in $name"
  }
}

# port bus of each hold buffer that a chain from an input port reaches
proc port_buffers { path } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set result [dict create]
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" } {
      continue
    }
    set bus [regsub {\[\d+\]$} [$bterm getName] ""]
    set pending [list [$bterm getNet]]
    while { [llength $pending] > 0 } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { ![regexp {^hold\d+$} [$inst getName]] || [dict exists $result [$inst getName]] } {
          continue
        }
        dict set result [$inst getName] $bus
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $result
}

set early [port_buffers $::env(HOLD_EARLY_DB)]
set late [port_buffers $::env(HOLD_LATE_DB)]
if { [dict size $late] == 0 } {
  fail "$::env(HOLD_LATE_DB) has no hold buffer on an input port"
}
set buses [lsort -unique [concat [dict values $early] [dict values $late]]]
puts [format "%-20s %8s %8s %8s" "input port" early late added]
foreach bus $buses {
  set count_early [llength [lsearch -all -exact [dict values $early] $bus]]
  set count_late [llength [lsearch -all -exact [dict values $late] $bus]]
  set added 0
  dict for {name port} $late {
    if { $port eq $bus && ![dict exists $early $name] } {
      incr added
    }
  }
  puts [format "%-20s %8d %8d %8d" $bus $count_early $count_late $added]
}
puts [format "%-20s %8d %8d" total [dict size $early] [dict size $late]]
