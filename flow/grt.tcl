set corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
load_design cts_repair
file mkdir $build/grt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# GLOBAL ROUTE
# Routing stops with an error while any overflow is left.
global_route -verbose -congestion_report_file $build/grt/congestion.rpt

# REPAIR ON ROUTED ESTIMATES
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/grt/congestion_repaired.rpt

save_stage grt
