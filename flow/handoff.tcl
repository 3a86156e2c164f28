set view $::env(HANDOFF_VIEW)
if {$view ne "abstract"} {
  set corners [list $view]
}
source flow/setup.tcl
set ::clock_tree_built 1
load_design $::env(HANDOFF_STAGE)
set handoff $::env(HANDOFF_DIR)

if {$view eq "abstract"} {
  # ABSTRACT
  # The signal layers are blocked over the whole die, so that the chip level
  # routes over the block only on M8 and M9 and only between the straps. The
  # obstructions stay in this session and are never saved.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= 1 && $level <= $top_level} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef $handoff/$design.lef

  # NETLIST
  # Fill, decap and tap cells carry no Liberty view and are told apart by
  # their LEF class.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $handoff/$design.v
} else {
  # PARASITICS
  read_spef -corner $view $::env(HANDOFF_SPEF)

  # TIMING MODEL
  write_timing_model -corner $view -library_name ${design}_$view $handoff/${design}_$view.lib
}
