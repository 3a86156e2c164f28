set corners {slow fast}
source flow/setup.tcl
source flow/worst_slack.tcl
set ::clock_tree_built 1
set eco $build/eco

# The spliced layout comes back as DEF, since the router's session never
# held the signed-off database.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $eco/routed.def
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set db [ord::get_db]
set block [ord::get_db_block]
set fill_masters $::env(FILL_CELLS)

# CHECKS
check_routes eco
check_placement
set antennas [check_antennas -report_file $eco/antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations, and the kit has no diode cell to repair them"
}
save_stage eco

# NETLIST
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $eco/$design.v

# REPORTS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco/$design.spef
foreach corner $corners {
  read_spef -corner $corner $eco/$design.spef
}

set out [open $eco/slack.rpt w]
puts $out [format "%-6s %-6s %10s %12s %10s" corner check worst_ps tns_ps failing]
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    set tns 0.0
    set failing [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max 0]
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    puts $out [format "%-6s %-6s %10.1f %12.1f %10d" $corner $check [worst_slack $corner $delay] $tns [llength $failing]]
  }
}
close $out

set flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] -> register]} {
    dict set flops $register $inst
  }
}
proc pins_of {root names pin} {
  global flops
  set pins {}
  foreach {name width} $names {
    for {set index 0} {$index < $width} {incr index} {
      lappend pins [get_pins [[dict get $flops "$root$name\[$index\]"] getName]/$pin]
    }
  }
  return $pins
}
set root "$::env(ROOT_INSTANCE)."
set sources [pins_of $root {remainder 25 divisor 26} CLK]
set results [pins_of $root {result 24} D]
set new_path [find_timing_paths -path_delay max -from $sources -to $results -group_path_count 1]
if {[llength $new_path] == 0} {
  error "no path from remainder or divisor to result"
}
report_checks -path_delay max -from $sources -to $results -fields {slew capacitance fanout} -digits 1 > $eco/new_path.rpt
report_checks -path_delay min -to $results -fields {slew capacitance fanout} -digits 1 > $eco/result_hold.rpt
report_checks -path_delay max -from [pins_of $root {remainder 25} CLK] -to [pins_of $root {remainder 25} D] \
  -fields {slew capacitance fanout} -digits 1 > $eco/root.rpt
set target [get_pins [[dict get $flops u_control.access_rdata\[8\]] getName]/D]
report_checks -path_delay max -to $target -digits 1 > $eco/revision_path.rpt
report_checks -path_delay min -to $target -digits 1 > $eco/revision_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $eco/limits.rpt
report_design_area > $eco/area.rpt

# CHANGES
# Cells and wires against the signed-off layout, as the edit recorded it.
set base_cells [dict create]
set channel [open $eco/base_cells.tsv]
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  dict set base_cells [lindex $fields 0] [lrange $fields 1 end]
}
close $channel
set base_wires [dict create]
set channel [open $eco/base_wires.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name length
  dict set base_wires $name $length
}
close $channel

set now [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $fill_masters} {
    dict set now [$inst getName] [list [$inst getLocation] [$inst getOrient] $master]
  }
}
set cells_added {}
set cells_moved {}
set cells_resized {}
foreach name [dict keys $now] {
  if {![dict exists $base_cells $name]} {
    lappend cells_added $name
    continue
  }
  set base [dict get $base_cells $name]
  set current [dict get $now $name]
  if {[lrange $base 0 1] ne [lrange $current 0 1]} {
    lappend cells_moved $name
  }
  if {[lindex $base 2] ne [lindex $current 2]} {
    lappend cells_resized $name
  }
}
set cells_removed [lmap name [dict keys $base_cells] {expr {[dict exists $now $name] ? [continue] : $name}}]
set wires_changed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  if {![dict exists $base_wires [$net getName]] || [dict get $base_wires [$net getName]] != $length} {
    incr wires_changed
  }
}

set out [open $eco/eco.rpt w]
puts $out [format "%-28s %8d" "cells added" [llength $cells_added]]
puts $out [format "%-28s %8d" "cells removed" [llength $cells_removed]]
puts $out [format "%-28s %8d" "cells moved" [llength $cells_moved]]
puts $out [format "%-28s %8d" "cells resized" [llength $cells_resized]]
puts $out [format "%-28s %8d" "nets whose wires changed" $wires_changed]
puts $out [format "%-28s %8.1f" "new path slack (ps)" [get_property [lindex $new_path 0] slack]]
close $out

set out [open $eco/instances.rpt w]
foreach {label names} [list added $cells_added removed $cells_removed moved $cells_moved resized $cells_resized] {
  foreach name [lsort $names] {
    puts $out "$label [string map {\\ ""} $name]"
  }
}
close $out
