set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set flavor $::env(SPARE_FLAVOR)

proc microns {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# KEEP-OUTS
# RAMs with their halo and the channels between them, the core edge with the
# pin windows, and the root fence. A module's footprint must clear all of them.
set clearance [microns $::env(SPARE_CLEARANCE)]
set halo [microns $::env(MACRO_HALO)]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {$halo + $clearance}]
    lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                         [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# Gaps narrower than SPARE_CHANNEL between two RAMs, side by side or
# corner to corner, are routing channels.
set channel [microns $::env(SPARE_CHANNEL)]
set channels {}
set rams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
foreach first $rams {
  foreach second $rams {
    if {$first eq $second} {
      continue
    }
    set gap_left [expr {min([$first xMax], [$second xMax])}]
    set gap_right [expr {max([$first xMin], [$second xMin])}]
    set gap_bottom [expr {min([$first yMax], [$second yMax])}]
    set gap_top [expr {max([$first yMin], [$second yMin])}]
    set gap_x [expr {$gap_right - $gap_left}]
    set gap_y [expr {$gap_top - $gap_bottom}]
    if {$gap_x < $channel && $gap_y < $channel && ($gap_x > 0 || $gap_y > 0)} {
      lappend channels [list [expr {min($gap_left, $gap_right)}] [expr {min($gap_bottom, $gap_top)}] \
                          [expr {max($gap_left, $gap_right)}] [expr {max($gap_bottom, $gap_top)}]]
    }
  }
}
lappend keep_outs {*}$channels

set fence [$block findRegion root_fence]
if {$fence eq "NULL"} {
  error "no fence root_fence around the root unit"
}
set fence_box [lindex [$fence getBoundaries] 0]
set fence_margin [microns $::env(SPARE_FENCE_GAP)]
lappend keep_outs [list [expr {[$fence_box xMin] - $fence_margin}] [expr {[$fence_box yMin] - $fence_margin}] \
                     [expr {[$fence_box xMax] + $fence_margin}] [expr {[$fence_box yMax] + $fence_margin}]]
set inner [list [expr {[$core xMin] + $clearance}] [expr {[$core yMin] + $clearance}] \
             [expr {[$core xMax] - $clearance}] [expr {[$core yMax] - $clearance}]]

# MODULE CONTENTS
proc parse_mix {text flavor} {
  global db
  set mix {}
  foreach entry $text {
    lassign [split $entry :] cell count
    set master [$db findMaster ${cell}_ASAP7_75t_$flavor]
    if {$master eq "NULL" || ![string is integer -strict $count] || $count < 1} {
      error "spare entry $entry names no cell of the library or no count"
    }
    lappend mix $master $count
  }
  return $mix
}
set module_mix [parse_mix $::env(SPARE_MODULE) $flavor]
set cluster_mix [parse_mix $::env(SPARE_CLUSTER) $::env(SPARE_CLUSTER_FLAVOR)]
set tie_low [$db findMaster TIELOx1_ASAP7_75t_$flavor]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_$flavor]

proc mix_width {mix} {
  set width 0
  foreach {master count} $mix {
    incr width [expr {[$master getWidth] * $count}]
  }
  return $width
}
set module_rows $::env(SPARE_ROWS)
set footprint_width [expr {([mix_width $module_mix] + [$tie_low getWidth]) / $module_rows}]
set footprint_height [expr {$module_rows * $row_height}]

proc fits {x y} {
  global keep_outs inner footprint_width footprint_height
  set x1 [expr {$x + $footprint_width}]
  set y1 [expr {$y + $footprint_height}]
  lassign $inner left bottom right top
  if {$x < $left || $y < $bottom || $x1 > $right || $y1 > $top} {
    return 0
  }
  foreach box $keep_outs {
    lassign $box box_left box_bottom box_right box_top
    if {$x < $box_right && $box_left < $x1 && $y < $box_top && $box_bottom < $y1} {
      return 0
    }
  }
  return 1
}

# The nearest free footprint within a reach, searched in rings half a micron apart.
proc nearest_fit {x y reach} {
  set step [microns 0.5]
  if {[fits $x $y]} {
    return [list $x $y]
  }
  for {set ring $step} {$ring <= $reach} {incr ring $step} {
    set best {}
    for {set offset [expr {-$ring}]} {$offset <= $ring} {incr offset $step} {
      foreach {dx dy} [list $offset [expr {-$ring}] $offset $ring [expr {-$ring}] $offset $ring $offset] {
        set candidate_x [expr {$x + $dx}]
        set candidate_y [expr {$y + $dy}]
        if {[fits $candidate_x $candidate_y]} {
          set distance [expr {hypot($dx, $dy)}]
          if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $candidate_x $candidate_y $distance]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 0 1]
    }
  }
  return {}
}

# CELLS
# Each module has a tie-low cell that holds every input of its gates and the
# flop's data input. The flop takes its clock from clk_core and its enable
# from scan_en, so the tree builder balances it and the scan stitch puts it
# on a chain, where it is shifted like any other flop.
set clock_net [[$block findBTerm clk_core] getNet]
set scan_enable [$block findNet scan_en]
$scan_enable setDoNotTouch 0
set spare_count 0
set modules {}

