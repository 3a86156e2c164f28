set stage $::env(REPORT_STAGE)
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
load_design $stage
load_parasitics $stage
set block [ord::get_db_block]

# TREE
# Buffers and inverters from the port to the SE pins, level by level.
set cells 0
set pins 0
set depth 0
set inverted 0
set nets [list [list [$block findNet scan_en] 0 0]]
while {[llength $nets]} {
  set next {}
  foreach entry $nets {
    lassign $entry net level parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        incr cells
        set flip [expr {[string match INV* $master] ? 1 - $parity : $parity}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$level + 1}] $flip]
          }
        }
      } else {
        incr pins
        set depth [expr {max($depth, $level)}]
        incr inverted $parity
      }
    }
  }
  set nets $next
}

set out [open $build/$stage/scan_enable_$::env(REPORT_MODE).rpt w]
puts $out "scan_en cells    $cells"
puts $out "scan_en pins     $pins"
puts $out "scan_en depth    $depth"
puts $out "inverted pins    $inverted"
foreach corner $corners {
  set path [find_timing_paths -from [get_ports scan_en] -path_delay max -corner $corner]
  if {[llength $path] == 0} {
    error "no timed path from scan_en at $corner"
  }
  puts $out [format "max-delay slack  %.1f ps at %s" [get_property $path slack] $corner]
}
close $out
