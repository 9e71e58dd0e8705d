# Writes 3_place_bad.odb beside 3_place.odb with one fault of each kind that
# the flow checks must find. Run through the flow's environment (make run).

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# a macro turned upside down, and another cut off from the power grid
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
set turned [lindex $macros 0]
$turned setPlacementStatus PLACED
$turned setOrient R180
$turned setPlacementStatus LOCKED

set box [[lindex $macros end] getBBox]
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if { [$sbox xMin] < [$box xMax] && [$box xMin] < [$sbox xMax]
         && [$sbox yMin] < [$box yMax] && [$box yMin] < [$sbox yMax] } {
      odb::dbSBox_destroy $sbox
    }
  }
}

# a packet buffer pin moved to the east edge
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm pb_rsp_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr { [$box xMax] - [$box xMin] }]
set height [expr { [$box yMax] - [$box yMin] }]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr { [$die xMax] - $width }] [$die yMin] [$die xMax] \
  [expr { [$die yMin] + $height }]

# a scan chain cut after its first flop
set net [[$block findBTerm {scan_in[0]}] getNet]
foreach iterm [$net getITerms] {
  if { [$iterm isInputSignal] } {
    set inside [[[$iterm getInst] findITerm Y] getNet]
    foreach load [$inside getITerms] {
      if { [[$load getMTerm] getName] eq "SI" } {
        set next [[[$load getInst] findITerm QN] getNet]
        foreach second [$next getITerms] {
          if { [[$second getMTerm] getName] eq "SI" } {
            $second disconnect
          }
        }
      }
    }
  }
}

# every third cell swapped to its SLVT twin, about 33% in all
set db [ord::get_db]
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^(.*_ASAP7_75t_)L$} $name -> stem] && ![$inst isDoNotTouch] && [incr index] % 3 == 0 } {
    set twin [$db findMaster ${stem}SL]
    if { $twin ne "NULL" } {
      $inst swapMaster $twin
    }
  }
}

write_db $::env(RESULTS_DIR)/3_place_bad.odb
