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
detailed_route -output_drc $out/scratch_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top {*}$route_args

# The report holds one "violation type:" entry for each violation, opens
# included, with the nets and obstructions that it involves on its "srcs:"
# line. An entry that names a routed net counts. The others lie between held
# metal and the blockages that keep new wires at a held net's rule spacing,
# or between pieces of held metal cut for the join pins; both exist in this
# scratch design alone. The spliced layout is checked whole afterwards.
set listed [dict create]
foreach name $names {
  dict set listed [string map {\\ ""} $name] 1
}
set channel [open $out/scratch_drc.rpt]
set text [read $channel]
close $channel
set violations 0
set scratch_only 0
set markers {}
foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
  if {![regexp {srcs:([^\n]*)} $entry -> sources]} {
    error "a violation without sources in $out/scratch_drc.rpt"
  }
  set counted 0
  foreach {match net} [regexp -all -inline {net:(\S+)} $sources] {
    if {[dict exists $listed [string map {\\ ""} $net]]} {
      set counted 1
    }
  }
  if {$counted} {
    incr violations
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
            $entry -> x1 y1 x2 y2 layer]} {
      error "a violation without a box in $out/scratch_drc.rpt"
    }
    lappend markers "$x1 $y1 $x2 $y2 $layer"
  } else {
    incr scratch_only
  }
}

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
set channel [open $out/markers.txt w]
puts -nonewline $channel [join $markers "\n"]
close $channel

set channel [open $out/eco_route.rpt w]
puts $channel [format "%-24s %8d" "nets to route" [llength $names]]
puts $channel [format "%-24s %8d" "nets without wires" [llength $unrouted]]
puts $channel [format "%-24s %8d" "router violations" $violations]
puts $channel [format "%-24s %8d" "scratch-only markers" $scratch_only]
puts $channel [format "%-24s %8d" "wiring faults, reported" $faults]
puts $channel [format "%-24s %8d" "antenna violations" $antennas]
close $channel

if {$violations > 0} {
  error "$violations routing violations on routed nets left in $out/scratch_drc.rpt"
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] listed nets without wires, such as [lrange $unrouted 0 4]"
}
if {$antennas > 0} {
  error "$antennas antenna violations on the routed nets"
}
puts "eco route: [llength $names] nets routed on $bottom to $top, no violations"
