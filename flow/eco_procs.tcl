# Procedures of the ECO stages (flow/eco.tcl, flow/eco_swap.tcl): driver
# strength and threshold-voltage steps, the timer's view of pins and limits,
# net splits and scan-link buffers. Sourced after the design is loaded.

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

# swap_only 1 keeps every footprint: a driver with no faster flavor is left
proc eco_size_drivers {rounds {swap_only 0}} {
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
      if {$bigger eq "NULL" && !$swap_only} {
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
# On the fourth ECO's route flat timing read -79.6 ps on the same link: the
# buffer drives the wire at 65 ps of slew, but the wire itself, about 140 ps
# from the buffer to ch3's pin, sets the delay, so this step does not mend the
# link; repeaters along it or a route on upper layers are still to be tried.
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

# Sign-off's parasitics of the routed database and the level's SDC read again.
# Port budgets count from the mean clock arrival at the port registers, which
# the saved SDC holds as the global route's estimate put it. The level's SDC is
# read again so that they count from the extracted arrival, as sign-off's do:
# on the first top ECO the saved one put class 2's addr_q[2] input at -7.0 ps
# of hold at FF, where sign-off read -0.5 ps.
proc eco_signoff_view {spef_dir} {
  read_spef -corner slow $spef_dir/SS.spef
  read_spef -corner fast $spef_dir/FF.spef
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Each instance's name and master's name, for array set
proc eco_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    lappend masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
