set corners {slow fast}
source flow/setup.tcl
load_design place

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# CLOCK TREES
# The RAM clock pins stay on the clock nets: the tree builder gives them
# leaf buffers of their own inside the register tree and balances them with
# the registers, which the clock check confirms.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none {*}$::env(CTS_TOOL_ARGS)

# TRUNK RULE
# Every clock net that reaches no register or RAM clock pin is a trunk and
# routes at double spacing.
create_ndr -name clock_trunk -spacing *2
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [regexp {^SDF} [$master getName]])} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "clock trunks with the double-spacing rule: $trunks"

save_stage cts
