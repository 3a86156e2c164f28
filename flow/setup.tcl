set_thread_count $::env(THREADS)

set design $::env(DESIGN)
set build $::env(BUILD)

# LIBRARIES
# Stages from the clock tree on set corners before sourcing this file, to
# repair and time at the slow and the fast corner together.
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}

# Read the netlist at the first stage and the previous stage's database after
# it, then the constraints, which no database holds.
proc load_design {previous} {
  global design build
  if {$previous eq ""} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_verilog $::env(SYNTH_NETLIST)
    link_design $design
  } else {
    read_db $build/$previous/$design.odb
  }

  # With ::clock_tree_built set, the constraints propagate the clocks and
  # count the port budgets from the tree's mean arrival.
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  # the platform gives M8 and M9 no resistance, which stops any drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::env(DONT_USE_CELLS)
}

# Wires as far as the stage has them: estimates from placement or from the
# global routes, extraction once routed.
proc load_parasitics {stage} {
  switch $stage {
    grt {
      estimate_parasitics -global_routing
    }
    route - repair - final {
      global build design corners
      extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
      write_spef $build/$stage/$design.spef
      foreach corner $corners {
        read_spef -corner $corner $build/$stage/$design.spef
      }
    }
    default {
      estimate_parasitics -placement
    }
  }
}

proc save_stage {stage} {
  global design build
  file mkdir $build/$stage
  write_db $build/$stage/$design.odb
  write_def $build/$stage/$design.def
}
