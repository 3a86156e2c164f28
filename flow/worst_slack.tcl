# Worst slack at one corner over every path group, max (setup) or min (hold)
proc worst_slack {corner delay} {
  set worst ""
  foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no timed paths at the $corner corner"
  }
  return $worst
}

# Table of worst setup and hold slack for one mode, a row per corner and check
proc write_slack_table {file mode corners} {
  set out [open $file w]
  puts $out [format "%-6s %-6s %-6s %10s" mode corner check worst_ps]
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      puts $out [format "%-6s %-6s %-6s %10.2f" $mode $corner $check [worst_slack $corner $delay]]
    }
  }
  close $out
}
