# Partitions along the south edge, SRAMs along the north edge

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

# Smallest multiple of both pitches, so a macro placed on it keeps its pins on
# the top's tracks of both layers.
proc common_pitch {first second} {
  set first_pitch [[[ord::get_db_tech] findLayer $first] getPitch]
  set second_pitch [[[ord::get_db_tech] findLayer $second] getPitch]
  set pitch $first_pitch
  while {$pitch % $second_pitch} {
    incr pitch $first_pitch
  }
  return $pitch
}

# partitions ch0 to ch7, west to east, just off the south edge
# Their signal pins are on M5 and the top joins their supply from M7.
set partitions {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ch([0-7])$} [$inst getName] -> channel]} {
    lappend partitions [list $channel $inst]
  }
}
if {[llength $partitions] != 8} {
  error "found [llength $partitions] partitions, not 8"
}
set grid [common_pitch M5 M7]
set partition_width [[[lindex $partitions 0 1] getMaster] getWidth]
set channel_width [expr {10 * $dbu}]
set pitch [expr {int(ceil(double($partition_width + $channel_width) / $grid)) * $grid}]
set row_width [expr {7 * $pitch + $partition_width}]
set x [expr {[$die xMin] + ([$die dx] - $row_width) / 2 / $grid * $grid}]
set y [expr {[$die yMin] + round($::env(PARTITION_STANDOFF) * $dbu)}]
foreach entry [lsort -integer -index 0 $partitions] {
  set inst [lindex $entry 1]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr x $pitch
}
puts [format "Partitions every %.3f um, channels %.3f um, %.3f um off the south edge" \
  [expr {double($pitch) / $dbu}] [expr {double($pitch - $partition_width) / $dbu}] \
  [expr {double($y - [$die yMin]) / $dbu}]]

# SRAMs by class, write buffer then read buffer
# Each buffer's two banks face each other with their pins (on the macro's west
# edge in R0) toward the class logic between them, so bank 0 is mirrored.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  if {![regexp {g_class\\?\[([0-3])\\?\].*(write_buffer|response).*g_bank\\?\[([01])\\?\]} [$inst getName] -> class buffer bank]} {
    error "cannot tell class and bank of SRAM [$inst getName]"
  }
  lappend srams [list $class [expr {$buffer eq "write_buffer" ? 0 : 1}] $bank $inst]
}
if {[llength $srams] != 16} {
  error "found [llength $srams] SRAMs, not 16"
}

# The pins are on M4, reached from M3 and M5.
set x_grid [common_pitch M3 M5]
set y_grid [[$tech findLayer M4] getPitch]
set region_width [expr {[$die dx] / 4}]
set pair_gap [expr {40 * $dbu}]
set edge_gap [expr {10 * $dbu}]
foreach entry $srams {
  lassign $entry class buffer bank inst
  set master [$inst getMaster]
  set width [$master getWidth]
  set region [expr {[$die xMin] + $class * $region_width}]
  if {$buffer == 0} {
    set x [expr {$region + $edge_gap + $bank * ($width + $pair_gap)}]
  } else {
    set x [expr {$region + $region_width - $edge_gap - 2 * $width - $pair_gap + $bank * ($width + $pair_gap)}]
  }
  set y [expr {([$core yMax] - [$master getHeight]) / $y_grid * $y_grid}]
  $inst setOrient [expr {$bank == 0 ? "MY" : "R0"}]
  $inst setLocation [expr {$x / $x_grid * $x_grid}] $y
  $inst setPlacementStatus FIRM
}
