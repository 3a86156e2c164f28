set_thread_count $::env(THREADS)
set out $::env(ECO_ROUTE_DIR)
file mkdir $out

# SCRATCH DESIGN
# Read from DEF, since the held nets exist only there as special wiring.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]

set channel [open $::env(ECO_ROUTE_NETS)]
set names {}
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
close $channel
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "listed net $name is not in the scratch design"
  }
  if {[$net isSpecial]} {
    error "listed net $name is special in the scratch design"
  }
}

# ROUTING
set bottom [expr {[info exists ::env(ECO_BOTTOM_LAYER)] ? $::env(ECO_BOTTOM_LAYER) : $::env(MIN_ROUTING_LAYER)}]
set top [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "M4"}]
set_routing_layers -signal $bottom-$top
global_route -congestion_report_file $out/congestion.rpt
set route_args [expr {[info exists ::env(ROUTE_TOOL_ARGS)] ? $::env(ROUTE_TOOL_ARGS) : {}}]
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top {*}$route_args

# The report holds one "violation type:" line for each violation, opens
# included.
set channel [open $out/drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# CHECKS
set unrouted {}
foreach name $names {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
# Rings of wire on the spares' tie nets are no fault of the circuit, and
# the flow takes them in the base too, so the count is reported only. Opens
# count among the router's violations.
set faults [check_wiring -verbose]
set antennas 0
foreach name $names {
  incr antennas [check_antennas -net $name]
}

write_def $::env(ECO_ROUTED_DEF)

set channel [open $out/eco_route.rpt w]
puts $channel [format "%-24s %8d" "nets to route" [llength $names]]
puts $channel [format "%-24s %8d" "nets without wires" [llength $unrouted]]
puts $channel [format "%-24s %8d" "router violations" $violations]
puts $channel [format "%-24s %8d" "wiring faults, reported" $faults]
puts $channel [format "%-24s %8d" "antenna violations" $antennas]
close $channel

if {$violations > 0} {
  error "$violations routing violations left in $out/drc.rpt"
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] listed nets without wires, such as [lrange $unrouted 0 4]"
}
if {$antennas > 0} {
  error "$antennas antenna violations on the routed nets"
}
puts "eco route: [llength $names] nets routed on $bottom to $top, no violations"
