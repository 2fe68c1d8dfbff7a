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
