set_thread_count $::env(THREADS)
set out $::env(ECO_DIR)
set root "$::env(ROOT_INSTANCE)."

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_BASE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# ROOT UNIT FLOPS
set flops [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string first $root $name] != 0} {
    continue
  }
  if {[regexp {^([a-z_]+(\[\d+\])?)\$} [string range $name [string length $root] end] -> bit]} {
    dict set flops $bit $inst
  }
}

proc flop {bit} {
  global flops
  if {![dict exists $flops $bit]} {
    error "no flop for $bit in the root unit"
  }
  return [dict get $flops $bit]
}

proc pins_of {insts pin} {
  lmap inst $insts {get_pins [$inst getName]/$pin}
}

proc bits {name width} {
  set list {}
  for {set index 0} {$index < $width} {incr index} {
    lappend list [flop "$name\[$index\]"]
  }
  return $list
}

set remainder [bits remainder 25]
set divisor [bits divisor 26]
set partial_result [bits partial_result 24]
set result [bits result 24]

# Root unit slacks
proc report_root {file} {
  global remainder divisor partial_result result
  set channel [open $file w]
  set worst [find_timing_paths -path_delay max -path_group clk_core -group_path_count 1]
  puts $channel [format "%-16s %10.1f" clk_core [get_property [lindex $worst 0] slack]]
  foreach {label from to} [list \
      loop [concat $remainder $divisor] $remainder \
      new_path [concat $remainder $divisor] $result \
      partial_result $partial_result $result] {
    set paths [find_timing_paths -path_delay max -from [pins_of $from CLK] -to [pins_of $to D] -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $channel [format "%-16s %10s" $label none]
    } else {
      puts $channel [format "%-16s %10.1f" $label [get_property [lindex $paths 0] slack]]
    }
  }
  close $channel
}

file mkdir $out
estimate_parasitics -placement
report_root $out/before.rpt
report_checks -path_delay max -from [pins_of [concat $remainder $divisor] CLK] -to [pins_of $remainder D] \
  -fields {slew capacitance fanout} -digits 1 > $out/loop_before.rpt

# DELTA NETLIST
set text [read [open $::env(ECO_NETLIST)]]
if {![regexp {module\s+(\w+)} $text -> delta_module]} {
  error "no module in $::env(ECO_NETLIST)"
}
if {[regexp {\massign\M} $text]} {
  error "$::env(ECO_NETLIST) holds assigns, which this script does not take"
}

# Delta ports on the inverted flop outputs
set port_nets [dict create]
foreach {port name width} {remainder_n remainder 25 divisor_n divisor 26 partial_result_n partial_result 24} {
  for {set index 0} {$index < $width} {incr index} {
    dict set port_nets "$port\[$index\]" [[[flop "$name\[$index\]"] findITerm QN] getNet]
  }
}
dict set port_nets square_root_n [[[flop square_root] findITerm QN] getNet]
for {set index 0} {$index < 24} {incr index} {
  set net [odb::dbNet_create $block "${root}rounded\[$index\]"]
  dict set port_nets "rounded\[$index\]" $net
}

set added {}
set region [$block findRegion root_fence]
if {$region eq "NULL"} {
  error "no fence root_fence around the root unit"
}
foreach {match master_name inst_name body} [regexp -all -inline {\n\s*(\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  if {$master_name eq "module"} {
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $inst_name"
  }
  set inst [odb::dbInst_create $block $master "${root}rounding[string trim $inst_name _]"]
  foreach {pin_match pin net_name} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    set net_name [string trim $net_name]
    if {[regexp {^\d+'} $net_name]} {
      error "$inst_name/$pin is tied to $net_name"
    }
    if {![dict exists $port_nets $net_name]} {
      dict set port_nets $net_name [odb::dbNet_create $block "${root}rounding[string trim $net_name _]"]
    }
    [$inst findITerm $pin] connect [dict get $port_nets $net_name]
  }
  $region addInst $inst
  lappend added $inst
}

# RESULT INPUT
# Each pin of the gates that load only result[i] and read partial_result[i]
# through inverters and buffers takes rounded[i] in its place, with the same
# polarity.
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|BUF)x} $master -> kind]} {
      if {$kind eq "INV"} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
      incr inversions
    }
    return [list $inst [expr {$inversions % 2}]]
  }
  return {}
}

set rewired 0
for {set index 0} {$index < 24} {incr index} {
  set flop_inst [lindex $result $index]
  set reader [lindex $partial_result $index]
  set rounded_net [dict get $port_nets "rounded\[$index\]"]
  set cone [list [[[$flop_inst findITerm D] getNet] getFirstOutput]]
  set found 0
  while {[llength $cone] > 0} {
    set cone [lassign $cone driver]
    set gate [$driver getInst]
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set source [source_of $net]
      if {[llength $source] == 2 && [lindex $source 0] eq $reader} {
        if {[lindex $source 1] == 0} {
          $iterm disconnect
          $iterm connect $rounded_net
        } else {
          set inverted [$block findNet "${root}rounded_n\[$index\]"]
          if {$inverted eq "NULL"} {
            set inverted [odb::dbNet_create $block "${root}rounded_n\[$index\]"]
            set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] "${root}rounded_inverter\[$index\]"]
            [$inverter findITerm A] connect $rounded_net
            [$inverter findITerm Y] connect $inverted
            $region addInst $inverter
            lappend added $inverter
          }
          $iterm disconnect
          $iterm connect $inverted
        }
        incr found
        incr rewired
        continue
      }
      # back only through gates that feed this cone alone
      set upstream [$net getFirstOutput]
      if {$upstream ne "NULL" && [llength [$net getITerms]] == 2
          && ![regexp {^(SDF|DFF)} [[[$upstream getInst] getMaster] getName]]} {
        lappend cone $upstream
      }
    }
  }
  if {$found == 0} {
    error "no reader of partial_result\[$index\] found before result\[$index\]"
  }
}

# PLACEMENT
# Each new cell starts at the mean place of the cells that it connects to,
# repeated so that the places spread along the new chains, and legalization
# then finds it a site. Old cells that legalization moves are counted as
# changed by the ECO.
set fence [lindex [$region getBoundaries] 0]
set start [list [expr {([$fence xMin] + [$fence xMax]) / 2}] [expr {([$fence yMin] + [$fence yMax]) / 2}]]
set place [dict create]
foreach inst $added {
  dict set place [$inst getName] $start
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
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    incr moved
  }
}

# REPORTS
estimate_parasitics -placement
report_root $out/after.rpt
report_checks -path_delay max -from [pins_of [concat $remainder $divisor] CLK] -to [pins_of $result D] \
  -fields {slew capacitance fanout} -digits 1 > $out/new_path.rpt
report_checks -path_delay max -from [pins_of [concat $remainder $divisor] CLK] -to [pins_of $remainder D] \
  -fields {slew capacitance fanout} -digits 1 > $out/loop_after.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/paths.rpt
report_design_area > $out/area.rpt

set channel [open $out/eco.rpt w]
puts $channel "module            $delta_module"
puts $channel "cells added       [llength $added]"
puts $channel "pins rewired      $rewired"
puts $channel "old cells moved   $moved"
close $channel

write_db $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
write_verilog $out/$::env(DESIGN).v
