set corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
load_design scan_order

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# REPAIR
# Port budgets count from the mean arrival of the tree, which load_design
# reads with the tree in place.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
check_placement

save_stage cts_repair
