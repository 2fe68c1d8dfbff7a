# Nets left without wires

# Every loaded net must carry a wire, the PHY nets across the partitions'
# stand-off too. The flow's closing check would stop the stage on such a net
# and write nothing, so the nets are named here and the database is kept for
# reading before the stage fails.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getBTerms]] + [llength [$net getITerms]] < 2 || [$net getWire] ne "NULL"
      || [llength [$net getSWires]] > 0 || [$net isConnectedByAbutment]} {
    continue
  }
  lappend unrouted $net
}
puts "nets without wires: [llength $unrouted]"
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

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets have no wires"
}
exit
