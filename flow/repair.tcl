set corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
load_design route
file mkdir $build/repair
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# REPAIR ON EXTRACTED WIRES
# Hold at the RAM inputs reads a few picoseconds worse once the clock and
# data wires are extracted. The last misses are mended here, and only the
# nets that the repair touched are routed again. The margins are those of
# sign-off, held against this stage's own extraction (REPAIR_SETUP_MARGIN,
# REPAIR_HOLD_MARGIN in the settings).
load_parasitics repair
global_route -start_incremental
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
repair_hold $::env(REPAIR_HOLD_MARGIN)

# Delay cells that hold repair puts on a net into several RAMs can break the
# slew limit (four did at four lanes, up to 342 ps against 320).
repair_design
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $build/repair/drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) {*}$::env(ROUTE_TOOL_ARGS)
set antennas [check_antennas -report_file $build/repair/antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations, and the kit has no diode cell to repair them"
}

check_routes repair
save_stage repair
