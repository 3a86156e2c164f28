set corners {slow fast}
source flow/setup.tcl
source flow/worst_slack.tcl
set ::clock_tree_built 1
load_design final
set eco $build/eco
file mkdir $eco
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# Worst setup and hold slack at each corner, with the endpoints that fail.
proc report_slack {file} {
  global corners
  set out [open $file w]
  puts $out [format "%-6s %-6s %10s %12s %10s" corner check worst_ps tns_ps failing]
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      set worst [worst_slack $corner $delay]
      set tns 0.0
      set failing [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max 0]
      foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
      }
      puts $out [format "%-6s %-6s %10.1f %12.1f %10d" $corner $check $worst $tns [llength $failing]]
    }
  }
  close $out
}

proc load_extraction {spef} {
  global corners
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# BASE
# Places, cells and wire lengths of the signed-off layout, to compare with.
set fill_masters $::env(FILL_CELLS)
set base_cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $fill_masters} {
    dict set base_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] $master]
  }
}
set base_wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  dict set base_wires [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

load_extraction $eco/base.spef
report_slack $eco/base_slack.rpt

# REGISTERS
# Flops by their register names, without escapes or the suffix of synthesis
# ($_DFFE_PP_).
set flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] -> register]} {
    dict set flops $register $inst
  }
}

proc flop {register} {
  global flops
  if {![dict exists $flops $register]} {
    error "no flop for register $register"
  }
  return [dict get $flops $register]
}

# The root loop before the change, remainder to remainder
set root "$::env(ROOT_INSTANCE)."
set remainder_clocks {}
set remainder_data {}
for {set index 0} {$index < 25} {incr index} {
  set name [[flop "${root}remainder\[$index\]"] getName]
  lappend remainder_clocks [get_pins $name/CLK]
  lappend remainder_data [get_pins $name/D]
}
report_checks -path_delay max -from $remainder_clocks -to $remainder_data -fields {slew capacitance fanout} -digits 1 \
  > $eco/base_root.rpt

proc flop_output {register} {
  set net [[[flop $register] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "$register drives no net"
  }
  return $net
}

# Each net whose pins change is kept, so its wires can be removed before
# routing.
set touched [dict create]

proc connect_pin {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# ADDED LOGIC
# Cells of a netlist that synthesis made of the added logic alone. Its ports
# map to nets of the layout, its inner nets and cells are made new with the
# prefix.
proc insert_netlist {file prefix port_nets region} {
  global db block
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp {\massign\M} $text]} {
    error "$file holds assigns, which the ECO does not take"
  }
  set nets $port_nets
  set added {}
  foreach {match master_name inst_name body} [regexp -all -inline {\n\s*(\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    if {$master_name eq "module"} {
      continue
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for $inst_name in $file"
    }
    set inst [odb::dbInst_create $block $master "$prefix[string trim $inst_name _]"]
    foreach {pin_match pin net_name} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      set net_name [string trim $net_name]
      if {[regexp {^\d+'} $net_name]} {
        error "$inst_name/$pin in $file is tied to $net_name"
      }
      if {![dict exists $nets $net_name]} {
        dict set nets $net_name [odb::dbNet_create $block "$prefix[string trim $net_name _]"]
      }
      connect_pin [$inst findITerm $pin] [dict get $nets $net_name]
    }
    if {$region ne ""} {
      $region addInst $inst
    }
    lappend added $inst
  }
  return $added
}

# The fill goes first, so that the new cells find room, and the router
# keeps track of every change from here on.
remove_fillers
global_route -start_incremental

# ROUNDING
set fence [$block findRegion root_fence]
if {$fence eq "NULL"} {
  error "no fence root_fence around the root unit"
}

set port_nets [dict create]
foreach {port register width} {remainder_n remainder 25 divisor_n divisor 26 partial_result_n partial_result 24} {
  for {set index 0} {$index < $width} {incr index} {
    dict set port_nets "$port\[$index\]" [flop_output "$root$register\[$index\]"]
  }
}
dict set port_nets square_root_n [flop_output ${root}square_root]
for {set index 0} {$index < 24} {incr index} {
  dict set port_nets "rounded\[$index\]" [odb::dbNet_create $block "${root}rounded\[$index\]"]
}
set added [insert_netlist $::env(ECO_ROUNDING) ${root}eco_rounding $port_nets $fence]

# The flop behind a net through buffers and inverters, and the parity of
# the inversions on the way, QN included (0 where the net carries the stored
# value), or nothing if no flop's QN drives it.
proc flop_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[regexp {^(INV|BUF)x} [[$inst getMaster] getName] -> kind]} {
      if {$kind eq "INV"} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[[$driver getMTerm] getName] ne "QN"} {
      return {}
    }
    return [list $inst [expr {($inversions + 1) % 2}]]
  }
  return {}
}

