# Nets left without wires

# The flow stops on a net that the router left without wires and writes
# nothing, so the routed database is kept first and those nets are named.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[$net getBTermCount] + [llength [$net getITerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL" && [llength [$net getSWires]] == 0
      && ![$net isConnectedByAbutment]} {
    lappend unrouted $net
  }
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
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
