# Database helpers shared by the scan and clock scripts

proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Items {x y ...} in rows of one band height from the north edge, each row
# running the other way from the last
proc ::serpentine {items band} {
  set keyed [lmap item $items {
    lassign $item x y
    set row [expr {-($y / $band)}]
    list $row [expr {$row % 2 ? -$x : $x}] $item
  }]
  set by_column [lsort -integer -index 1 $keyed]
  return [lmap entry [lsort -integer -index 0 $by_column] {lindex $entry 2}]
}

# Chains the scan flops from a head net, each SI on the QN before it, and
# returns the last QN net
proc ::scan_link {block head flops} {
  set previous $head
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_qn_[$flop getId]]
      [$flop findITerm QN] connect $previous
    }
  }
  return $previous
}

# A buffer on input that takes over the given load pins, placed at their
# centroid or at the given point
proc ::load_buffer {block master name input loads {location {}}} {
  set net [odb::dbNet_create $block ${name}_net]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach load $loads {
    $load disconnect
    $load connect $net
    lassign [[$load getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  if {$location eq {}} {
    set count [llength $loads]
    set location [list [expr {$x / $count}] [expr {$y / $count}]]
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}
