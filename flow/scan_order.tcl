set corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
load_design cts
file mkdir $build/scan_order
source flow/scan_links.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# CHAINS AS STITCHED
# Each chain is traced from its scan_in port buffer to the next SI pin, and
# from each flop's QN on, to its scan_out port. Placement repair may have
# put buffers or inverter pairs on a link. They are recorded, so that the
# ones left without loads can go.
proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc link_sinks {net} {
  set si_pins {}
  set ports {}
  set repeaters {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net parity
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend ports [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          if {$parity} {
            error "[$inst getName]/SI is fed through an odd number of inverters"
          }
          lappend si_pins $iterm
        } elseif {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend repeaters $inst
          set inverts [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
          lappend next [list [[$inst findITerm Y] getNet] [expr {$parity ^ $inverts}]]
        }
      }
    }
    set frontier $next
  }
  return [list $si_pins $ports $repeaters]
}

set chains {}
set link_buffers {}
set index 0
while {[set in_port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set out_name "scan_out\[$index\]"
  # the port buffer stays, and its output feeds the first flop
  set net [$in_port getNet]
  set port_buffers [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $port_buffers] != 1 || ![string match BUF* [[[lindex $port_buffers 0] getMaster] getName]]} {
    error "scan_in\[$index\] has no single port buffer"
  }
  set head [[[lindex $port_buffers 0] findITerm Y] getNet]
  set net $head
  set flops {}
  while {1} {
    lassign [link_sinks $net] si_sinks port_sinks repeaters
    lappend link_buffers {*}$repeaters
    if {[llength $si_sinks] == 1 && [llength $port_sinks] == 0} {
      set inst [[lindex $si_sinks 0] getInst]
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "[$inst getName] has no QN net"
      }
    } elseif {[llength $si_sinks] == 0 && $port_sinks eq [list $out_name]} {
      break
    } else {
      error "chain $index, after [llength $flops] flops: net [$net getName] reaches [llength $si_sinks] SI pins and ports {$port_sinks}"
    }
    if {[llength $flops] > [scan_max_length]} {
      error "chain $index runs past [scan_max_length] flops"
    }
  }

  # the scan_out port keeps its port buffer, whose input is stitched anew
  set out_net [[$block findBTerm $out_name] getNet]
  set tail ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tail [[$iterm getInst] findITerm A]
    }
  }
  if {$tail eq ""} {
    error "$out_name has no port buffer"
  }
  lappend chains [list $index $flops $head $tail]
  incr index
}
set expected {}
foreach {port count} [string map {: " "} $::env(SCAN_CHAINS)] {
  lappend expected {*}[lrepeat $count $port]
}
if {[llength $chains] != [llength $expected]} {
  error "[llength $chains] chains traced for [llength $expected] in SCAN_CHAINS"
}
set traced [tcl::mathop::+ {*}[lmap chain $chains {llength [lindex $chain 1]}]]
set scan_flops [llength [lmap inst [$block getInsts] {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
if {$traced != $scan_flops} {
  error "$traced flops traced in the chains of $scan_flops scan flops"
}
set link_buffers [lsort -unique $link_buffers]

# CLOCK LEAVES
# A flop's leaf is the net on its clock pin. Arrivals are the fast corner's
# late rising edge at the clock pin, the side that decides scan-link hold.
set flop_clock [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "is_register_clock==1"] {
  with_output_to_variable text {report_arrival -scene fast $pin}
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin]: $text"
  }
  regsub {/CLK$} [get_full_name $pin] "" name
  dict set flop_clock $name [list $clock $late]
}
set pin_leaf [dict create]
set arrival [dict create]
set domain [dict create]
foreach chain $chains {
  foreach inst [lindex $chain 1] {
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $flop_clock $name]} {
      error "no clock arrival for $name"
    }
    lassign [dict get $flop_clock $name] clock late
    dict set pin_leaf $inst [[[$inst findITerm CLK] getNet] getName]
    dict set arrival $inst $late
    dict set domain $inst $clock
  }
}

