# The clock pins of the worst slew and their leaf drivers: master, fanout
# and the spread of the net's cells. Run by openroad -no_init -exit with
# DRIVER_DB set and DRIVER_PINS a list of instance pin names.
proc fail { message } {
  puts "FAIL clock pin driver: $message"
  exit 1
}
if { ![info exists ::env(DRIVER_DB)] || ![file readable $::env(DRIVER_DB)] } {
  fail "no readable database in DRIVER_DB"
}
read_db $::env(DRIVER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name $::env(DRIVER_PINS) {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr { $slash - 1 }]]]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr { $slash - 1 }]]]]
  }
  if { $inst eq "NULL" } {
    fail "no instance for $name"
  }
  set iterm [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
  if { $iterm eq "NULL" } {
    fail "no pin $name"
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    fail "net [$net getName] has no driver"
  }
  set loads [expr { [llength [$net getITerms]] - 1 }]
  set xs {}
  set ys {}
  foreach member [$net getITerms] {
    lassign [[$member getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu) }]
  set height [expr { ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  puts [format "%s: net %s, driver %s (%s), %d loads, cells spread over %.1f x %.1f um" \
    $name [$net getName] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $loads \
    $width $height]
}
