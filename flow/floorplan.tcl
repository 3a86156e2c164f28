source flow/setup.tcl
load_design ""

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findMaster $::env(TAP_CELL)] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set halo $::env(MACRO_HALO)

# AREA
# Every flop is counted as the scan cell that will replace it.
set scan_area [expr {double([[$db findMaster $::env(SCAN_CELL)] getArea]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getArea]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flops
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
lassign $::env(DIE_AREA) die_llx die_lly die_urx die_ury
lassign $::env(CORE_AREA) core_llx core_lly core_urx core_ury
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

# Every RAM pin lies on an M4 track only while its RAM stands unflipped on
# the grid that rows and M4 tracks share (2.16 um on this kit). Both core
# edges, and so every RAM flush with one, must be on that grid.
set row_dbu [$site getHeight]
set site_dbu [$site getWidth]
set pitch_dbu [[[$db getTech] findLayer $::env(MACRO_PIN_LAYER)] getPitch]
set common $row_dbu
while {$common % $pitch_dbu} {
  incr common $row_dbu
}
set macro_grid [expr {double($common) / $dbu}]

# The snapshot RAMs stand in tiers flush with the south and north core edges,
# so the core must hold each tier on the row grid and the halos between them.
set tiers $::env(SNAPSHOT_TIERS)
set snapshot_master [$db findMaster fakeram_256x128]
set snapshot_height [expr {double([$snapshot_master getHeight]) / $dbu}]
set tier_rows [expr {ceil($snapshot_height / $row_height) * $row_height}]
set least_height [expr {$tiers * $tier_rows + ($tiers - 1) * 2 * $halo}]

# OUTLINE CHECKS
# The outline was sized once from the netlist at CORE_UTILIZATION and
# CORE_ASPECT. A netlist that no longer fits it that way stops the flow here
# and never moves the die, because the chip steps eight copies of the block
# on a fixed grid. A new outline is a change for the chip as well, and is
# made in DIE_AREA and CORE_AREA.
proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

set failures {}
set margin $::env(CORE_MARGIN)
set insets [list [expr {$core_llx - $die_llx}] [expr {$core_lly - $die_lly}] \
              [expr {$die_urx - $core_urx}] [expr {$die_ury - $core_ury}]]
foreach side {west south east north} inset $insets {
  if {[to_dbu $inset] != [to_dbu $margin]} {
    lappend failures [format "core is %.3f um inside the die on the %s, not %s um" $inset $side $margin]
  }
}

set sites [expr {double([to_dbu $core_width]) / $site_dbu}]
set rows [expr {double([to_dbu $core_height]) / $row_dbu}]
if {[to_dbu $core_width] % $site_dbu} {
  lappend failures [format "core width %.3f um is %.2f sites, not a whole number" $core_width $sites]
}
if {[to_dbu $core_height] % $row_dbu} {
  lappend failures [format "core height %.3f um is %.2f rows, not a whole number" $core_height $rows]
}
foreach edge {lly ury} {
  if {[to_dbu [set core_$edge]] % $common} {
    lappend failures [format "core %s %.3f um is off the %s um grid of rows and M4 tracks" \
                        $edge [set core_$edge] $macro_grid]
  }
}

# Sizing rounded the width up to whole sites and the height to the 2.16 um
# grid, so 3:2 is held to within one step of each.
set aspect [expr {$core_width / $core_height}]
set aspect_slack [expr {($::env(CORE_ASPECT) * $macro_grid + $site_width) / $core_height}]
set aspect_low [expr {$::env(CORE_ASPECT) - $aspect_slack}]
set aspect_high [expr {$::env(CORE_ASPECT) + $aspect_slack}]
if {$aspect < $aspect_low || $aspect > $aspect_high} {
  lappend failures [format "aspect %.4f is outside %.4f to %.4f" $aspect $aspect_low $aspect_high]
}

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set utilization_low [expr {$::env(CORE_UTILIZATION) - $::env(UTILIZATION_TOLERANCE)}]
set utilization_high [expr {$::env(CORE_UTILIZATION) + $::env(UTILIZATION_TOLERANCE)}]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  lappend failures [format "starting utilization %.4f is outside %.4f to %.4f" \
                      $utilization $utilization_low $utilization_high]
}

if {$core_height < $least_height} {
  lappend failures [format "core height %.3f um holds no %d snapshot tiers (%.3f um): the macro arrangement must change" \
                      $core_height $tiers $least_height]
}

file mkdir $build/floorplan
set report [open $build/floorplan/floorplan.rpt w]
puts $report [format "flops             %d" $flops]
puts $report [format "cell area         %.1f um2 (flops as %s)" $cell_area $::env(SCAN_CELL)]
puts $report [format "macro area        %.1f um2" $macro_area]
puts $report [format "die               %.3f x %.3f um" [expr {$die_urx - $die_llx}] [expr {$die_ury - $die_lly}]]
puts $report [format "core              %.3f x %.3f um, %g sites by %g rows" $core_width $core_height $sites $rows]
puts $report [format "utilization       %.4f, %.4f to %.4f allowed" $utilization $utilization_low $utilization_high]
puts $report [format "aspect            %.4f, %.4f to %.4f allowed" $aspect $aspect_low $aspect_high]
puts $report [format "least height      %.3f um for %d snapshot tiers" $least_height $tiers]
foreach failure $failures {
  puts $report "FAIL              $failure"
}
close $report

if {[llength $failures]} {
  error "outline check failed: [join $failures {; }]"
}

initialize_floorplan -site $::env(SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACROS
proc by_name {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command by_name $found]
}

proc place {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)} ] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Every RAM has its pins on its west edge. A facing pair puts the first RAM
# mirrored (pins east) and the second unmirrored (pins west) across a
# channel. No RAM is flipped north to south, which would take its pins off
# the M4 tracks.
proc place_pairs {pairs x y channel} {
  foreach pair $pairs {
    lassign $pair first second
    set width [expr {double([[$first getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    place $first $x $y MY
    set x [expr {$x + $width + $channel}]
    place $second $x $y R0
    set x [expr {$x + $width}]
  }
  return $x
}

# snapshot RAMs: two tiers of facing pairs east of the FIFO strip
set snapshot [instances_of fakeram_256x128]
set per_tier [expr {[llength $snapshot] / $tiers}]
set snapshot_x [expr {$core_llx + $::env(FIFO_STRIP)}]
for {set tier 0} {$tier < $tiers} {incr tier} {
  set pairs {}
  foreach {first second} [lrange $snapshot [expr {$tier * $per_tier}] [expr {($tier + 1) * $per_tier - 1}]] {
    lappend pairs [list $first $second]
  }
  set y [expr {$tier == 0 ? $core_lly : $core_ury - $snapshot_height}]
  set snapshot_end [place_pairs $pairs $snapshot_x $y $::env(SNAPSHOT_CHANNEL)]
}

# accumulator RAMs: each lane's banks as facing pairs (real and imaginary),
# the first half of the lanes, rounded up, on the north edge and the rest on
# the south edge
set lanes $::env(LANES)
set lane_pattern $::env(LANE_PATTERN)
set accumulator_master [$db findMaster fakeregfile_128x64]
set accumulator_width [expr {double([$accumulator_master getWidth]) / $dbu}]
set accumulator_height [expr {double([$accumulator_master getHeight]) / $dbu}]
set lane_pairs [dict create]
foreach inst [instances_of fakeregfile_128x64] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp -indices $lane_pattern $name match index]} {
    error "accumulator RAM $name names no lane"
  }
  set lane [string range $name {*}$index]
  # the bank is told by the indexes that remain once the lane's is cut out
  set rest [string replace $name {*}$match]
  set bank [join [regexp -all -inline {\d+} $rest] .]
  dict lappend lane_pairs $lane $bank $inst
}

set north_lanes [expr {($lanes + 1) / 2}]
set lane_width 0.0
set lane_rams [dict create]
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![dict exists $lane_pairs $lane]} {
    error "lane $lane has no accumulator RAMs"
  }
  set banks [dict create]
  foreach {bank inst} [dict get $lane_pairs $lane] {
    dict lappend banks $bank $inst
  }
  set pairs {}
  foreach bank [lsort -dictionary [dict keys $banks]] {
    set pair [dict get $banks $bank]
    if {[llength $pair] != 2} {
      error "lane $lane bank $bank has [llength $pair] accumulator RAMs, not a real and imaginary pair"
    }
    lappend pairs $pair
  }
  dict set lane_rams $lane $pairs
  set lane_width [expr {[llength $pairs] * (2 * $accumulator_width + $::env(LANE_CHANNEL))}]
}

