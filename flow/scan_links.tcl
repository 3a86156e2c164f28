# LINKS
# SDFH has only QN, so each link inverts. A flop whose QN drives nothing
# gets a net of its own for the link.
proc output_net {inst name} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Where a chain would end on a synchronizer's first stage, the last flop
# that is none moves to the end.
proc end_off_synchronizer {order chain} {
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [string match $::env(SCAN_SYNC_FIRST) [string map {\\ ""} [[lindex $order $last] getName]]]} {
    incr last -1
  }
  if {$last < 0} {
    error "$chain holds synchronizer first stages only"
  }
  return [concat [lreplace $order $last $last] [list [lindex $order $last]]]
}
