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

# repair_design chooses sizes and buffers without the extracted wire (it
# warns EST-0027), so on the top's long crossbar-to-partition nets it left
# drivers over the slew limit: three calls in a row left the same 42 pins.
# Their drivers are made stronger one step a round instead, each round judged
# on the extracted parasitics by the timer's own report. A step is a faster
# threshold voltage (R, L, SL) while there is one: ASAP7's flavors of a cell
# differ only in their implant layers, so such a swap keeps every pin and wire
# where it is and needs no placement or route. Only then a larger size.
# On the top's second ECO, sizes and buffers alone touched 1,249 nets in the
# crowded crossbar, and its route stalled at 125 violations.
proc eco_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set ::eco_size_pattern {^([A-Za-z0-9]+?)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$}

# The next drive strength of a master's function and threshold voltage
proc eco_bigger_master {master} {
  if {![regexp $::eco_size_pattern [$master getName] -> base size - vt]} {
    return NULL
  }
  set best NULL
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp $::eco_size_pattern $name -> b s - v] || $b ne $base || $v ne $vt
          || $s <= $size || [eco_dont_use $name]} {
        continue
      }
      if {$best eq "NULL" || $s < $best_size} {
        set best $candidate
        set best_size $s
      }
    }
  }
  return $best
}

set ::eco_vt_order {R L SL}

# The same cell at the next faster threshold voltage
proc eco_faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [$master getName] -> stem vt]} {
    return NULL
  }
  set index [lsearch $::eco_vt_order $vt]
  set next [lindex $::eco_vt_order [expr {$index + 1}]]
  if {$index < 0 || $next eq "" || [eco_dont_use $stem$next]} {
    return NULL
  }
  set faster [[ord::get_db] findMaster $stem$next]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} {
    return NULL
  }
  return $faster
}

# True when two masters are one cell at two threshold voltages
proc eco_same_footprint {a b} {
  regsub {_ASAP7_75t_[A-Z]+$} $a "" stem_a
  regsub {_ASAP7_75t_[A-Z]+$} $b "" stem_b
  return [expr {$stem_a eq $stem_b}]
}

# The timer's pin of a name as the timer reports it: brackets are literal in a
# cell's name, but index a bus on a hardened partition's pin
# (u_ch0/dn_req_pc0_class[0], over the 300 ps slew target on the top)
proc eco_sta_pin {name} {
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pins] != 1} {
    set pins [get_pins -quiet $name]
  }
  return $pins
}

# The output pin that drives a net, or NULL
proc eco_net_driver {net} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  return $driver
}

# Pins over the slew or capacitance limit at any corner, by the timer's report
proc eco_limit_pins {} {
  set file $::env(REPORTS_DIR)/5_4_eco_limits.rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set f [open $file]
  set pins {}
  foreach line [split [read $f] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $f
  return [lsort -unique $pins]
}

proc eco_size_drivers {rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [eco_limit_pins]
    set sized 0
    set stuck {}
    array unset done
    foreach name $pins {
      set pin [eco_sta_pin $name]
      if {[llength $pin] != 1} {
        error "eco_size_drivers: no single pin named $name"
      }
      set driver [eco_net_driver [[sta::sta_to_db_pin $pin] getNet]]
      if {$driver ne "NULL"} {
        set driver [$driver getInst]
      }
      if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
        lappend stuck $name
        continue
      }
      if {[info exists done([$driver getName])]} {
        continue
      }
      set done([$driver getName]) 1
      set bigger [eco_faster_master [$driver getMaster]]
      if {$bigger eq "NULL"} {
        set bigger [eco_bigger_master [$driver getMaster]]
      }
      if {$bigger eq "NULL" || ![$driver swapMaster $bigger]} {
        lappend stuck $name
        continue
      }
      incr sized
    }
    puts "eco_size_drivers round $round: [llength $pins] pins over a limit,\
      $sized drivers made stronger, [llength $stuck] pins with no stronger driver"
    if {$sized == 0} {
      break
    }
  }
  set left [eco_limit_pins]
  puts "eco_size_drivers: [llength $left] pins over a limit after sizing"
  foreach name [lrange $left 0 19] {
    puts "  $name"
  }
}