# RESULT INPUT
# Walking back from the data pin of result[i] through the gates that feed
# it alone, each pin that reads partial_result[i] reads rounded[i] instead,
# through a new inverter where it read the complement.
set rewired 0
set changed {}
for {set index 0} {$index < 24} {incr index} {
  lappend changed "${root}result\[$index\]"
  set result [flop "${root}result\[$index\]"]
  set reader [flop "${root}partial_result\[$index\]"]
  set rounded [dict get $port_nets "rounded\[$index\]"]
  set queue [list [[[$result findITerm D] getNet] getFirstOutput]]
  set found 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue driver]
    foreach iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set source [flop_source $net]
      if {[llength $source] == 2 && [lindex $source 0] eq $reader} {
        if {[lindex $source 1] == 0} {
          connect_pin $iterm $rounded
        } else {
          set inverted [$block findNet "${root}rounded_n\[$index\]"]
          if {$inverted eq "NULL"} {
            set inverted [odb::dbNet_create $block "${root}rounded_n\[$index\]"]
            set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] \
                            "${root}eco_rounding_inverter\[$index\]"]
            connect_pin [$inverter findITerm A] $rounded
            connect_pin [$inverter findITerm Y] $inverted
            $fence addInst $inverter
            lappend added $inverter
          }
          connect_pin $iterm $inverted
        }
        incr found
        incr rewired
        continue
      }
      set upstream [$net getFirstOutput]
      if {$upstream ne "NULL" && [llength [$net getITerms]] == 2
          && ![regexp {^(SDF|DFF)} [[[$upstream getInst] getMaster] getName]]} {
        lappend queue $upstream
      }
    }
  }
  if {$found == 0} {
    error "no pin before result\[$index\] reads partial_result\[$index\]"
  }
}

# REVISION
# Bit 8 of the read data takes REVISION[0], which is 1, on every read of the
# ID register. The added logic reads the bit ahead of the inverter that
# drives the flop, which saves that inverter's delay on a path with little
# slack, and the inverter is swept.
lappend changed u_control.access_rdata\[8\]
set target [flop u_control.access_rdata\[8\]]
set data_pin [$target findITerm D]
set inverter [[[$data_pin getNet] getFirstOutput] getInst]
if {![string match INV* [[$inverter getMaster] getName]] || [llength [[$data_pin getNet] getITerms]] != 2} {
  error "access_rdata\[8\] is not driven by an inverter of its own"
}
set revision_inverter [$inverter getName]
set port_nets [dict create data_n [[$inverter findITerm A] getNet] \
                 valid_n [flop_output u_registers_core.access_valid] \
                 write_n [flop_output u_registers_core.access_write]]
for {set index 0} {$index < 16} {incr index} {
  dict set port_nets "address_n\[$index\]" [flop_output "u_registers_core.access_address\[$index\]"]
}
set revised [odb::dbNet_create $block u_control.eco_revision_data]
dict set port_nets revised $revised
connect_pin $data_pin $revised
lappend added {*}[insert_netlist $::env(ECO_REVISION) u_control.eco_revision $port_nets ""]

# SWEEP
# Cells whose outputs drive nothing any more go, and so do the cells that
# fed only them.
set queue [dict keys $touched]
while {[llength $queue] > 0} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] > 1} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    set output [$iterm getNet]
    if {[$iterm isOutputSignal] && $output ne "NULL"
        && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set touched [$pin_net getName] 1
    if {[$iterm isInputSignal]} {
      lappend queue [$pin_net getName]
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      dict unset touched [$output getName]
      odb::dbNet_destroy $output
    }
  }
}

