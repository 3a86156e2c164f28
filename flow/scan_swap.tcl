source flow/setup.tcl
load_design floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en to drive the scan enables"
}

# The twin keeps the flop's name, size and threshold. SDFH has only QN, as
# DFFHQN has, so every reader stays as it is. SE goes to scan_en now; SI stays
# open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavor]} {
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend left "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $left] > 0} {
  error "[llength $left] flops have no scan twin, such as [lindex $left 0]"
}

global_connect
file mkdir $build/scan
set report [open $build/scan/scan.rpt w]
puts $report "flops swapped     $swapped"
puts $report "scan enable loads [llength [$scan_enable getITerms]]"
close $report

save_stage scan
