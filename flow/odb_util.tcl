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

# Centroid {x y} of the instances of the given pins
proc ::load_centroid {loads} {
  set x 0
  set y 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set count [llength $loads]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A buffer on input that takes over the given load pins, placed at their
# centroid or at the given point
proc ::load_buffer {block master name input loads {location {}}} {
  if {$location eq {}} {
    set location [::load_centroid $loads]
  }
  set net [odb::dbNet_create $block ${name}_net]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A buffer between a port and the given logic pins on the port's net, at the
# port's pin held inside the core. On an input the buffer takes over the logic
# pins; on an output the logic drives a new inner net and the buffer drives the
# port. Returns the buffer and the new net.
proc ::port_buffer {block master bterm logic} {
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
  set name port_buffer_[string map {[ _ ] {}} [$bterm getName]]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [::load_buffer $block $master $name $net $logic [list $x $y]]
    return [list $buffer [[$buffer findITerm Y] getNet]]
  }
  set inner [odb::dbNet_create $block ${name}_net]
  $inner setSigType SIGNAL
  foreach iterm $logic {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $inner]
}
