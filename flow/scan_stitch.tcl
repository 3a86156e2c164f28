source flow/scan_links.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin traces back to,
# through clock gates, buffers and inverters.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set port [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
  if {$port eq ""} {
    error "scan flop [$inst getName] has a clock from no port"
  }
  set box [$inst getBBox]
  dict lappend domain_flops $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PARTITION
# Each domain is cut in two along the longer side of its flops' bounding
# box, again and again, until every part holds one chain. Part sizes are
# fixed first, so chains of one domain differ by one flop at most.
proc bisect {flops sizes} {
  if {[llength $sizes] == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $flops]
  set half [expr {[llength $sizes] / 2}]
  set first_sizes [lrange $sizes 0 [expr {$half - 1}]]
  set cut [tcl::mathop::+ {*}$first_sizes]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $first_sizes] \
            [bisect [lrange $sorted $cut end] [lrange $sizes $half end]]]
}

# ORDER
# A chain runs south through the west half of its part and back north
# through the east half, in bands a few rows high walked back and forth,
# so that both of its ends face the scan ports on the north edge.
proc band_order {flops band direction} {
  set banded [lmap flop $flops {list [expr {[lindex $flop 2] / $band}] {*}$flop}]
  set result {}
  set index 0
  foreach row [lsort -integer -unique $direction [lmap flop $banded {lindex $flop 0}]] {
    set members [lsearch -all -inline -integer -index 0 $banded $row]
    set sense [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer -index 2 $sense $members] {
      lappend result [lrange $flop 1 end]
    }
    incr index
  }
  return $result
}

set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set chains {}
foreach {port count} [string map {: " "} $::env(SCAN_CHAINS)] {
  if {![dict exists $domain_flops $port]} {
    error "no scan flops in clock domain $port"
  }
  set flops [dict get $domain_flops $port]
  set total [llength $flops]
  set sizes {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend sizes [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
  }
  if {[lindex $sizes 0] > [scan_max_length $port]} {
    error "$total flops of $port need more than $count chains of [scan_max_length $port]"
  }

  set parts {}
  foreach part [bisect $flops $sizes] {
    set xs [lmap flop $part {lindex $flop 1}]
    lappend parts [list [tcl::mathop::+ {*}$xs] $part]
  }
  foreach entry [lsort -real -index 0 $parts] {
    set part [lsort -integer -index 1 [lindex $entry 1]]
    set split [expr {([llength $part] + 1) / 2}]
    set order [concat [band_order [lrange $part 0 [expr {$split - 1}]] $band -decreasing] \
                 [band_order [lrange $part $split end] $band -increasing]]
    set order [lmap flop $order {lindex $flop 0}]
    set order [end_off_synchronizer $order "a chain of $port"]
    lappend chains [list $port $order]
  }
}

set scan_ports 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr scan_ports
  }
}
if {$scan_ports != [llength $chains]} {
  error "[llength $chains] chains for $scan_ports scan_in ports"
}

# STITCH
# The scan_out port keeps the buffer that synthesis gave it, now fed from the
# last flop.

file mkdir $build/place
set description [open $build/place/scan_chains.tsv w]
puts $description "chain\tscan_in\tscan_out\tclock\tposition\tinstance\tparity"
set index 0
foreach chain $chains {
  lassign $chain port order
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "no scan ports for chain $index"
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $net
  }
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "[$inst getName] has SI connected before stitching"
    }
    $si connect $net
    # the value that a flop holds is the scan_in bit inverted once for each flop before it
    puts $description [format "%d\t%s\t%s\t%s\t%d\t%s\t%d" $index "scan_in\[$index\]" "scan_out\[$index\]" \
                         $port $position [string map {\\ ""} [$inst getName]] [expr {$position % 2}]]
    set net [output_net $inst "scan_link_${index}_$position"]
    incr position
  }
  # the port gives the last flop's QN, one more inversion
  puts $description [format "%d\t%s\t%s\t%s\t%d\t%s\t%d" $index "scan_in\[$index\]" "scan_out\[$index\]" \
                       $port $position "scan_out\[$index\]" [expr {$position % 2}]]

  set out_net [$out_port getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    error "scan_out\[$index\] has no port buffer to feed"
  }
  set input [$driver findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  incr index
}
close $description

set report [open $build/place/chains.rpt w]
foreach chain $chains {
  lassign $chain port order
  set last [lindex $order end]
  puts $report [format "%-12s %5d flops, ends on %s" $port [llength $order] [string map {\\ ""} [$last getName]]]
}
close $report
