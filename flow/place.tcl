source flow/setup.tcl
load_design pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SCAN ENABLE
# scan_en gets a tree of its own once the flops are placed and stitched, so
# placement neither buffers nor times it until then.
set_dont_touch scan_en
set_false_path -from [get_ports scan_en]

# GLOBAL PLACEMENT
# The lanes are alike, so the placer may put a lane beside another lane's
# RAMs, which then reach it across the die. With LANE_SEED set, each lane's
# cells start in front of its own accumulator RAMs, LANE_SEED um from their
# inner edge; UNIT_SEEDS start other units at a point. Placement then goes
# on from there.
set seeded 0
if {$::env(LANE_SEED) > 0} {
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set offset [expr {round($::env(LANE_SEED) * $dbu)}]
  set lane_boxes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] &&
        [regexp $::env(LANE_PATTERN) [string map {\\ ""} [$inst getName]] match lane]} {
      dict lappend lane_boxes $lane [$inst getBBox]
    }
  }
  set seeds [dict create]
  dict for {lane boxes} $lane_boxes {
    set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + \
                  [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2}]
    set low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set y [expr {$low > $middle ? $low - $offset : $high + $offset}]
    dict set seeds $lane [list $x $y]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] ||
        ![regexp $::env(LANE_PATTERN) [string map {\\ ""} [$inst getName]] match lane] ||
        ![dict exists $seeds $lane]} {
      continue
    }
    lassign [dict get $seeds $lane] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    incr seeded
  }
  puts "lane seeds: $seeded cells of [dict size $seeds] lanes"
}
foreach {prefix x y} [string map {: " "} $::env(UNIT_SEEDS)] {
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] ||
        ![string equal -length [string length $prefix] $prefix [string map {\\ ""} [$inst getName]]]} {
      continue
    }
    $inst setLocation [expr {round($x * $dbu) - [[$inst getMaster] getWidth] / 2}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr count
  }
  puts "unit seed $prefix: $count cells at ($x, $y)"
  incr seeded $count
}
if {$seeded > 0} {
  global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
} else {
  global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
}

# ROOT LOOP
# The root unit goes into an exclusive fence around the place that the first
# placement gave it, sized to ROOT_FENCE_DENSITY of its area, and each of its
# cells is padded to twice its width. That keeps the density around the loop
# well under the 55% that the rounding ECO needs.
set root_prefix "$::env(ROOT_INSTANCE)."
set root_cells {}
set root_area 0.0
set weighted_x 0.0
set weighted_y 0.0
foreach inst [$block getInsts] {
  if {![string equal -length [string length $root_prefix] $root_prefix [string map {\\ ""} [$inst getName]]]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set root_area [expr {$root_area + $area}]
  set weighted_x [expr {$weighted_x + $area * ([$box xMin] + [$box xMax]) / 2.0}]
  set weighted_y [expr {$weighted_y + $area * ([$box yMin] + [$box yMax]) / 2.0}]
  lappend root_cells $inst
}
if {[llength $root_cells] == 0} {
  error "no cells under $::env(ROOT_INSTANCE)"
}

set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set side [expr {sqrt($root_area / $::env(ROOT_FENCE_DENSITY))}]
set fence_width [expr {int(ceil($side / $site_width)) * $site_width}]
set fence_height [expr {int(ceil($side / $row_height)) * $row_height}]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] + int(round(($weighted_x / $root_area - $fence_width / 2.0 - [$core xMin]) / $site_width)) * $site_width}]
set y0 [expr {[$core yMin] + int(round(($weighted_y / $root_area - $fence_height / 2.0 - [$core yMin]) / $row_height)) * $row_height}]
set x0 [expr {max([$core xMin], min($x0, [$core xMax] - $fence_width))}]
set y0 [expr {max([$core yMin], min($y0, [$core yMax] - $fence_height))}]
set x1 [expr {$x0 + $fence_width}]
set y1 [expr {$y0 + $fence_height}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {$x0 < [$box xMax] + $halo && [$box xMin] - $halo < $x1 && $y0 < [$box yMax] + $halo && [$box yMin] - $halo < $y1} {
    error "the fence of $::env(ROOT_INSTANCE) at ($x0 $y0) overlaps [$inst getName]"
  }
}

set region [odb::dbRegion_create $block root_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set padded [dict create]
foreach inst $root_cells {
  $region addInst $inst
  set width [expr {[[$inst getMaster] getWidth] / $site_width}]
  set padding [expr {int(ceil($width / $::env(ROOT_PADDING_DENSITY))) - $width}]
  set left [expr {$padding / 2}]
  dict lappend padded [list $left [expr {$padding - $left}]] [$inst getName]
}
dict for {sides names} $padded {
  lassign $sides left right
  set_placement_padding -instances [get_cells $names] -left $left -right $right
}
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# SPARE CELLS
source flow/spares.tcl

# SCAN CHAINS AND SCAN ENABLE TREE
# The scan port budgets follow the clock of each chain, so the constraints
# are read again once the chains exist.
source flow/scan_stitch.tcl
source flow/scan_enable.tcl
read_sdc $::env(SDC_FILE)

# REPAIR AND LEGALIZATION
buffer_ports
estimate_parasitics -placement
repair_design

# Timing repair restrings a high-fanout tree for slack that it does not need,
# so the scan enable tree keeps the shape that repair_design left.
foreach net [scan_enable_nets] {
  $net setDoNotTouch 1
}
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement

save_stage place
