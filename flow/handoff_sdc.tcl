set corners [list $::env(HANDOFF_CORNER)]
source flow/setup.tcl
source flow/worst_slack.tcl
set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)
set work $::env(HANDOFF_WORK)
file mkdir $work

# DESIGN AND PARASITICS
# The constraints pick each domain's reference register from the arrivals
# that they find, so the SPEF is read ahead of them, as sign-off reads it,
# and once more after them, since a load set by the constraints is timed
# wrongly until then. The hand-off SPEF is read, not a new extraction.
read_db $build/$::env(HANDOFF_STAGE)/$design.odb
read_spef -corner $corners $::env(HANDOFF_SPEF)
read_sdc $::env(SDC_FILE)
read_spef -corner $corners $::env(HANDOFF_SPEF)

# Rising arrival of the clock at a pin, early and late, at one corner.
proc clock_arrival {pin corner} {
  global arrivals
  if {[info exists arrivals($pin,$corner)]} {
    return $arrivals($pin,$corner)
  }
  with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin]}
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising clock arrival at $pin at the $corner corner"
  }
  set arrivals($pin,$corner) [list $early $late]
}

# FLOW SLACK
write_slack_table $::env(HANDOFF_FLOW_SLACK) $mode $corners

# PORT DELAYS AS NUMBERS
# OpenSTA counts a port delay with a reference pin from the clock's rising
# arrival at that register, late for -max and early for -min. That arrival
# differs between corners by up to 50 ps, so no one number serves both, and
# each corner gets a file of its own with its own numbers. Each corner is
# written in a session of its own, because with both loaded write_sdc names
# the slow library in every set_driving_cell, which a fast-corner session
# at the chip level cannot read.
write_sdc -no_timestamp $work/${mode}_${corners}_as_read.sdc
set table [open $work/${mode}_${corners}_port_delays.tsv w]
puts $table [join [concat port direction delay budget_ps reference_pin [lmap corner $corners {string cat ${corner}_ps}]] \t]
foreach corner $corners {
  set lines($corner) {}
}
set converted 0
set channel [open $work/${mode}_${corners}_as_read.sdc]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^set_(input|output)_delay} $line]} {
    foreach corner $corners {
      lappend lines($corner) $line
    }
    continue
  }
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
          $line -> command direction budget options pin port]} {
    error "port delay without a reference pin or with several ports: $line"
  }
  if {[regexp {(^| )-(rise|fall|clock_fall|reference_pin)( |$)} $options]} {
    error "port delay by edge, which is not converted: $line"
  }
  if {![regexp {(^| )-(max|min)( |$)} $options -> -> delay]} {
    error "port delay without -max or -min: $line"
  }

  set sign [expr {$direction eq "input" ? 1 : -1}]
  set values {}
  foreach corner $corners {
    set arrival [lindex [clock_arrival $pin $corner] [expr {$delay eq "max" ? 1 : 0}]]
    set value [expr {$budget + $sign * $arrival}]
    lappend values [format %.2f $value]
    lappend lines($corner) [format "%s %.4f %s \[get_ports {%s}\]" $command $value $options $port]
  }
  puts $table [join [concat [list $port $direction $delay $budget $pin] $values] \t]
  incr converted
}
close $channel
close $table
if {$converted == 0} {
  error "no port delay in the constraints of mode $mode"
}

foreach corner $corners {
  set out [open $::env(HANDOFF_SDC_PREFIX)_$corner.sdc.tmp w]
  puts $out "set_units -time ps -capacitance fF"
  puts $out [join $lines($corner) "\n"]
  close $out
}
puts "mode $mode: $converted port delays written as numbers at the $corners corner"
