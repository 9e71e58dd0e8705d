# Scan port buffers and their nets are named without brackets, such as
# scan_in_3_buffer. Databases stitched before flow/scan_stitch.tcl named
# them so carry names like scan_in[3]_buffer, which do not survive the
# SPEF. This renames them in the final database and rewrites its netlist
# and DEF. A database with the new names is left as it is.
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^(scan_(in|out))\[(\d+)\]_buffer$} $name -> port kind index] } {
    $inst rename "${port}_${index}_buffer"
    incr renamed
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [regexp {^(scan_(in|out))\[(\d+)\]_inside$} $name -> port kind index] } {
    $net rename "${port}_${index}_inside"
    incr renamed
  }
}
utl::info FLW 950 "scan port names: $renamed cells and nets renamed"

# the netlist and DEF as the final report writes them
if { $renamed > 0 } {
  write_db $::env(RESULTS_DIR)/6_final.odb
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $::env(RESULTS_DIR)/6_final.def
  write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
}
