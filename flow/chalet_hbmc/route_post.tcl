# Nets left without wires

# The partitions abut the south edge, and each PHY port lies on its
# partition's pin, so the router needs no wire for those 4,456 nets. The
# flow's closing check counts them as unrouted, stops the stage and writes
# nothing. A net without wires is therefore accepted here only when it joins
# one port to one pin whose shapes touch, and the stage then ends here.
proc shapes_touch {a b} {
  expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax]
        && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}
}

set on_pin 0
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bterms [$net getBTerms]
  set iterms [$net getITerms]
  if {[llength $bterms] + [llength $iterms] < 2 || [$net getWire] ne "NULL"
      || [llength [$net getSWires]] > 0 || [$net isConnectedByAbutment]} {
    continue
  }
  if {[llength $bterms] == 1 && [llength $iterms] == 1
      && [shapes_touch [[lindex $bterms 0] getBBox] [[lindex $iterms 0] getBBox]]} {
    incr on_pin
  } else {
    lappend unrouted $net
  }
}
puts "ports on a partition pin, without wires: $on_pin"
puts "other nets without wires: [llength $unrouted]"
foreach net [lrange $unrouted 0 49] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  puts "  [$net getName]: [join $pins { }]"
}

# The database is kept in either case, so a failed route can be read.
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets have no wires"
}
exit
