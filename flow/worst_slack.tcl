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
