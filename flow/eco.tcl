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
# ECO_REPAIR_DESIGN 1 to run repair_design after the driver swaps, for the
#                   nets that a stronger driver does not mend
# ECO_SLEW_MARGIN   repair_design's slew and capacitance margin, in percent
# ECO_SPLIT_LOADS   0, or the most loads of each part of a net split for slew
# ECO_SLEW_TARGET   0, or the slew in ps that driver swaps and splits aim
#                   for, below the Liberty limit ECO_SLEW_LIMIT
# ECO_SETUP_MARGIN  setup slack in ps that setup repair aims for and hold
#                   repair keeps
# ECO_DROUTE_END_ITER  passes of each detailed route
# ECO_LINK_BUFFER   empty, or the cell that drives each scan link between two
#                   hardened partitions from just outside the driving one
# ECO_REROUTE_ALL   1 to destroy the wires of every routed signal and clock
#                   net after the closing global route, so that the detailed
#                   route starts afresh from the guides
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

foreach {name default} [list ECO_DROUTE_END_ITER $::env(DETAILED_ROUTE_END_ITERATION) \
    ECO_REPAIR_DESIGN 1 ECO_SPLIT_LOADS 0 ECO_SLEW_TARGET 0 ECO_SLEW_LIMIT 320 \
    ECO_SETUP_MARGIN 0 ECO_REROUTE_ALL 0 ECO_LINK_BUFFER ""] {
  if {![info exists ::env($name)]} {
    set ::env($name) $default
  }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set block [ord::get_db_block]

remove_fillers
global_route -start_incremental

source [file join [file dirname [info script]] eco_procs.tcl]

# Hold at sign-off's parasitics
eco_signoff_view $::env(ECO_SPEF_DIR)
array set before [eco_masters $block]
# Slew and capacitance first, then sizing alone for setup: a pin swap would
# change which net reaches which pin without a new or resized cell to show it.
if {$::env(ECO_DESIGN)} {
  # Sign-off's extraction of the third ECO's route read 17 pins at SS just over
  # 320 ps (up to 325 ps on swapped drivers' nets) where the flow's view had
  # them under: the swaps and splits aim below the limit by ECO_SLEW_TARGET.
  if {$::env(ECO_SLEW_TARGET) > 0} {
    set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
  }
  eco_size_drivers 6
  if {$::env(ECO_REPAIR_DESIGN)} {
    repair_design -verbose -slew_margin $::env(ECO_SLEW_MARGIN) \
      -cap_margin $::env(ECO_SLEW_MARGIN)
    report_check_types -max_slew -max_capacitance -violators
  }
  if {$::env(ECO_SPLIT_LOADS) > 0} {
    eco_split_nets $::env(ECO_SPLIT_LOADS) BUFx4_ASAP7_75t_R
  }
  if {$::env(ECO_SLEW_TARGET) > 0} {
    set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  }
  if {$::env(ECO_LINK_BUFFER) ne ""} {
    eco_buffer_links $::env(ECO_LINK_BUFFER)
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap,sizeup \
    -skip_last_gasp -verbose
  report_check_types -max_slew -max_capacitance -violators
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
  -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# repair_timing -hold leaves an endpoint now and then (RSZ-0064): on the top's
# second ECO it added no buffer at class 2's addr_q[2] input in 220 iterations,
# which stayed at -0.6 ps at FF. Each endpoint still below zero gets a buffer
# of its own in front of its pin, a round at a time.
proc eco_mend_hold {rounds cell} {
  set mended 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 \
                    -group_path_count 100 -endpoint_path_count 1] {
      if {[$path slack] < 0} {
        lappend pins [get_full_name [$path pin]]
      }
    }
    set pins [lsort -unique $pins]
    puts "eco_mend_hold round $round: [llength $pins] endpoints below zero"
    if {[llength $pins] == 0} {
      return
    }
    foreach name $pins {
      insert_buffer -buffer_cell $cell \
        -load_pins [eco_sta_pin $name] \
        -buffer_name eco_hold_[incr mended]
    }
  }
}
eco_mend_hold 3 BUFx2_ASAP7_75t_R
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# New cells and cells of another size are placed and their nets routed again;
# a cell swapped to another threshold voltage stays as it is
set eco_cells {}
set eco_nets {}
set resized 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[info exists before($name)] && $before($name) eq $master} {
    continue
  }
  if {[info exists before($name)] && [eco_same_footprint $before($name) $master]} {
    incr swapped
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
puts "repair: [expr {[llength $eco_cells] - $resized}] new cells, $resized resized,\
  $swapped swapped to another threshold voltage in place"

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

# The top's three incremental routes stalled at 160, 125 and 48 violations:
# after the second pass the router spent no time on them (its later passes
# took under a second each), and they lay mostly between untouched nets, the
# partitions' pin edge and the power grid's via stacks, where a reroute of the
# named nets changed nothing. The original route of the same placement
# converged to none in seven passes, so the top destroys every signal and
# clock wire here and routes it all again from the guides, which the closing
# global route has brought up to date for the changed nets.
if {$::env(ECO_REROUTE_ALL)} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO_REROUTE_ALL: wires of $destroyed nets destroyed"
}

# An incremental detailed route can stop with DRT-1231 on a pin of a net that
# was not touched. That net's wire is then destroyed too and the route repeated.
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1 \
  -droute_end_iter $::env(ECO_DROUTE_END_ITER)]
proc eco_route {block route_args} {
  set attempt 0
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      return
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
}

proc eco_drc_count {report} {
  set f [open $report]
  set count [regexp -all {violation type:} [read $f]]
  close $f
  return $count
}

eco_route $block $route_args

# The first two top ECOs' routes stalled at 160 and 125 violations from their
# fourth pass on; routing the nets named by what was left again, with fresh
# guides, twice, left the same 125. The count is reported here; the sign-off
# run's DRC and routing checks judge the result.
puts "ECO route: [eco_drc_count $drc_report] violations left"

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
