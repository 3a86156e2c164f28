source flow/setup.tcl
load_design pdn

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SCAN ENABLE
# scan_en gets a tree of its own once the flops are placed and stitched, so
# placement neither buffers nor times it until then.
set_dont_touch scan_en
set_false_path -from [get_ports scan_en]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# ROOT LOOP
# The root unit goes into an exclusive fence around the place that the first
# placement gave it, sized to ROOT_FENCE_DENSITY of its area, and each of its
# cells is padded to twice its width. That keeps the density around the loop
# well under the 55% that the rounding ECO needs.
set dbu [$block getDbUnitsPerMicron]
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
