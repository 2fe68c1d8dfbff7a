# ECO on a routed level: slew, capacitance, setup and hold repaired on
# sign-off's parasitics, then only the new and resized cells placed and only
# the nets they touch routed again
#
# ECO_SPEF_DIR      sign-off's parasitics of the routed database (SS.spef, FF.spef)
# ECO_HOLD_MARGIN   hold slack aimed for, in ps
# ECO_DESIGN        1 to repair slew and capacitance and size for setup first
# ECO_GRT_ARGS      extra arguments of the closing incremental global route
# ECO_ACCESS_PINS   optional file of pins (instance/pin, one a line, '#' for
#                   comments) whose nets' wires are destroyed before the first
#                   detailed route: pins on which an earlier incremental route
#                   of the same database stopped with DRT-1231
# ECO_SLEW_MARGIN   repair_design's slew and capacitance margin, in percent
#
# Partition: the scan port buffers, the split of the read mux's select net and
# the reset synchronizers' own clock buffer, once mended here, are built by the
# flow now. What was left is hold: sign-off's extraction read misses of up to
# 1.2 ps at FF on the link inputs (dn_tbl_row into table_row_q), which the
# flow's global route estimate had met with its 8 ps margin.
# Top: sign-off's extraction of the route of 132f9b9 read hold misses at FF on
# 978 endpoints, the worst -47.9 ps, all at scan inputs of the top's own flops
# (scan links between class regions and into the crossbar links), which its
# global route had met with a 20 ps margin; it also read 505 pins over the
# 320 ps slew limit at SS in the crossbar links, whose repair after global
# routing worked on the router's estimate.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set block [ord::get_db_block]

remove_fillers
global_route -start_incremental

# Hold at sign-off's parasitics
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}
# Slew and capacitance first, then sizing alone for setup: a pin swap would
# change which net reaches which pin without a new or resized cell to show it.
if {$::env(ECO_DESIGN)} {
  repair_design -verbose -slew_margin $::env(ECO_SLEW_MARGIN) \
    -cap_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -setup -sequence sizeup,vt_swap -skip_last_gasp -verbose
  report_check_types -max_slew -max_capacitance -violators
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# New cells and cells of another master are placed and their nets routed again
set eco_cells {}
set eco_nets {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [[$inst getMaster] getName]} {
    continue
  }
  if {[info exists before($name)]} {
    incr resized
  }
  lappend eco_cells $inst
  set new($name) 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend eco_nets [$iterm getNet]
    }
  }
}
puts "repair: [expr {[llength $eco_cells] - $resized}] new cells, $resized resized"

# Legalize the new cells only
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set held {}
foreach inst [$block getInsts] {
  if {![info exists new([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets again
set rerouted [lsort -unique $eco_nets]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $eco_cells] cells placed, [llength $rerouted] nets to route again"

# Pins known to lose their access point when this routed database is routed
# again incrementally: their nets are routed afresh from the start, which saves
# the second pin access of a retry below (25 minutes and 5 GB at the top).
proc eco_pin_net {block pin} {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO_ACCESS_PINS: no instance for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO_ACCESS_PINS: no pin or net for $pin"
  }
  return [$iterm getNet]
}
if {[info exists ::env(ECO_ACCESS_PINS)] && $::env(ECO_ACCESS_PINS) ne ""} {
  set f [open $::env(ECO_ACCESS_PINS)]
  foreach line [split [read $f] \n] {
    set pin [string trim [lindex [split $line #] 0]]
    if {$pin eq ""} {
      continue
    }
    set net [eco_pin_net $block $pin]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO_ACCESS_PINS: $pin: wire of [$net getName] destroyed"
  }
  close $f
}
global_route -end_incremental {*}$::env(ECO_GRT_ARGS)

# An incremental detailed route can stop with DRT-1231 on a pin of a net that
# was not touched. That net's wire is then destroyed too and the route repeated.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
set attempt 0
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set messages [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages]
  if {$message ne "DRT-1231" || [llength $pins] == 0 || [incr attempt] > 2} {
    error $message
  }
  foreach {line pin} $pins {
    set net [eco_pin_net $block $pin]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "DRT-1231 on $pin: wire of [$net getName] destroyed"
  }
}

# Antennas of the new routes
set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_round
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_design_area

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
