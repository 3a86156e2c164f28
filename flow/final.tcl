set corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
load_design repair

# FILL
# Plain fillers close every row. Decap cells hold M1 shapes that routed
# wires can break spacing to.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage final