# The lanes of one edge stand back to back east of the snapshot RAMs, and
# the rest of the edge, up to the east core edge, holds that edge's pins.
# The solver and the root unit are then placed between the lanes and the
# east edge, beside the coefficient RAMs.
set pin_window [dict create]
foreach {side first count} [list north 0 $north_lanes south $north_lanes [expr {$lanes - $north_lanes}]] {
  set span [expr {$core_urx - $snapshot_end}]
  set gap [expr {$span - $count * $lane_width}]
  set gap [expr {floor($gap / $site_width) * $site_width}]
  if {$gap < $::env(PIN_WINDOW)} {
    error [format "%s lanes leave a pin window of %.2f um, under %.2f um" $side $gap $::env(PIN_WINDOW)]
  }
  set y [expr {$side eq "north" ? $core_ury - $accumulator_height : $core_lly}]
  set x $snapshot_end
  for {set lane $first} {$lane < $first + $count} {incr lane} {
    set x [place_pairs [dict get $lane_rams $lane] $x $y $::env(LANE_CHANNEL)]
  }
  dict set pin_window $side [list [expr {$x + $halo}] [expr {$x + $gap - $halo}]]
}

# coefficient RAMs: stacked at the east edge, pins toward the core
set coefficient [instances_of fakeram_32x46]
set coefficient_master [$db findMaster fakeram_32x46]
set coefficient_width [expr {double([$coefficient_master getWidth]) / $dbu}]
set coefficient_height [expr {double([$coefficient_master getHeight]) / $dbu}]
set middle [expr {($core_lly + $core_ury) / 2}]
set coefficient_x [expr {$core_urx - $coefficient_width}]
set pitch [expr {double($pitch_dbu) / $dbu}]
set step [expr {ceil(($coefficient_height + 2 * $halo) / $pitch) * $pitch}]
set y [expr {$middle - [llength $coefficient] * $step / 2 + $halo}]
set y [expr {round($y / $pitch) * $pitch}]
set coefficient_low $y
foreach inst $coefficient {
  place $inst $coefficient_x $y R0
  set y [expr {$y + $step}]
}

