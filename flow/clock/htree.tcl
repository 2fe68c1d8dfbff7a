# Balanced clock trunks built by hand

# A buffer at (x, y) driven from input, with a new clock net on its output
proc ::clock_buffer {block master name input x y} {
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Repeaters from (x0, y0) toward (x1, y1), one every max_arm or less, all of
# the same master. Returns the net at the far end, still undriven there.
proc ::clock_run {block master name input x0 y0 x1 y1 max_arm} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set segments [expr {max(1, int(ceil(double($length) / $max_arm)))}]
  set net $input
  for {set step 1} {$step < $segments} {incr step} {
    set fraction [expr {double($step) / $segments}]
    set net [::clock_buffer $block $master ${name}_$step $net \
      [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
  }
  return $net
}

# Binary tree along one row at height y over leaf positions xs (a power of
# two, west to east). Every node sits halfway between its two children, so
# each leaf sees the same buffers and the same wire. Returns the leaf nets in
# the order of xs. Without a leaf master the last nodes' arms are the leaves.
proc ::clock_htree {block name input xs y node_master leaf_master max_arm} {
  set count [llength $xs]
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  if {$count == 1} {
    if {$leaf_master eq ""} {
      return [list $input]
    }
    return [list [::clock_buffer $block $leaf_master ${name} $input $x $y]]
  }
  if {$count % 2} {
    error "clock tree $name: $count leaves, not a power of two"
  }
  set node [::clock_buffer $block $node_master $name $input $x $y]
  set leaves {}
  set half [expr {$count / 2}]
  foreach side {0 1} part [list [lrange $xs 0 $half-1] [lrange $xs $half end]] {
    set child_x [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
    set arm [::clock_run $block $node_master ${name}_${side}_repeater $node $x $y $child_x $y $max_arm]
    lappend leaves {*}[::clock_htree $block ${name}_$side $arm $part $y $node_master $leaf_master $max_arm]
  }
  return $leaves
}

# A spine: a root buffer at (x, y) on input, a drop of repeaters to the
# middle of xs at height spine_y, and the binary tree over xs. Every net from
# the root to the leaves is marked with the property clock_spine, by which the
# global route finds them. Returns the leaf nets.
proc ::clock_spine {block name input x y xs spine_y node_master leaf_master max_arm} {
  set root [::clock_buffer $block $node_master ${name}_root $input $x $y]
  set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set drop [::clock_run $block $node_master ${name}_drop $root $x $y $middle $spine_y $max_arm]
  set leaves [::clock_htree $block ${name}_spine $drop $xs $spine_y $node_master $leaf_master $max_arm]

  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    odb::dbBoolProperty_create $net clock_spine 1
    if {$net in $leaves} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $leaves
}

proc ::box_middle {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Arrival of the rising clock edge at a pin (ps, latest)
proc ::clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
