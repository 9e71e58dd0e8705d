# The grade drops into 1.1's slot, so its outline is 1.1's as built, not
# sized from this netlist: any other die moves every pin and the supply
# bumps of the drop analysis.
set ::env(DIE_AREA) "0 0 203.040 126.900"
set ::env(CORE_AREA) "3.456 2.160 199.584 124.740"

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# utilization at floorplan, counted as flow/floorplan.tcl counts it
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set instance_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  incr instance_count
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^DFF([HL])QN?(x[0-9]+)_(ASAP7_.*)$} [$master getName] -> edge drive flavor] } {
    set twin [$db findMaster SDF${edge}${drive}_$flavor]
    if { $twin eq "NULL" } {
      set twin [$db findMaster SDF${edge}x1_$flavor]
    }
    set twin_area [expr { double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu }]
    set scan_growth [expr { $scan_growth + $twin_area - $area }]
  }
}
set spare_count [expr { int(ceil(0.025 * $instance_count)) }]
set spare_area [expr { $spare_count * $cell_area / $instance_count }]
set total_area [expr { $cell_area + $scan_growth + $spare_area + $macro_area }]
set utilization [expr { 100.0 * $total_area / (196.128 * 122.580) }]
utl::report [format "outline: 1.1's core 196.128 x 122.580 um, cells %.1f um2, scan swap +%.1f um2, spares %.1f um2, macros %.1f um2" \
  $cell_area $scan_growth $spare_area $macro_area]
utl::report [format "outline: utilization at floorplan %.1f%%" $utilization]
if { $utilization > 50.0 } {
  utl::error FLW 903 [format "utilization at floorplan %.1f%% is over the grade's 50%%" $utilization]
}