# TREE PATHS
# A flop's path is the chain of clock nets from its port down to its leaf,
# through buffers, inverters and clock gates.
set net_path [dict create]
proc tree_path {net} {
  global net_path
  set name [$net getName]
  if {[dict exists $net_path $name]} {
    return [dict get $net_path $name]
  }
  set path [list $name]
  if {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net $name has no driver"
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set upper [[$driver findITerm $input] getNet]
    if {$upper eq "NULL"} {
      error "[$driver getName] has no clock input"
    }
    set path [concat [tree_path $upper] $path]
  }
  dict set net_path $name $path
  return $path
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ORDER
# Each domain's flops are walked down its tree. A branch's subtrees are
# taken latest first, so that where a link leaves one subtree for the next,
# it is captured no later than launched. Subtrees whose mean arrivals lie
# within SCAN_ORDER_TOLERANCE of the latest count as equal, and the nearest
# of them comes next. Links then leave a subtree mostly low in the tree,
# where the launch and capture clocks share most of their path. The flops of
# one leaf follow a nearest-neighbour walk.
proc mean_arrival {flops} {
  global arrival
  set sum 0.0
  foreach inst $flops {
    set sum [expr {$sum + [dict get $arrival $inst]}]
  }
  expr {$sum / [llength $flops]}
}

proc walk {flops depth} {
  global flop_path position tolerance
  set here {}
  set branches [dict create]
  foreach inst $flops {
    set path [dict get $flop_path $inst]
    if {[llength $path] == $depth} {
      lappend here $inst
    } else {
      dict lappend branches [lindex $path $depth] $inst
    }
  }
  set groups [lmap {net members} $branches {list [mean_arrival $members] branch $members}]
  if {[llength $here]} {
    lappend groups [list [mean_arrival $here] leaf $here]
  }
  set order {}
  while {[llength $groups]} {
    set latest [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 0}]]
    set best ""
    foreach group $groups {
      if {[lindex $group 0] < $latest - $tolerance} {
        continue
      }
      set reach [tcl::mathfunc::min {*}[lmap inst [lindex $group 2] {distance $position [center $inst]}]]
      if {$best eq "" || $reach < $best_reach} {
        set best $group
        set best_reach $reach
      }
    }
    set groups [lsearch -all -inline -not -exact $groups $best]
    lassign $best mean kind members
    if {$kind eq "branch"} {
      lappend order {*}[walk $members [expr {$depth + 1}]]
      continue
    }
    while {[llength $members]} {
      set nearest [lindex [lsort -integer -index 0 [lmap inst $members {list [distance $position [center $inst]] $inst}]] 0 1]
      lappend order $nearest
      set position [center $nearest]
      set members [lsearch -all -inline -not -exact $members $nearest]
    }
  }
  return $order
}

set flop_path [dict create]
set domain_flops [dict create]
foreach chain $chains {
  foreach inst [lindex $chain 1] {
    dict set flop_path $inst [tree_path [[$inst findITerm CLK] getNet]]
    dict lappend domain_flops [dict get $domain $inst] $inst
  }
}

# CHAINS
# Each domain's walk is cut into its chains, lengths differing by one flop
# at most. The parts go to the domain's scan ports from west to east.
set tolerance $::env(SCAN_ORDER_TOLERANCE)
set ordered {}
foreach {port count} [string map {: " "} $::env(SCAN_CHAINS)] {
  set indexes [lsearch -all -exact $expected $port]
  set position [list 0 0]
  set walked [walk [dict get $domain_flops $port] 0]
  set total [llength $walked]
  set parts {}
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set size [expr {$total / $count + ($part < $total % $count ? 1 : 0)}]
    if {$size > [scan_max_length $port]} {
      error "$total flops of $port need more than $count chains of [scan_max_length $port]"
    }
    set members [lrange $walked $start [expr {$start + $size - 1}]]
    set xs [lmap inst $members {lindex [center $inst] 0}]
    lappend parts [list [expr {[tcl::mathop::+ {*}$xs] / double($size)}] $members]
    incr start $size
  }
  set slots [lsort -real -index 0 [lmap index $indexes {
    set box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] $index
  }]]
  foreach part [lsort -real -index 0 $parts] slot $slots {
    set order [lindex $part 1]
    set index [lindex $slot 1]
    set order [end_off_synchronizer $order "chain $index"]
    lappend ordered [list $index $order]
  }
}
set ordered [lsort -integer -index 0 $ordered]

