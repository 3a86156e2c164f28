# A hand-off SDC holds one corner's port delays and names that corner's
# library, so its session loads that corner alone, as the chip level will.
set corners {slow fast}
if {[info exists ::env(READBACK_CORNER)]} {
  set corners [list $::env(READBACK_CORNER)]
}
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
# the tree is flagged as built, and pick the reference registers from the
# arrivals that they find. The SPEF is therefore read ahead of them, as
# sign-off reads it, and again after them for the loads that they set.
if {[info exists ::env(READBACK_PROJECT)]} {
  set ::clock_tree_built 1
}
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_DIR)/$::env(DESIGN)_$corner.spef
}
read_sdc $::env(READBACK_SDC)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_DIR)/$::env(DESIGN)_$corner.spef
}

# WORST SLACK
write_slack_table $::env(READBACK_SLACK) $mode $corners