proc place_cell {inst x y} {
  global row_height site_width core
  set row [expr {int(($y - [$core yMin]) / $row_height)}]
  set column [expr {int(($x - [$core xMin]) / $site_width)}]
  $inst setLocation [expr {[$core xMin] + $column * $site_width}] [expr {[$core yMin] + $row * $row_height}]
  $inst setPlacementStatus PLACED
}

proc add_module {name mix x y} {
  global block tie_low clock_net scan_enable spare_count modules footprint_width row_height
  set tie [odb::dbInst_create $block $tie_low ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $low
  $tie setDoNotTouch 1
  place_cell $tie $x $y
  set cursor_x [expr {$x + [$tie_low getWidth]}]
  set cursor_y $y
  incr spare_count
  foreach {master count} $mix {
    set type [string tolower [lindex [split [$master getName] _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      if {$cursor_x + [$master getWidth] > $x + $footprint_width} {
        set cursor_x $x
        set cursor_y [expr {$cursor_y + $row_height}]
      }
      set inst [odb::dbInst_create $block $master ${name}_${type}_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK {
            $iterm connect $clock_net
          }
          SE {
            $iterm connect $scan_enable
          }
          SI {
          }
          default {
            $iterm connect $low
          }
        }
      }
      if {![regexp {^SDF} [$master getName]]} {
        $inst setDoNotTouch 1
      }
      place_cell $inst $cursor_x $cursor_y
      set cursor_x [expr {$cursor_x + [$master getWidth]}]
      incr spare_count
    }
  }
  $low setDoNotTouch 1
  lappend modules [list $name $x $y]
}

# GRID
# Module sites on a square grid over the core. A site that falls on a
# keep-out moves to the nearest free footprint within half a pitch.
set pitch [microns $::env(SPARE_PITCH)]
set reach [microns $::env(SPARE_REACH)]
set grid_index 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set site [nearest_fit [expr {$x - $footprint_width / 2}] [expr {$y - $footprint_height / 2}] [expr {$pitch / 2}]]
    if {$site ne ""} {
      add_module [format "spare_grid%02d" $grid_index] $module_mix {*}$site
      incr grid_index
    }
  }
}

