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

set out [open $eco/base_cells.tsv w]
dict for {name place} $base_cells {
  puts $out [join [list $name {*}$place] "\t"]
}
close $out
set out [open $eco/base_wires.tsv w]
dict for {name length} $base_wires {
  puts $out "$name\t$length"
}
close $out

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
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched [$net getName] 1
}

proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SPARES
# A spare is free while its output is open and every input sits on its
# module's tie-low net.
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(grid|root)\d+_} $name] || [string match *_tie $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master]} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set open 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free $master $inst
  }
}
set free_before [dict create]
dict for {master insts} $free {
  dict set free_before $master [llength $insts]
}

# ADDED LOGIC
# Gates of a netlist that synthesis made of the change alone, from the spare
# types only. Its ports map to nets of the layout, its inner nets are made
# new with the prefix.
proc read_netlist {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp {\massign\M} $text]} {
    error "$file holds assigns, which the ECO does not take"
  }
  set gates {}
  foreach {match master_name inst_name body} [regexp -all -inline {\n\s*(\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    if {$master_name eq "module"} {
      continue
    }
    set pins {}
    foreach {pin_match pin net_name} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      set net_name [string trim $net_name]
      if {[regexp {^\d+'} $net_name]} {
        error "$inst_name/$pin in $file is tied to $net_name"
      }
      lappend pins $pin $net_name
    }
    lappend gates [list $master_name [string trim $inst_name _] $pins]
  }
  return $gates
}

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
set gates [read_netlist $::env(ECO_ROUNDING)]

# The flop behind a net through buffers, hold delay cells and inverters, and the parity of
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
    if {[regexp {^(INV|CKINVDC|BUF|HB[0-9])x} [[$inst getMaster] getName] -> kind]} {
      if {$kind in {INV CKINVDC}} {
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
# it alone, each pin that reads partial_result[i] is to read rounded[i]
# instead, through a spare inverter where it read the complement.
set readers {}
set inverters [dict create]
set changed {}
for {set index 0} {$index < 24} {incr index} {
  lappend changed "${root}result\[$index\]"
  set result [flop "${root}result\[$index\]"]
  set reader [flop "${root}partial_result\[$index\]"]
  set queue [list [[[$result findITerm D] getNet] getFirstOutput]]
  set found 0
  set visited [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue driver]
    if {[dict exists $visited [$driver getInst]]} {
      continue
    }
    dict set visited [$driver getInst] 1
    foreach iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set source [flop_source $net]
      if {[llength $source] == 2 && [lindex $source 0] eq $reader} {
        set polarity [lindex $source 1]
        lappend readers [list $index $iterm $polarity]
        if {$polarity == 1 && ![dict exists $inverters $index]} {
          dict set inverters $index 1
          lappend gates [list INVx1_ASAP7_75t_$::env(SPARE_CLUSTER_FLAVOR) rounding_inverter$index [list A "rounded\[$index\]" Y "rounded_n\[$index\]"]]
        }
        incr found
        continue
      }
      # a net that only this gate reads, on one pin or several
      set upstream [$net getFirstOutput]
      set other_readers [lmap load [$net getITerms] {
        expr {[$load isInputSignal] && [$load getInst] ne [$driver getInst] ? $load : [continue]}
      }]
      if {$upstream ne "NULL" && [llength $other_readers] == 0 && [$net getBTerms] eq ""
          && ![regexp {^(SDF|DFF)} [[[$upstream getInst] getMaster] getName]]} {
        lappend queue $upstream
      }
    }
  }
  if {$found == 0} {
    error "no pin before result\[$index\] reads partial_result\[$index\]"
  }
}

# ASSIGNMENT
# Each gate wants the mean place of the pins it connects to, found over
# repeated rounds with the layout's flops and result gates fixed. Gate and spare pairs are then
# taken in order of the Manhattan distance from that place to the spare,
# nearest first, each gate and spare once.
set fixed [dict create]
dict for {port net} $port_nets {
  dict set fixed $port [list [pin_place [$net getFirstOutput]]]
}
foreach entry $readers {
  lassign $entry index iterm polarity
  dict lappend fixed [expr {$polarity ? "rounded_n\[$index\]" : "rounded\[$index\]"}] [pin_place $iterm]
}
set start [lindex [$fence getBoundaries] 0]
set want [dict create]
foreach gate $gates {
  dict set want [lindex $gate 1] [list [expr {([$start xMin] + [$start xMax]) / 2}] [expr {([$start yMin] + [$start yMax]) / 2}]]
}
set net_gates [dict create]
foreach gate $gates {
  foreach {pin net_name} [lindex $gate 2] {
    dict lappend net_gates $net_name [lindex $gate 1]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach gate $gates {
    set name [lindex $gate 1]
    set points {}
    foreach {pin net_name} [lindex $gate 2] {
      if {[dict exists $fixed $net_name]} {
        lappend points {*}[dict get $fixed $net_name]
      }
      foreach other [dict get $net_gates $net_name] {
        if {$other ne $name} {
          lappend points [dict get $want $other]
        }
      }
    }
    if {[llength $points] > 0} {
      set sum_x 0.0
      set sum_y 0.0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      dict set want $name [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
    }
  }
}

set pairs {}
foreach gate $gates {
  lassign $gate master name
  # A spare of the same cell in another threshold flavor serves too, unless
  # ECO_ANY_FLAVOR is 0.
  set candidates {}
  regexp {^(.*_ASAP7_75t_)} $master -> stem
  set wanted [expr {$::env(ECO_ANY_FLAVOR) ? "$stem*" : $master}]
  dict for {spare_master spares} $free {
    if {[string match $wanted $spare_master]} {
      lappend candidates {*}$spares
    }
  }
  if {[llength $candidates] == 0} {
    error "no spare $master for gate $name"
  }
  lassign [dict get $want $name] want_x want_y
  foreach spare $candidates {
    set box [$spare getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend pairs [list [expr {abs($x - $want_x) + abs($y - $want_y)}] $name $spare]
  }
}
set assigned [dict create]
set taken [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance name spare
  if {[dict exists $assigned $name] || [dict exists $taken $spare]} {
    continue
  }
  dict set assigned $name [list $spare $distance]
  dict set taken $spare 1
}
foreach gate $gates {
  if {![dict exists $assigned [lindex $gate 1]]} {
    error "too few spares of [lindex $gate 0] for the change"
  }
}

# REWIRING
# Inner nets of the change are made new; the spares' inputs leave their tie
# nets for the change's nets.
set prefix ${root}eco_rounding
set nets $port_nets
for {set index 0} {$index < 24} {incr index} {
  dict set nets "rounded\[$index\]" [odb::dbNet_create $block "${root}rounded\[$index\]"]
  if {[dict exists $inverters $index]} {
    dict set nets "rounded_n\[$index\]" [odb::dbNet_create $block "${root}rounded_n\[$index\]"]
  }
}
# ECO_NEW_CELL=1 makes the variant that the frozen check must refuse: the
# first gate goes into a new cell, placed on the run of fill cells nearest
# its spare, which is left as it was.
set new_cell [expr {[info exists ::env(ECO_NEW_CELL)] && $::env(ECO_NEW_CELL)}]
set used {}
foreach gate $gates {
  lassign $gate master name pins
  lassign [dict get $assigned $name] spare distance
  if {$new_cell} {
    set cell_master [$db findMaster $master]
    lassign [$spare getLocation] spare_x spare_y
    set fills {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in $fill_masters && [lindex [$inst getLocation] 1] == $spare_y} {
        lappend fills [list [lindex [$inst getLocation] 0] $inst]
      }
    }
    set best {}
    set run {}
    foreach entry [lsort -integer -index 0 $fills] {
      lassign $entry x inst
      if {[llength $run] > 0} {
        lassign [lindex $run end] last_x last_inst
        if {$last_x + [[$last_inst getMaster] getWidth] != $x} {
          set run {}
        }
      }
      lappend run $entry
      set width [expr {$x + [[$inst getMaster] getWidth] - [lindex $run 0 0]}]
      while {$width - [[[lindex $run 0 1] getMaster] getWidth] >= [$cell_master getWidth]} {
        set width [expr {$width - [[[lindex $run 0 1] getMaster] getWidth]}]
        set run [lrange $run 1 end]
      }
      if {$width >= [$cell_master getWidth]
          && ($best eq "" || abs([lindex $run 0 0] - $spare_x) < abs([lindex $best 0 0] - $spare_x))} {
        set best $run
      }
    }
    if {$best eq ""} {
      error "no run of fill cells beside [$spare getName] holds a $master"
    }
    set location [list [lindex $best 0 0] $spare_y]
    set orient [[lindex $best 0 1] getOrient]
    foreach entry $best {
      odb::dbInst_destroy [lindex $entry 1]
    }
    set spare [odb::dbInst_create $block $cell_master ${prefix}_new_cell]
    $spare setOrient $orient
    $spare setLocation {*}$location
    $spare setPlacementStatus PLACED
    global_connect
    set new_cell 0
  }
  $spare setDoNotTouch 0
  foreach {pin net_name} $pins {
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block "$prefix[string trim $net_name _]"]
    }
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    connect_pin $iterm [dict get $nets $net_name]
  }
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_low [[$iterm getNet] getName]]} {
      error "[$spare getName]/[[$iterm getMTerm] getName] is left on its tie net"
    }
  }
  $spare setDoNotTouch 1
  lappend used [list $name [$spare getName] [[$spare getMaster] getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
}
set rewired 0
foreach entry $readers {
  lassign $entry index iterm polarity
  connect_pin $iterm [dict get $nets [expr {$polarity ? "rounded_n\[$index\]" : "rounded\[$index\]"}]]
  incr rewired
}

# REVISION
# Each revision bit whose constant differs from ECO_REVISION moves its
# readers to the spare constant cell of the other value beside it.
lappend changed u_control.access_rdata\[8\]
set flipped {}
for {set bit 0} {$bit < 8} {incr bit} {
  set value [expr {($::env(ECO_REVISION) >> $bit) & 1}]
  set tie ""
  foreach inst [$block getInsts] {
    if {[regexp "^u_control\\.u_revision\\.g_bit\\\[$bit\\\]\\..*" [string map {\\ ""} [$inst getName]]]
        && [regexp {^TIE(LO|HI)} [[$inst getMaster] getName] -> kind]} {
      set tie $inst
      break
    }
  }
  if {$tie eq ""} {
    error "no constant cell for revision bit $bit"
  }
  if {($kind eq "HI") == $value} {
    continue
  }
  set twin [$block findInst "spare_revision${bit}_[expr {$value ? "high" : "low"}]"]
  if {$twin eq "NULL"} {
    error "no spare constant cell for revision bit $bit"
  }
  set old [[lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  set new [[lindex [lmap iterm [$twin getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {$new eq "NULL"} {
    error "the spare constant cell [$twin getName] drives no net"
  }
  $tie setDoNotTouch 0
  $twin setDoNotTouch 0
  $new setDoNotTouch 0
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getInst] setDoNotTouch 0
      connect_pin $iterm $new
      [$iterm getInst] setDoNotTouch 1
    }
  }
  $tie setDoNotTouch 1
  $twin setDoNotTouch 1
  lappend flipped $bit
}
if {[llength $flipped] == 0} {
  error "ECO_REVISION $::env(ECO_REVISION) equals the base's revision bits"
}

# ROUTING
# Every net whose pins changed loses its wires. The router takes those nets
# alone in a session of its own, with the rest held as they are.
set route_nets {}
foreach net_name [lsort [dict keys $touched]] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend route_nets $net_name
  }
}
set out [open $eco/route_nets.txt w]
puts $out [join $route_nets "\n"]
close $out
write_def $eco/patched.def

set out [open $eco/spares_used.tsv w]
puts $out "gate\tspare\tcell\tdistance_um"
foreach entry $used {
  puts $out [join [list {*}[lrange $entry 0 2] [format %.2f [lindex $entry 3]]] "\t"]
}
close $out

set free_after [dict create]
dict for {master count} $free_before {
  dict set free_after $master $count
}
foreach entry $used {
  dict incr free_after [lindex $entry 2] -1
}
set out [open $eco/edit.rpt w]
puts $out [format "%-28s %8d" "gates from spares" [llength $used]]
puts $out [format "%-28s %8d" "result pins rewired" $rewired]
puts $out [format "%-28s %8s" "revision bits moved" "bit [join $flipped ,]"]
puts $out [format "%-28s %8d" "nets to route" [llength $route_nets]]
puts $out [format "%-24s %6s %6s" cell before after]
dict for {master count} $free_before {
  puts $out [format "%-24s %6d %6d" $master $count [dict get $free_after $master]]
}
close $out

set out [open $eco/registers.txt w]
puts $out [join [lsort $changed] "\n"]
close $out
