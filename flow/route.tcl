set corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
load_design grt
file mkdir $build/route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# DETAILED ROUTE
detailed_route -output_drc $build/route/drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) {*}$::env(ROUTE_TOOL_ARGS)

# ANTENNAS
# The kit's technology LEF states no antenna rules and the kit has no diode
# cell. A violation here would come from new rules, and the flow stops on it.
set antennas [check_antennas -report_file $build/route/antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations, and the kit has no diode cell to repair them"
}

check_routes route
save_stage route
