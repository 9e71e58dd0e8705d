# Run in the flow's environment by flow/views.mk, one openroad session for
# each step and corner.

lassign $::env(VIEWS_STEP) step corner
set design $::env(DESIGN_NAME)
set views [file normalize $::env(VIEWS_DIR)]
file mkdir $views
source $::env(PLATFORM_TCL)

switch $step {
  abstract {
    read_db $::env(VIEWS_ODB)
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
  }

  netlist {
    foreach library $::env(SLOW_LIB_FILES) {
      read_liberty $library
    }
    read_db $::env(VIEWS_ODB)
    source $::env(SCRIPTS_DIR)/util.tcl

    # for timing and simulation, without taps, fillers and decaps
    write_verilog -remove_cells [find_physical_only_masters] $views/$design.v

    # for LVS and power-aware simulation, every cell with its supplies
    write_verilog -include_pwr_gnd $views/${design}_pg.v
  }

  timing {
    # One corner in the session. With several loaded, the fast model gets
    # the slow corner's clock-to-output.
    if { [lsearch -exact $::env(CORNERS) $corner] < 0 } {
      error "VIEWS_STEP: corner '$corner' is not one of $::env(CORNERS)"
    }
    define_corners $corner
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
    read_db $::env(VIEWS_ODB)

    # functional constraints as signed off, with the tree built and
    # scan_en held at 0
    set ::clock_tree_built 1
    unset -nocomplain ::env(TXMAC_SCAN_EN_FREE)

    # The clock ports get no driving cell while the SDC is read, because
    # write_timing_model would count its delay into every arc of the model
    # (8 ps on clk and 27 ps on ring_clk at the slow corner).
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell { args } {
      set data_inputs [all_inputs -no_clocks]
      set ports [lmap port [get_ports [lindex $args end]] {
        if { $port ni $data_inputs } {
          continue
        }
        set port
      }]
      if { [llength $ports] > 0 } {
        sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
      }
    }
    read_sdc $::env(TXMAC_SDC)
    rename set_driving_cell ""
    rename sdc_set_driving_cell set_driving_cell
    set_propagated_clock [all_clocks]

    set spef $views/${design}_$corner.spef
    file delete $spef
    set parasitics $::env(VIEWS_PARASITICS)
    switch $parasitics {
      extracted {
        # ASAP7 has one set of extraction rules, so every corner takes model 0
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef

        # extraction only warns when it finds no wires
        if { ![file exists $spef] } {
          error "no parasitics in $spef: the database has no routed wires"
        }
        read_spef $spef
      }
      placement {
        # early views before routing
        source $::env(SET_RC_TCL)
        estimate_parasitics -placement -spef_file $spef
      }
      default {
        error "VIEWS_PARASITICS: '$parasitics' is neither extracted nor placement"
      }
    }

    write_timing_model -scene $corner -library_name ${design}_$corner \
      $views/${design}_$corner.lib
  }

  default {
    error "VIEWS_STEP: unknown step '$step'"
  }
}
