# Setup by threshold voltage on the routed design. The repair above sizes
# cells on estimated wires, and R17's routing cost A0 22 ps of setup that
# the estimate did not show. Here the extracted wires are in, and the
# logic cells of paths under the margin at the slow corner go from LVT to
# SLVT. Both have the same footprint and pins, so no wire and no cell
# moves. Clock cells, flops and clock gates keep their flavor, so that the
# tree's arrivals do not change.
proc slvt_twin { master_name } {
  if { ![regexp {^(.*)_ASAP7_75t_L$} $master_name -> base] } {
    return ""
  }
  if { [regexp {^(SDF|DFF|ICG|DHL|DLL|TIE|FILLER|DECAP|TAP)} $base] } {
    return ""
  }
  return ${base}_ASAP7_75t_SL
}

proc swap_setup_vt { margin_ps corner rounds } {
  set db [ord::get_db]
  set swapped 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set worst [worst_slack -max -corner $corner]
    if { $worst >= $margin_ps } {
      break
    }
    set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 400 \
      -endpoint_path_count 1 -slack_max $margin_ps]
    set insts [dict create]
    foreach path_end $ends {
      foreach pin [[$path_end path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if { $cell eq "" } {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if { [string match clk* [$inst getName]] } {
          continue
        }
        set twin [slvt_twin [[$inst getMaster] getName]]
        if { $twin ne "" } {
          dict set insts [$inst getName] [list $inst $twin]
        }
      }
    }
    if { [dict size $insts] == 0 } {
      break
    }
    dict for {name entry} $insts {
      lassign $entry inst twin
      set master [$db findMaster $twin]
      if { $master ne "NULL" } {
        $inst swapMaster $master
        incr swapped
      }
    }
    utl::info FLW 963 [format "Vt round %d: %d cells to SLVT, worst setup slack was %.1f ps" \
      $round [dict size $insts] $worst]
  }
  return $swapped
}
