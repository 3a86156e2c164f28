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

# A violation that the router leaves, or a signal net without wires, stops the flow.
proc check_routes {stage} {
  global build
  set report [open $build/$stage/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  if {$violations > 0} {
    error "$violations routing violations left in $build/$stage/drc.rpt"
  }

  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    error "[llength $unrouted] nets without wires, such as [lrange $unrouted 0 4]"
  }
  puts "routes checked: no violations, every signal net has wires"
}

# HOLD REPAIR
# The delay cells serve hold repair alone. The platform's don't-use list
# drops them with every xp cell, so they are freed only around it.
proc repair_hold {{margin ""}} {
  if {$margin eq ""} {
    set margin $::env(HOLD_MARGIN)
  }
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $margin
  set_dont_use $::env(HOLD_CELLS)
}

proc save_stage {stage} {
  global design build
  file mkdir $build/$stage
  write_db $build/$stage/$design.odb
  write_def $build/$stage/$design.def
}

# The flops that a chain of a clock port may hold: SCAN_MAX_LENGTH is one
# number for every port, or PORT:BOUND pairs. With no port, the largest bound.
proc scan_max_length {{port ""}} {
  set bound $::env(SCAN_MAX_LENGTH)
  if {[string is integer -strict $bound]} {
    return $bound
  }
  set bounds [dict create {*}[string map {: " "} $bound]]
  if {$port eq ""} {
    return [tcl::mathfunc::max {*}[dict values $bounds]]
  }
  if {![dict exists $bounds $port]} {
    error "SCAN_MAX_LENGTH gives no bound for $port"
  }
  return [dict get $bounds $port]
}
