set_thread_count $::env(THREADS)

set design $::env(DESIGN)
set build $::env(BUILD)

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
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

  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  # the platform gives M8 and M9 no resistance, which stops any drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {stage} {
  global design build
  file mkdir $build/$stage
  write_db $build/$stage/$design.odb
  write_def $build/$stage/$design.def
}
