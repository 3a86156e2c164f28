set stage $::env(REPORT_STAGE)
# Stages from the clock tree on are timed with propagated clocks at both corners.
if {$stage ni {place}} {
  set corners {slow fast}
  set ::clock_tree_built 1
}
source flow/setup.tcl
load_design $stage
set reports $build/$stage
set block [ord::get_db_block]

# Slack per clock, setup (max) or hold (min), from one path per endpoint,
# the worst corner for each.
proc report_clock_slack {file delay} {
  set out [open $file w]
  puts $out [format "%-12s %10s %12s %10s %10s" clock worst_ps tns_ps failing endpoints]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set paths [find_timing_paths -path_group $clock -path_delay $delay \
                 -group_path_count 1000000 -endpoint_path_count 1]
    set worst ""
    set tns 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      error "no timed paths for clock $clock"
    }
    puts $out [format "%-12s %10.1f %12.1f %10d %10d" $clock $worst $tns $failing [llength $paths]]
  }
  close $out
}

# Instance counts as sign-off takes them (no taps or fill), and the SLVT share.
proc report_instances {file} {
  set counts [dict create macros 0 taps 0 cells 0 flops 0 slvt 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      dict incr counts taps
    } else {
      dict incr counts cells
      if {[regexp {^(DFF|SDF)} $name]} {
        dict incr counts flops
      }
      if {[string match *_SL $name]} {
        dict incr counts slvt
      }
    }
  }
  set out [open $file w]
  puts $out [format "placed instances  %d" [expr {[dict get $counts cells] + [dict get $counts macros]}]]
  puts $out [format "macros            %d" [dict get $counts macros]]
  puts $out [format "standard cells    %d" [dict get $counts cells]]
  puts $out [format "flops             %d" [dict get $counts flops]]
  puts $out [format "taps              %d" [dict get $counts taps]]
  puts $out [format "slvt share        %.1f%%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
  close $out
}

# ROOT LOOP
# the remainder registers of the root unit, by their names without escapes
set root_prefix "$::env(ROOT_INSTANCE)."
set root_remainder {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ ""} $name]
  if {[string equal -length [string length $root_prefix] $root_prefix $plain]
      && [string match $::env(ROOT_REMAINDER) [string range $plain [string length $root_prefix] end]]
      && [regexp {^SDF} [[$inst getMaster] getName]]} {
    lappend root_remainder $name
  }
}
if {[llength $root_remainder] == 0} {
  error "no remainder registers ($::env(ROOT_REMAINDER)) under $::env(ROOT_INSTANCE)"
}

# REPORTS
load_parasitics $stage
report_clock_slack $reports/clocks.rpt max
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $reports/paths.rpt
if {[info exists corners]} {
  report_clock_slack $reports/hold.rpt min
  report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $reports/hold_paths.rpt
}
report_checks -path_delay max -from [lmap name $root_remainder {get_pins $name/CLK}] \
  -to [lmap name $root_remainder {get_pins $name/D}] -fields {slew capacitance fanout} -digits 1 \
  > $reports/root.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_design_area > $reports/area.rpt
report_instances $reports/instances.rpt
report_cell_usage > $reports/cells.rpt
