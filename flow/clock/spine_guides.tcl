# Route guides of the clock spines
#
# The spines are meant to run as straight M6 trunks with M7 drops, so that
# the mirrored arms of a spine get the same layers and the same length. The
# global router holds them to M6 and M7 (grt_pre.tcl), yet in the top's
# global route of flow 70759da 8 of the 39 spine nets had 54 to 650 um of
# their guides on M2 to M4 (ck_core_strip_spine_1_net all of its 303 um,
# scan_clk_spine_net 650 of 716 um), and the partition pins spread over
# 37 ps. The detailed router follows the guides, so each spine net's guides
# are written here from its pins instead:
#   - at every pin, a stack of one global-route cell from the pin's layer to M7;
#   - a trunk on M6 along the driver's row of cells, from the westmost pin's
#     column to the eastmost one's;
#   - from each pin off that row, a drop on M7 in the pin's column to the trunk.
# Only the guides change; the router still chooses the tracks and vias.

# Lowest routing level of a pin's shapes
proc ::pin_level {iterm} {
  set level 99
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
        set level [expr {min($level, [$layer getRoutingLevel])}]
      }
    }
  }
  if {$level == 99} {
    error "spine guides: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no routing shape"
  }
  return $level
}

# Replaces the guides of every net marked clock_spine; returns the count
proc ::write_spine_guides {trunk_layer_name drop_layer_name} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set trunk_layer [$tech findLayer $trunk_layer_name]
  set drop_layer [$tech findLayer $drop_layer_name]
  set top_level [$drop_layer getRoutingLevel]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "spine guides: the block has no global-route cell grid"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set count 0
  foreach net [$block getNets] {
    if {[odb::dbBoolProperty_find $net clock_spine] eq "NULL"} {
      continue
    }
    set driver [::net_driver $net]
    if {$driver eq "NULL"} {
      error "spine guides: [$net getName] has no driver"
    }
    set cells {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set col [::grid_index $xs [expr {([$box xMin] + [$box xMax]) / 2}]]
      set row [::grid_index $ys [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend cells [list $col $row [::pin_level $iterm]]
      if {$iterm eq $driver} {
        set trunk_row $row
      }
    }
    $net clearGuides
    set cols [lmap cell $cells {lindex $cell 0}]
    set west [tcl::mathfunc::min {*}$cols]
    set east [tcl::mathfunc::max {*}$cols]
    ::guide_box $net $trunk_layer $xs $ys $west $trunk_row $east $trunk_row
    foreach cell $cells {
      lassign $cell col row level
      for {set l $level} {$l <= $top_level} {incr l} {
        ::guide_box $net [$tech findRoutingLayer $l] $xs $ys $col $row $col $row
      }
      if {$row != $trunk_row} {
        ::guide_box $net $drop_layer $xs $ys $col [expr {min($row, $trunk_row)}] $col [expr {max($row, $trunk_row)}]
      }
    }
    incr count
  }
  return $count
}

# Index of the grid cell holding coordinate v (grid lines ascending)
proc ::grid_index {lines v} {
  set lo 0
  set hi [expr {[llength $lines] - 1}]
  while {$lo < $hi} {
    set mid [expr {($lo + $hi + 1) / 2}]
    if {[lindex $lines $mid] <= $v} {
      set lo $mid
    } else {
      set hi [expr {$mid - 1}]
    }
  }
  return $lo
}

# Guide over the cells from (col0, row0) to (col1, row1)
proc ::guide_box {net layer xs ys col0 row0 col1 row1} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set xhi [expr {$col1 + 1 < [llength $xs] ? [lindex $xs $col1+1] : [$die xMax]}]
  set yhi [expr {$row1 + 1 < [llength $ys] ? [lindex $ys $row1+1] : [$die yMax]}]
  set rect [odb::Rect]
  $rect init [lindex $xs $col0] [lindex $ys $row0] $xhi $yhi
  odb::dbGuide_create $net $layer $layer $rect 0
}
