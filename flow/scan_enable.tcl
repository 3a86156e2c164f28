set block [ord::get_db_block]
set enable_net [$block findNet scan_en]
if {$enable_net eq "NULL"} {
  error "no net scan_en"
}
unset_dont_touch scan_en
unset_path_exceptions -from [get_ports scan_en]

# SINKS
# Every SE pin on scan_en, scan flops and clock gates alike, grouped by the
# fence that holds its cell, since a buffer inside an exclusive fence must
# belong to it.
set groups [dict create]
foreach iterm [$enable_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set region [$inst getRegion]
  set box [$inst getBBox]
  dict lappend groups $region [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                                 [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set sink_count [tcl::mathop::+ {*}[lmap {region sinks} $groups {llength $sinks}]]

# Pins are cut in two along the longer side of their bounding box until each
# part has at most limit pins.
proc cluster {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  set cut [expr {[llength $sorted] / 2}]
  return [concat [cluster [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
            [cluster [lrange $sorted $cut end] $limit]]
}

# A buffer for each part, on the pin nearest the part's centroid, so that
# it lands among placed cells and legalization moves it little.
set buffer_master [[ord::get_db] findMaster $::env(SCAN_EN_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "no cell $::env(SCAN_EN_BUFFER)"
}
set buffer_index 0
proc drive_parts {parts level region} {
  global block buffer_master buffer_index
  set drivers {}
  foreach part $parts {
    set count [llength $part]
    set cx [expr {[tcl::mathop::+ {*}[lmap pin $part {lindex $pin 1}]] / $count}]
    set cy [expr {[tcl::mathop::+ {*}[lmap pin $part {lindex $pin 2}]] / $count}]
    set nearest [lindex [lsort -integer -index 0 \
                           [lmap pin $part {list [expr {abs([lindex $pin 1] - $cx) + abs([lindex $pin 2] - $cy)}] {*}$pin}]] 0]
    lassign $nearest distance pin x y

    # A buffer and its net never share a name, which a Verilog netlist forbids
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_l${level}_$buffer_index"]
    set net [odb::dbNet_create $block "scan_en_l${level}_$buffer_index"]
    [$buffer findITerm Y] connect $net
    foreach sink $part {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    if {$region ne "NULL"} {
      $region addInst $buffer
    }
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr buffer_index
  }
  return $drivers
}

# LEAVES
set drivers {}
dict for {region sinks} $groups {
  lappend drivers {*}[drive_parts [cluster $sinks $::env(SCAN_EN_LEAF_FANOUT)] 0 $region]
}
set leaf_count [llength $drivers]

# TRUNK
# Upper levels take the leaf buffers in parts of SCAN_EN_TRUNK_FANOUT until
# the port net drives no more than that. Trunk buffers join no fence, and
# the legalizer moves one out of it where the nearest pin lies inside.
set level 1
set trunk_count 0
while {[llength $drivers] > $::env(SCAN_EN_TRUNK_FANOUT)} {
  set drivers [drive_parts [cluster $drivers $::env(SCAN_EN_TRUNK_FANOUT)] $level NULL]
  incr trunk_count [llength $drivers]
  incr level
}
foreach driver $drivers {
  [lindex $driver 0] connect $enable_net
}
puts "scan_en tree: $sink_count SE pins, $leaf_count leaf buffers, $trunk_count trunk buffers, $level buffer levels"

# Nets of the tree from the port down, through buffers only, for the
# placement step to hold once repair has fixed their slew.
proc scan_enable_nets {} {
  set nets {}
  set frontier [list [[ord::get_db_block] findNet scan_en]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      lappend nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return $nets
}
