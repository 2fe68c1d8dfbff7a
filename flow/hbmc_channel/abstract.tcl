# Abstract of a placed or routed level for the level above

read_db $::env(VIEW_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# The top leaves the SoC no tracks over it, so every layer that it uses is
# blocked whole and only its pins stay open.
if {[$block getName] eq "chalet_hbmc"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

# The M6 band blockages only keep the partition's own wires out. The top routes
# its long links there, so the abstract must show the bands free.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box yMin] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
if {[llength $bands] != 2} {
  error "expected two M6 bands, found [llength $bands]"
}

# Rows of the die left free on each layer: strips along the north and south
# edges, where the top reaches the pins on M5, and the M6 bands.
set edge [expr {[$block getDefUnits] / 2}]
set edges [list [list [$die yMin] [expr {[$die yMin] + $edge}]] \
  [list [expr {[$die yMax] - $edge}] [$die yMax]]]
set free [dict create M1 {} M2 {} M3 {} M4 $edges M5 $edges M6 [concat $edges $bands]]

# Block the rest of each layer over the full width, so the top keeps its wires
# off the partition's own routing.
dict for {name rows} $free {
  set layer [$tech findLayer $name]
  set y [$die yMin]
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row low high
    if {$low > $y} {
      odb::dbObstruction_create $block $layer [$die xMin] $y [$die xMax] $low
    }
    set y [expr {max($y, $high)}]
  }
  if {$y < [$die yMax]} {
    odb::dbObstruction_create $block $layer [$die xMin] $y [$die xMax] [$die yMax]
  }
}

write_abstract_lef $::env(VIEW_LEF)