# PIN KEEP-OUTS
# Where a RAM's own M4 obstruction stops short of its pin edge, its supply
# stripes lie bare beside the pins, and a via dropped onto a pin breaks
# spacing to them. The cut layer above the pins is blocked from half a track
# outside the pin edge to the obstruction, so those pins are reached on M4
# from outside the RAM.
set pin_layer [[$db getTech] findLayer $::env(MACRO_PIN_LAYER)]
set cut_layer [$pin_layer getUpperLayer]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set obstruction_edge ""
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $pin_layer && ($obstruction_edge eq "" || [$box xMin] < $obstruction_edge)} {
      set obstruction_edge [$box xMin]
    }
  }
  if {$obstruction_edge eq "" || $obstruction_edge == 0} {
    continue
  }
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [odb::Point {*}[$inst getLocation]]
  set strip [odb::Rect [expr {-$pitch_dbu / 2}] 0 $obstruction_edge [$master getHeight]]
  $transform apply $strip
  odb::dbObstruction_create $block $cut_layer [$strip xMin] [$strip yMin] [$strip xMax] [$strip yMax]
}

# ROWS AND TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# PINS
set_io_pin_constraint -pin_names [lmap port [get_ports $::env(PINS_WEST)] {get_name $port}] -region left:*
set east_low [expr {$core_lly + $accumulator_height + $halo}]
set east_high [expr {$coefficient_low - 2 * $halo}]
set_io_pin_constraint -pin_names [lmap port [get_ports $::env(PINS_EAST)] {get_name $port}] \
  -region [format "right:%.3f-%.3f" $east_low $east_high]
lassign [dict get $pin_window north] low high
set_io_pin_constraint -pin_names [lmap port [get_ports $::env(PINS_NORTH)] {get_name $port}] \
  -region [format "top:%.3f-%.3f" $low $high]
lassign [dict get $pin_window south] low high
set_io_pin_constraint -pin_names [lmap port [get_ports $::env(PINS_SOUTH)] {get_name $port}] \
  -region [format "bottom:%.3f-%.3f" $low $high]
place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER)

set report [open $build/floorplan/floorplan.rpt a]
foreach side {north south} {
  lassign [dict get $pin_window $side] low high
  puts $report [format "%-17s %.3f to %.3f um" "$side pins" $low $high]
}
puts $report [format "%-17s %.3f to %.3f um" "east pins" $east_low $east_high]
close $report

save_stage floorplan