# REACH
# Every register must have a module within the reach. The register furthest
# from any module gets one of its own at the nearest free footprint, until
# none is left out. Registers that placement put inside a RAM channel are
# held to no reach, and are counted apart.
proc in_channel {x y} {
  global channels
  foreach box $channels {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

# Global placement may leave a register over a RAM. It is taken where
# legalization will put it, just outside the halo.
proc over_ram {x y} {
  global rams halo
  foreach box $rams {
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return 1
    }
  }
  return 0
}

proc outside_rams {x y} {
  global core
  set step [microns 0.5]
  if {![over_ram $x $y]} {
    return [list $x $y]
  }
  for {set ring $step} {$ring <= [microns 60]} {incr ring $step} {
    for {set offset [expr {-$ring}]} {$offset <= $ring} {incr offset $step} {
      foreach {dx dy} [list $offset [expr {-$ring}] $offset $ring [expr {-$ring}] $offset $ring $offset] {
        set candidate_x [expr {$x + $dx}]
        set candidate_y [expr {$y + $dy}]
        if {$candidate_x > [$core xMin] && $candidate_x < [$core xMax] && $candidate_y > [$core yMin]
            && $candidate_y < [$core yMax] && ![over_ram $candidate_x $candidate_y]} {
          return [list $candidate_x $candidate_y]
        }
      }
    }
  }
  error "no place outside the RAMs near ($x $y)"
}

set registers {}
set channel_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lassign [outside_rams [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
    if {[in_channel $x $y]} {
      lappend channel_registers [list [$inst getName] $x $y]
    } else {
      lappend registers [list [$inst getName] $x $y]
    }
  }
}

proc module_distance {x y module} {
  global footprint_width footprint_height
  lassign $module name module_x module_y
  return [expr {hypot($x - $module_x - $footprint_width / 2, $y - $module_y - $footprint_height / 2)}]
}

set nearest {}
foreach register $registers {
  lassign $register name x y
  set best ""
  foreach module $modules {
    set distance [module_distance $x $y $module]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  lappend nearest $best
}

set unreachable {}
for {set round 0} {$round < 200} {incr round} {
  set worst -1
  set index 0
  foreach register $registers distance $nearest {
    if {$distance > $reach && [lindex $register 0] ni $unreachable
        && ($worst < 0 || $distance > [lindex $nearest $worst])} {
      set worst $index
    }
    incr index
  }
  if {$worst < 0} {
    break
  }
  lassign [lindex $registers $worst] name x y
  set site [nearest_fit [expr {$x - $footprint_width / 2}] [expr {$y - $footprint_height / 2}] $reach]
  if {$site eq ""} {
    lappend unreachable [format "%s at (%.2f %.2f) um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    break
  }
  add_module [format "spare_grid%02d" $grid_index] $module_mix {*}$site
  incr grid_index
  set module [lindex $modules end]
  set nearest [lmap register $registers distance $nearest {
    expr {min($distance, [module_distance [lindex $register 1] [lindex $register 2] $module])}
  }]
}
set farthest [expr {double([tcl::mathfunc::max {*}$nearest]) / $dbu}]
set channel_farthest 0.0
foreach register $channel_registers {
  foreach module $modules {
    set distance [module_distance [lindex $register 1] [lindex $register 2] $module]
    if {![info exists best] || $distance < $best} {
      set best $distance
    }
  }
  set channel_farthest [expr {max($channel_farthest, double($best) / $dbu)}]
  unset best
}

# ROOT CLUSTER
# Datapath gates on a ring outside the root fence, for a late change of the
# root unit. Sites are spread evenly along the ring and skip keep-outs.
set cluster_count $::env(SPARE_CLUSTER_MODULES)
set gap [microns $::env(SPARE_FENCE_GAP)]
set placed 0
for {set ring 0} {$ring < 4 && $placed < $cluster_count} {incr ring} {
  set offset [expr {$gap + $clearance + $ring * [microns 4.0]}]
  set left [expr {[$fence_box xMin] - $offset - $footprint_width}]
  set bottom [expr {[$fence_box yMin] - $offset - $footprint_height}]
  set right [expr {[$fence_box xMax] + $offset}]
  set top [expr {[$fence_box yMax] + $offset}]
  set width [expr {$right - $left}]
  set height [expr {$top - $bottom}]
  set perimeter [expr {2 * ($width + $height)}]
  set step [expr {$perimeter / (2 * $cluster_count)}]
  for {set along 0} {$along < $perimeter && $placed < $cluster_count} {incr along $step} {
    if {$along < $width} {
      set point [list [expr {$left + $along}] $bottom]
    } elseif {$along < $width + $height} {
      set point [list $right [expr {$bottom + $along - $width}]]
    } elseif {$along < 2 * $width + $height} {
      set point [list [expr {$right - ($along - $width - $height)}] $top]
    } else {
      set point [list $left [expr {$top - ($along - 2 * $width - $height)}]]
    }
    set clash 0
    foreach module $modules {
      lassign $module name module_x module_y
      if {abs([lindex $point 0] - $module_x) < $footprint_width + [microns 1.0]
          && abs([lindex $point 1] - $module_y) < $footprint_height + [microns 1.0]} {
        set clash 1
      }
    }
    if {!$clash && [fits {*}$point]} {
      add_module [format "spare_root%02d" $placed] $cluster_mix {*}$point
      incr placed
    }
  }
}
if {$placed < $cluster_count} {
  error "only $placed of $cluster_count root cluster modules found room beside the fence"
}

$scan_enable setDoNotTouch 1

# REVISION
# Each bit of the ID register's revision field comes from a constant cell of
# its own. A cell of the other value stands beside it, so that a later
# revision rewires the bit in metal. Its output drives a net of its own with
# no load, since a netlist leaves out a cell without connections and would
# then count the cell as new once a revision uses it.
set revision_bits 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_control\.u_revision\.g_bit\[(\d+)\]\.} $name -> bit]} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(LO|HI)} $master -> value]} {
    set other [expr {$value eq "LO" ? $tie_high : $tie_low}]
    set twin_name "spare_revision${bit}_[expr {$value eq "LO" ? "high" : "low"}]"
    set twin [odb::dbInst_create $block $other $twin_name]
    set twin_net [odb::dbNet_create $block ${twin_name}_output]
    [lindex [lmap iterm [$twin getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $twin_net
    $twin_net setDoNotTouch 1
    $twin setDoNotTouch 1
    lassign [$inst getLocation] x y
    place_cell $twin [expr {$x + [[$inst getMaster] getWidth]}] $y
    incr spare_count
    incr revision_bits
  }
}
if {$revision_bits != 8} {
  error "found $revision_bits revision bits with a constant cell, not 8"
}

# REPORT
set report [open $build/place/spares.rpt w]
puts $report [format "%-22s %6d" "spare cells" $spare_count]
puts $report [format "%-22s %6d" "grid modules" $grid_index]
puts $report [format "%-22s %6d" "root cluster modules" $placed]
puts $report [format "%-22s %6d" "registers out of reach" [llength $unreachable]]
puts $report [format "%-22s %9.2f um" "farthest register" $farthest]
puts $report [format "%-22s %6d" "registers in channels" [llength $channel_registers]]
puts $report [format "%-22s %9.2f um" "farthest of those" $channel_farthest]
foreach module $modules {
  lassign $module name x y
  puts $report [format "module %-16s %9.3f %9.3f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report
if {[llength $unreachable] > 0} {
  error "[llength $unreachable] registers have no free footprint for a spare module within reach, such as [lindex $unreachable 0]"
}
puts "spare cells: $spare_count in $grid_index grid modules, $placed root cluster modules and 8 revision cells"
