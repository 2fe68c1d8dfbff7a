# Top pins: PHY ports under their partition pins, class ports on the north edge

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set m5 [[ord::get_db_tech] findLayer M5]
set pin_width [expr {double([$m5 getWidth]) / $dbu}]
set pin_length 0.192

# PHY ports
# Each partition's PHY pins are on M5 at its south edge, a stand-off above the
# die edge. The top port sits at the die edge on the same track, and a short M5
# wire joins the two.
foreach bterm [$block getBTerms] {
  if {![regexp {^ch([0-7])_(.*)$} [$bterm getName] -> channel pin]} {
    continue
  }
  set iterm [[$block findInst u_ch$channel] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "u_ch$channel has no pin $pin for [$bterm getName]"
  }
  set box [$iterm getBBox]
  place_pin -pin_name [$bterm getName] -layer M5 \
    -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {$pin_length / 2}]] \
    -pin_size [list $pin_width $pin_length]
}

# Bits of a port in index order, or the scalar port itself.
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^$name\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    } elseif {[$bterm getName] eq $name} {
      lappend bits [list 0 $name]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Spread pins evenly in order over the free M5 tracks between two x values.
proc place_row {pins low high} {
  upvar tracks tracks dbu dbu y y pin_width pin_width pin_length pin_length
  set slots [lmap x $tracks {expr {$x >= $low && $x <= $high ? $x : [continue]}}]
  set step [expr {[llength $slots] / [llength $pins]}]
  if {$step < 2} {
    error "[llength $pins] pins for [llength $slots] tracks"
  }
  set index 0
  foreach pin $pins {
    set x [lindex $slots [expr {$index * $step + $step / 2}]]
    place_pin -pin_name $pin -layer M5 -location [list [expr {double($x) / $dbu}] $y] \
      -pin_size [list $pin_width $pin_length]
    incr index
  }
}

set tracks [lmap x [[$block findTrackGrid $m5] getGridX] {
  expr {$x > [$die xMin] + 2 * $dbu && $x < [$die xMax] - 2 * $dbu ? $x : [continue]}
}]
set y [expr {double([$die yMax]) / $dbu - $pin_length / 2}]

# clock, reset and test at the middle of the north edge
# ck_core takes the track nearest the middle, so its trunk splits evenly both
# ways, and the other pins sit four tracks apart on either side of it.
set middle_pins [concat [port_bits scan_en] [port_bits test_mode] \
  [port_bits ck_core] [port_bits scan_clk] [port_bits rst_n]]
set clock_index [lsearch $middle_pins ck_core]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_track [lsearch -sorted -integer -bisect $tracks $middle]
set index 0
foreach pin $middle_pins {
  set x [lindex $tracks [expr {$middle_track + 4 * ($index - $clock_index)}]]
  place_pin -pin_name $pin -layer M5 -location [list [expr {double($x) / $dbu}] $y] \
    -pin_size [list $pin_width $pin_length]
  incr index
}
set middle_low [lindex $tracks [expr {$middle_track - 4 * $clock_index - 8}]]
set middle_high [lindex $tracks [expr {$middle_track + 4 * ([llength $middle_pins] - $clock_index) + 8}]]

# scan outputs at the east end, above ch7
# Chains 0 to 3 leave ch7 from a lockup latch at the falling edge, which
# leaves them half a cycle. From the middle of the edge they missed setup by
# 120 ps at placement, with five repeaters on the wire.
set scan_pins [port_bits scan_out]
set east_track [lsearch -sorted -integer -bisect $tracks [expr {[$die xMax] - 4 * $dbu}]]
set index 0
foreach pin [lreverse $scan_pins] {
  set x [lindex $tracks [expr {$east_track - 4 * $index}]]
  place_pin -pin_name $pin -layer M5 -location [list [expr {double($x) / $dbu}] $y] \
    -pin_size [list $pin_width $pin_length]
  incr index
}
set east_low [lindex $tracks [expr {$east_track - 4 * [llength $scan_pins] - 8}]]

# scan inputs at the west end, above ch0
# Chains 4 to 7 enter ch0's read-clock domains straight from their pins. From
# the middle of the edge the link into ch0's scan_in[5] missed its 1 ns bound
# by 35.5 ps at the global route, over 480 um.
set scan_pins [port_bits scan_in]
set west_track [lsearch -sorted -integer -bisect $tracks [expr {[$die xMin] + 4 * $dbu}]]
set index 0
foreach pin $scan_pins {
  set x [lindex $tracks [expr {$west_track + 1 + 4 * $index}]]
  place_pin -pin_name $pin -layer M5 -location [list [expr {double($x) / $dbu}] $y] \
    -pin_size [list $pin_width $pin_length]
  incr index
}
set west_high [lindex $tracks [expr {$west_track + 1 + 4 * [llength $scan_pins] + 8}]]

# class ports in NoC order, each class over its own region of the strip
set region_width [expr {[$die dx] / 4}]
foreach class {0 1 2 3} {
  set class_pins {}
  foreach field {req_valid req_ready req_id req_write req_cfg req_addr req_wdata rsp_valid rsp_ready rsp_id rsp_write rsp_err rsp_rdata} {
    lappend class_pins {*}[port_bits cl${class}_$field]
  }
  set low [expr {[$die xMin] + $class * $region_width}]
  set high [expr {$low + $region_width}]
  if {$class == 0} {
    set low $west_high
  } elseif {$class == 1} {
    set high $middle_low
  } elseif {$class == 2} {
    set low $middle_high
  } elseif {$class == 3} {
    set high $east_low
  }
  place_row $class_pins $low $high
}

set missing [lmap bterm [$block getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND} ? [$bterm getName] : [continue]}
}]
if {[llength $missing]} {
  error "ports without a pin: $missing"
}