# FROZEN EXCEPTION
# Sign-off's ECO configuration includes this file, so the name of the swept
# inverter follows the base layout. Only that one cell is listed, and any
# other cell that the sweep takes fails the frozen check.
if {[$block findInst $revision_inverter] ne "NULL"} {
  error "the inverter $revision_inverter before access_rdata\[8\] was not swept"
}
set frozen_name [string map {\\ ""} $revision_inverter]
if {![regexp {^[^"\\$[:cntrl:]]+$} $frozen_name]} {
  error "the name $frozen_name cannot stand in a sign-off configuration"
}
set out [open $eco/frozen.toml w]
puts $out "# Written by flow/eco.tcl: the inverter that drove access_rdata\[8\] in the base, swept by the ECO."
puts $out "\[frozen\]"
puts $out "except = \[\"$frozen_name\"\]"
close $out

# PLACEMENT
# A new cell starts at the mean place of the cells that it connects to,
# repeated so that chains of new cells spread out, and is then legalized
# with every other cell locked where it is.
set place [dict create]
set start [lindex [$fence getBoundaries] 0]
foreach inst $added {
  dict set place [$inst getName] [list [expr {([$start xMin] + [$start xMax]) / 2}] \
                                      [expr {([$start yMin] + [$start yMax]) / 2}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $place [$neighbour getName]]} {
          lassign [dict get $place [$neighbour getName]] x y
        } else {
          lassign [$neighbour getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set place [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
foreach inst $added {
  $inst setLocation {*}[dict get $place [$inst getName]]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING
# The wires of every net whose pins changed go, and the router takes those
# nets and the new ones.
set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $eco/congestion.rpt
detailed_route -output_drc $eco/drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) {*}$::env(ROUTE_TOOL_ARGS)
set antennas [check_antennas -report_file $eco/antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations, and the kit has no diode cell to repair them"
}
check_routes eco

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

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
load_extraction $eco/$design.spef
report_slack $eco/slack.rpt

set remainder {}
set divisor {}
set partial_result {}
set result {}
foreach {name width} {remainder 25 divisor 26 partial_result 24 result 24} {
  for {set index 0} {$index < $width} {incr index} {
    lappend $name [flop "$root$name\[$index\]"]
  }
}
proc pins_of {insts pin} {
  lmap inst $insts {get_pins [$inst getName]/$pin}
}
set new_path [find_timing_paths -path_delay max -from [pins_of [concat $remainder $divisor] CLK] \
                -to [pins_of $result D] -group_path_count 1]
if {[llength $new_path] == 0} {
  error "no path from remainder or divisor to result"
}
report_checks -path_delay max -from [pins_of [concat $remainder $divisor] CLK] -to [pins_of $result D] \
  -fields {slew capacitance fanout} -digits 1 > $eco/new_path.rpt
report_checks -path_delay min -to [pins_of $result D] -fields {slew capacitance fanout} -digits 1 > $eco/result_hold.rpt
report_checks -path_delay max -from [pins_of $remainder CLK] -to [pins_of $remainder D] \
  -fields {slew capacitance fanout} -digits 1 > $eco/root.rpt
report_checks -path_delay max -to [get_pins [$target getName]/D] -digits 1 > $eco/revision_path.rpt
report_checks -path_delay min -to [get_pins [$target getName]/D] -digits 1 > $eco/revision_hold.rpt
report_design_area > $eco/area.rpt

set now [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $fill_masters} {
    dict set now [$inst getName] [list [$inst getLocation] [$inst getOrient] $master]
  }
}
set cells_added {}
set cells_moved {}
foreach name [dict keys $now] {
  if {![dict exists $base_cells $name]} {
    lappend cells_added $name
  } elseif {[lrange [dict get $base_cells $name] 0 1] ne [lrange [dict get $now $name] 0 1]} {
    lappend cells_moved $name
  }
}
set cells_removed {}
foreach name [dict keys $base_cells] {
  if {![dict exists $now $name]} {
    lappend cells_removed $name
  }
}
set wires_changed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  if {![dict exists $base_wires [$net getName]] || [dict get $base_wires [$net getName]] != $length} {
    incr wires_changed
  }
}
set channel [open $eco/drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

set out [open $eco/eco.rpt w]
puts $out [format "%-28s %8d" "cells added" [llength $cells_added]]
puts $out [format "%-28s %8d" "cells removed" [llength $cells_removed]]
puts $out [format "%-28s %8d" "cells moved" [llength $cells_moved]]
puts $out [format "%-28s %8d" "added plus moved" [expr {[llength $cells_added] + [llength $cells_moved]}]]
puts $out [format "%-28s %8d" "result pins rewired" $rewired]
puts $out [format "%-28s %8d" "nets whose pins changed" $rerouted]
puts $out [format "%-28s %8d" "nets whose wires changed" $wires_changed]
puts $out [format "%-28s %8d" "router violations" $violations]
puts $out [format "%-28s %8.1f" "new path slack (ps)" [get_property [lindex $new_path 0] slack]]
close $out

set out [open $eco/instances.rpt w]
foreach {label names} [list added $cells_added removed $cells_removed moved $cells_moved] {
  foreach name [lsort $names] {
    puts $out "$label [string map {\\ ""} $name]"
  }
}
close $out

set out [open $eco/registers.txt w]
puts $out [join [lsort $changed] "\n"]
close $out