# UNSTITCH
# Every SI pin and each scan_out port buffer leaves its net. Link repeaters
# left without loads are removed, from the SI side back.
foreach chain $chains {
  lassign $chain index flops head tail
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  $tail disconnect
}
set removed 0
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach buffer $link_buffers {
    set output [[$buffer findITerm Y] getNet]
    set loads [llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$loads == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
      set changed 1
    } else {
      lappend kept $buffer
    }
  }
  set link_buffers $kept
}
puts "scan links: $removed repeaters removed"

# STITCH
# Links that leave a leaf are counted by how many tree levels above the
# capture leaf the two clock paths part.
proc parting {launch capture} {
  global flop_path
  set upper [dict get $flop_path $launch]
  set lower [dict get $flop_path $capture]
  set shared 0
  while {$shared < [llength $upper] && $shared < [llength $lower]
         && [lindex $upper $shared] eq [lindex $lower $shared]} {
    incr shared
  }
  expr {[llength $lower] - $shared}
}

set description [open $build/scan_order/scan_chains.tsv w]
puts $description "chain\tscan_in\tscan_out\tclock\tposition\tinstance\tparity"
set report [open $build/scan_order/scan_order.rpt w]
puts $report [format "%-6s %-11s %6s %6s %6s %6s %6s %6s %6s %8s %10s" \
                chain clock flops leaves across up1 up2 up3+ later wire_um before_um]
set totals [dict create flops 0 leaves 0 across 0 up1 0 up2 0 up3 0 later 0 wire 0.0 before 0.0]
foreach chain $ordered old $chains {
  lassign $chain index order
  lassign $old old_index flops_before head tail
  if {$index != $old_index} {
    error "chain $index is stitched in place of chain $old_index"
  }
  set count [dict create across 0 up1 0 up2 0 up3 0 later 0]
  set net $head
  set port ""
  set position 0
  set wire 0
  set previous ""
  foreach inst $order {
    [$inst findITerm SI] connect $net
    if {$port eq ""} {
      set port [dict get $domain $inst]
      if {$port ne [lindex $expected $index]} {
        error "chain $index runs on $port, not [lindex $expected $index]"
      }
    } elseif {[dict get $domain $inst] ne $port} {
      error "chain $index mixes clocks $port and [dict get $domain $inst]"
    }
    if {$previous ne ""} {
      set wire [expr {$wire + [distance [center $previous] [center $inst]]}]
      set levels [parting $previous $inst]
      if {$levels > 0} {
        dict incr count across
        dict incr count up[expr {min($levels, 3)}]
        if {[dict get $arrival $inst] > [dict get $arrival $previous]} {
          dict incr count later
        }
      }
    }
    puts $description [format "%d\t%s\t%s\t%s\t%d\t%s\t%d" $index "scan_in\[$index\]" "scan_out\[$index\]" \
                         $port $position [string map {\\ ""} [$inst getName]] [expr {$position % 2}]]
    set net [output_net $inst "scan_link_${index}_$position"]
    set previous $inst
    incr position
  }
  puts $description [format "%d\t%s\t%s\t%s\t%d\t%s\t%d" $index "scan_in\[$index\]" "scan_out\[$index\]" \
                       $port $position "scan_out\[$index\]" [expr {$position % 2}]]
  $tail connect $net

  set before 0
  for {set i 1} {$i < [llength $flops_before]} {incr i} {
    set before [expr {$before + [distance [center [lindex $flops_before [expr {$i - 1}]]] [center [lindex $flops_before $i]]]}]
  }
  set leaves [llength [lsort -unique [lmap inst $order {dict get $pin_leaf $inst}]]]
  puts $report [format "%-6d %-11s %6d %6d %6d %6d %6d %6d %6d %8.0f %10.0f" $index $port [llength $order] $leaves \
                  {*}[dict values $count] [expr {double($wire) / $dbu}] [expr {double($before) / $dbu}]]
  dict incr totals flops [llength $order]
  dict incr totals leaves $leaves
  dict for {key value} $count {
    dict incr totals $key $value
  }
  dict set totals wire [expr {[dict get $totals wire] + double($wire) / $dbu}]
  dict set totals before [expr {[dict get $totals before] + double($before) / $dbu}]
}
puts $report [format "%-6s %-11s %6d %6d %6d %6d %6d %6d %6d %8.0f %10.0f" all "" {*}[dict values $totals]]
close $report
close $description

save_stage scan_order
