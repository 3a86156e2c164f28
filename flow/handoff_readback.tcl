set corners {slow fast}
set mode $::env(HANDOFF_MODE)
source flow/worst_slack.tcl

# VIEWS
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN)

# The project constraints count the port budgets from the tree only where
# the tree is flagged as built. The hand-off constraints need no such flag.
if {[info exists ::env(READBACK_PROJECT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(READBACK_SDC)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_DIR)/$::env(DESIGN)_$corner.spef
}

# WORST SLACK
# A hand-off SDC holds one corner's port delays, so only that corner is read.
set reported $corners
if {[info exists ::env(READBACK_CORNER)]} {
  set reported $::env(READBACK_CORNER)
}
write_slack_table $::env(READBACK_SLACK) $mode $reported