# Nets whose loads stay over the slew limit with their strongest driver and
# after repair_design are split: their loads, in order of x, into groups of at
# most ECO_SPLIT_LOADS, each group behind a buffer of its own at its centre.
# The third top ECO's swaps and repair_design left u_config's 72-load select
# net at 345 ps at FF this way (39 pins). A net with fewer loads gets one buffer
# halfway between its driver and them: the third top ECO left a 2-load
# crossbar net at 338 ps, its driver at its strongest.

# The mean position (database units) and the timer's pins of a list of loads
# {x y name}
proc eco_load_centre {loads} {
  set sx 0
  set sy 0
  set pins {}
  foreach load $loads {
    lassign $load x y pin_name
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend pins [get_pins $pin_name]
  }
  return [list [expr {double($sx) / [llength $loads]}] \
    [expr {double($sy) / [llength $loads]}] $pins]
}

proc eco_split_nets {max_loads cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  set nets {}
  foreach name [eco_limit_pins] {
    lappend nets [[sta::sta_to_db_pin [eco_sta_pin $name]] getNet]
  }
  foreach net [lsort -unique $nets] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
          set box [[$iterm getInst] getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend loads [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $loads] <= $max_loads} {
      # Few loads at the end of a long wire: one buffer halfway along it
      set driver [eco_net_driver $net]
      if {$driver eq "NULL" || [llength $loads] == 0} {
        puts "eco_split_nets: [$net getName] has no driver cell or no load, not split"
        continue
      }
      set box [[$driver getInst] getBBox]
      lassign [eco_load_centre $loads] lx ly pins
      set cx [expr {($lx + ([$box xMin] + [$box xMax]) / 2) / 2.0 / $dbu}]
      set cy [expr {($ly + ([$box yMin] + [$box yMax]) / 2) / 2.0 / $dbu}]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $cx $cy] \
        -buffer_name eco_split_[incr split]
      puts "eco_split_nets: [$net getName], [llength $loads] loads behind one buffer halfway"
      continue
    }
    set loads [lsort -real -index 0 $loads]
    set groups [expr {([llength $loads] + $max_loads - 1) / $max_loads}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      lassign [eco_load_centre $group] gx gy pins
      set cx [expr {$gx / $dbu}]
      set cy [expr {$gy / $dbu}]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $cx $cy] \
        -buffer_name eco_split_[incr split]
    }
    puts "eco_split_nets: [$net getName], [llength $loads] loads in $groups groups"
  }
  set left [eco_limit_pins]
  puts "eco_split_nets: $split buffers, [llength $left] pins over a limit after them"
}

# The scan links between partitions. Flat timing of the third ECO's route read
# setup -60.5 ps at SS in the functional mode from u_ch2/scan_lockup_0 (a
# latch on the falling edge) to ch3's first scan flop: ch2's port buffer, a
# BUFx2, drives the top's 37 fF wire to ch3's pin at 247 ps of slew, and ch3's
# hold buffers behind its pin take 271 ps. The top's own timing, with the
# partition's views (no on-chip variation inside them), read the link as met,
# so setup repair here does not see it. Each link gets a buffer just outside
# the driving partition's pin, which then drives only that buffer.
proc eco_buffer_links {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![string match scan_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set loads {}
      set others 0
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        if {[[[$load getInst] getMaster] isBlock] && [string match scan_in* [[$load getMTerm] getName]]} {
          set name [[$load getInst] getName]/[[$load getMTerm] getName]
          set pin [eco_sta_pin $name]
          if {[llength $pin] != 1} {
            error "eco_buffer_links: no single pin named $name"
          }
          lappend loads $pin
        } else {
          incr others
        }
      }
      if {[llength $loads] != 1 || $others || [llength [$net getBTerms]]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        error "eco_buffer_links: no position for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]] \
        -buffer_name eco_link_[incr added]
    }
  }
  puts "eco_buffer_links: $added scan links between partitions buffered"
  if {$added == 0} {
    error "eco_buffer_links: no scan link between partitions found"
  }
}

# Hold at sign-off's parasitics
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
# Port budgets count from the mean clock arrival at the port registers, which
# the saved SDC holds as the global route's estimate put it. The level's SDC is
# read again so that they count from the extracted arrival, as sign-off's do:
# on the first top ECO the saved one put class 2's addr_q[2] input at -7.0 ps
# of hold at FF, where sign-off read -0.5 ps.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}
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
