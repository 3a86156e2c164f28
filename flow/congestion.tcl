set corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
set stage $::env(CONGESTION_STAGE)
load_design $stage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# GUIDES
# The stage's placement is routed again as grt.tcl routes it. Overflow is
# accepted here, so that a congested layout still gets its map.
global_route -verbose -allow_congestion -guide_file $::env(CONGESTION_GUIDES)

# GCELL GRID
set grid [[ord::get_db_block] getGCellGrid]
if {$grid eq "NULL"} {
  error "global_route left no gcell grid in the block"
}
set out [open $::env(CONGESTION_GRID) w]
puts $out "dbu [[ord::get_db_block] getDbUnitsPerMicron]"
puts $out "x [$grid getGridX]"
puts $out "y [$grid getGridY]"
close $out
