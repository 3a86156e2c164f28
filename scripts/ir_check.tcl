# Static drop of VDD and VSS with each RAM at the power that the requirements
# state, fed at the bump points of the sign-off configuration.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IR_DEF)
source $::env(IR_INPUTS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SHEET RESISTANCE
# The platform states resistance per micron at minimum width (kohm/um) and per
# cut (kohm). It gives M8 and M9 none, so they take M7's sheet resistance.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set ohms {}
foreach line [split [read $rc] "\n"] {
  if {[regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    set layer [$tech findLayer $name]
    dict set ohms $name [expr {$value * 1000.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
  } elseif {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    dict set ohms $name [expr {$value * 1000.0}]
  }
}
close $rc
foreach name {M8 M9} {
  dict set ohms $name [dict get $ohms M7]
}
foreach name {V1 V2 V3 V4 V5 V6 V7 V8 M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $ohms $name]} {
    error "no resistance for $name in the platform's setRC.tcl"
  }
  [$tech findLayer $name] setResistance [dict get $ohms $name]
}

# POWER
set annotated 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[info exists instance_power($name)]} {
    psm::set_inst_power $inst [sta::cmd_scene] $instance_power($name)
    incr annotated
  }
}
if {$annotated != [array size instance_power]} {
  error "[expr {[array size instance_power] - $annotated}] instances of the power table are not in the layout"
}

# DROP PER NET
set volts $::env(IR_VOLTS)
set failed 0
foreach net_name [lsort [array names supply_points]] {
  set net [$block findNet $net_name]
  set_pdnsim_net_voltage -net $net_name -voltage [expr {[$net getSigType] eq "POWER" ? $volts : 0}]

  # The bumps replace the block pins as the only feeds, each as a square as
  # wide as the strap that it lands on.
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  foreach point $supply_points($net_name) {
    lassign $point layer_name x y
    set layer [$tech findLayer $layer_name]
    set half [expr {int(round($::env(IR_STRAP_WIDTH) * 500))}]
    set x [expr {int(round($x * 1000))}]
    set y [expr {int(round($y * 1000))}]
    odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM

  analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)/$net_name.voltage.csv
  set worst 0.0
  set csv [open $::env(IR_OUT)/$net_name.voltage.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net_name eq "VSS" ? $voltage : $volts - $voltage}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $csv
  set percent [expr {100.0 * $worst / $volts}]
  set verdict [expr {$percent <= $drop_limit ? "pass" : "fail"}]
  if {$verdict eq "fail"} {
    incr failed
  }
  puts [format "IR %s worst drop %.1f mV, %.2f %% of %.2f V, limit %.1f %%: %s" $net_name [expr {$worst * 1000}] $percent $volts $drop_limit $verdict]
}
if {$failed} {
  error "$failed supply nets over the drop limit"
}
