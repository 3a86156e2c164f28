set corners {slow fast}
source flow/setup.tcl
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set ::clock_tree_built 1
load_design $stage
load_parasitics $stage

# CLOCK ARRIVALS
# The rising arrival at every register and RAM clock pin at each corner,
# early and late, derates included.
set sinks [concat [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "is_register_clock==1"] \
             [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input && is_clock==1"]]
if {[llength $sinks] == 0} {
  error "no register or RAM clock pins"
}
set out [open $build/$stage/clocks_$mode.tsv w]
puts $out "mode\tcorner\tclock\tkind\tpin\tearly\tlate"
foreach corner $corners {
  foreach pin $sinks {
    with_output_to_variable text {report_arrival -scene $corner $pin}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      error "no rising clock arrival at [get_full_name $pin]: $text"
    }
    set kind [expr {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]] ? "ram" : "register"}]
    puts $out [join [list $mode $corner $clock $kind [get_full_name $pin] $early $late] \t]
  }
}
close $out
