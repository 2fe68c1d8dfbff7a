# Clock groups of the top padded to one arrival

source $::env(PROJECT_ROOT)/flow/clock/htree.tcl
source $::env(PROJECT_ROOT)/flow/clock/view.tcl
set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

# Clock sinks below a net, through buffers and clock gates
proc ::clock_sinks {net} {
  set sinks {}
  # the tree builder's dummy loads drive nothing
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend sinks {*}[::clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match *INV* $master] && [[$inst findITerm Y] getNet] eq "NULL"} {
      # the tree builder's dummy loads, mostly inverters (1,446 of 2,031 in the first
      # tree on the present RTL), which put a small group's lowest sink
      # 100 ps ahead of its registers
      continue
    } elseif {[string match ICG* $master]} {
      lappend sinks {*}[::clock_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc ::group_arrival {feed} {
  set arrivals [lmap pin [::clock_sinks [[$feed findITerm Y] getNet]] {::clock_arrival $pin}]
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  return [list [expr {$sum / [llength $arrivals]}] [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}

# count buffers ahead of a feed, placed at the feed
# A feed kept from repair (the scan spine) passes that on to its pads.
proc ::clock_pad {block master feed count} {
  set kept [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  set input [[$feed findITerm A] getNet]
  $input setDoNotTouch 0
  lassign [$feed getLocation] x y
  set made {}
  for {set step 0} {$step < $count} {incr step} {
    dict incr ::clock_pads [$feed getName]
    set name [$feed getName]_pad_[dict get $::clock_pads [$feed getName]]
    set input [::clock_buffer $block $master $name $input $x $y]
    lappend made [$block findInst $name] $input
  }
  [$feed findITerm A] disconnect
  [$feed findITerm A] connect $input
  foreach object [concat [list $feed] $made] {
    $object setDoNotTouch $kept
  }
}

# group feeds, as cts_pre.tcl named them
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^ck_core_(registers|gate|sram|link)_[0-9]+$} [$inst getName] -> kind]} {
    lappend groups [list [$inst getName] [expr {$kind in {sram link} ? $kind : "registers"}]]
  }
}
set groups [lsort -index 0 -dictionary $groups]

# The flow's constraints leave test_mode free, so the clock mux's select would
# add data arrivals to every pin below it (the mux output read 127 ps for a
# 50 ps clock path). The functional clock alone is measured.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# The partitions count as one group, with the flops' arrival taken as their
# pin's plus the mean of the view's insertion. Their pads go ahead of the
# ck_core and scan_clk roots alike, so the two spines stay mirrored.
lassign [::view_insertion ck_core] view_min view_max
set partition_pins [lsort [lmap inst [$block getInsts] {
  expr {[regexp {^u_ch[0-7]$} [$inst getName]] ? "[$inst getName]/ck_core" : [continue]}
}]]
lappend groups [list ck_core_root partitions]

# Arrival that a group's registers see: an SRAM counts its advance
proc ::effective_arrival {block group} {
  lassign $group name kind
  if {$kind eq "partitions"} {
    set arrivals [lmap pin $::partition_pins {::clock_arrival $pin}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + ($::view_min + $::view_max) / 2.0}]
  }
  set mean [lindex [::group_arrival [$block findInst $name]] 0]
  return [expr {$kind eq "sram" ? $mean + $::env(CLOCK_SRAM_ADVANCE) : $mean}]
}
set ::partition_pins $partition_pins
set ::view_min $view_min
set ::view_max $view_max

# Late groups tap the spine earlier
# A gate whose registers spread wide has a deep tree below it (class 3's head
# gate drives 293 registers over 485 um), and padding every other group up to
# it cost 100 ps of insertion. Each group later than the latest register,
# link or partition group moves its feed up the strip's spine one buffer at a
# time instead, as far as the spine's root. The feed moves beside the new
# node's buffer: left where it was, the long wires to the moved feeds loaded
# the upper nodes, every group below them came later, and more groups moved
# in each pass.
proc ::spine_input {net} {
  set driver [::net_driver $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return NULL
  }
  set above [$input getNet]
  if {[odb::dbBoolProperty_find $above clock_spine] eq "NULL"} {
    return NULL
  }
  return $above
}
set arrivals [dict create]
foreach group $groups {
  dict set arrivals [lindex $group 0] [::effective_arrival $block $group]
}
for {set pass 1} {$pass <= 6} {incr pass} {
  set bulk [tcl::mathfunc::max {*}[lmap group $groups {
    expr {[string match ck_core_gate_* [lindex $group 0]] ? [continue] : [dict get $arrivals [lindex $group 0]]}
  }]]
  set moved {}
  foreach group $groups {
    lassign $group name kind
    if {$kind eq "partitions" || [dict get $arrivals $name] <= $bulk + 5.0} {
      continue
    }
    set feed [$block findInst $name]
    set above [::spine_input [[$feed findITerm A] getNet]]
    if {$above eq "NULL"} {
      continue
    }
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect $above
    $feed setLocation {*}[[[::net_driver $above] getInst] getLocation]
    lappend moved [list $name [format %.1f [dict get $arrivals $name]]]
  }
  puts [format "clock balance: latest register, link or partition group %.1f ps; pass %d moved up %s" \
    $bulk $pass $moved]
  if {![llength $moved]} {
    break
  }
  estimate_parasitics -placement
  foreach group $groups {
    dict set arrivals [lindex $group 0] [::effective_arrival $block $group]
  }
}

# Every group is padded up to the latest one's arrival before padding. The
# first pass takes a generous guess of a pad's delay, so it never overshoots,
# the others the median delay of a pad in the chains so far.
set ::clock_pads [dict create]
set pad_delay 30.0
set target {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set arrivals [dict create]
  foreach group $groups {
    dict set arrivals [lindex $group 0] [::effective_arrival $block $group]
  }
  if {$target eq {}} {
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    set latest [lrange [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0 9]
    puts "clock balance: latest groups before padding: $latest"
  }
  set added [dict create]
  foreach group $groups {
    lassign $group name kind
    set deficit [expr {$target - [dict get $arrivals $name]}]
    set count [expr {$pass == 1 ? int($deficit / $pad_delay) : int(floor($deficit / $pad_delay + 0.3))}]
    if {$count <= 0} {
      continue
    }
    ::clock_pad $block $pad_master [$block findInst $name] $count
    if {$kind eq "partitions"} {
      ::clock_pad $block $pad_master [$block findInst scan_clk_root] $count
    }
    dict set added $name $count
  }
  puts [format "clock balance pass %d: target %.1f ps, %d groups padded with %d buffers" \
    $pass $target [dict size $added] [tcl::mathop::+ 0 {*}[dict values $added]]]
  if {![dict size $added]} {
    break
  }
  estimate_parasitics -placement
  set steps {}
  dict for {name count} $::clock_pads {
    set chain [expr {[::clock_arrival $name/A] - [::clock_arrival ${name}_pad_1/A]}]
    lappend steps [expr {$chain / $count}]
  }
  set pad_delay [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
  puts [format "clock balance: %.1f ps a pad" $pad_delay]
}

# Link groups against the partitions' link inputs
# The view's hold arcs put a partition's link registers at about its pin plus
# 170 ps at SS and 115 ps at FF, ahead of its mean insertion, and the spine's
# wire delay shrinks less from SS to FF than the cells of the top's branches.
# Balanced to the mean at SS, the top's link registers missed hold at these
# inputs at FF by up to 31 ps at the global route. Each link group is padded
# until the worst hold slack at its partition inputs, at either corner, clears
# CLOCK_LINK_HOLD_MARGIN. Their setup slack there was over 900 ps.
proc ::link_slack {name} {
  return [tcl::mathfunc::min {*}[lmap pin [dict get $::link_pins $name] {
    get_property [get_pins $pin] slack_min
  }]]
}
if {[info exists ::link_pins]} {
  for {set pass 1} {$pass <= 4} {incr pass} {
    set added 0
    foreach group $groups {
      lassign $group name kind
      if {$kind ne "link"} {
        continue
      }
      set slack [::link_slack $name]
      set deficit [expr {$::env(CLOCK_LINK_HOLD_MARGIN) - $slack}]
      puts [format "clock balance: link group %s hold %.1f ps at its partition inputs" $name $slack]
      if {$deficit <= 0} {
        continue
      }
      # A pad takes about 9 ps at FF, so 12 never overshoots.
      set count [expr {max(1, int($deficit / 12.0))}]
      ::clock_pad $block $pad_master [$block findInst $name] $count
      incr added $count
    }
    puts "clock balance link pass $pass: $added pads"
    if {!$added} {
      break
    }
    estimate_parasitics -placement
  }
}

set pins [lmap pin $partition_pins {format %.1f [::clock_arrival $pin]}]
puts [format "clock balance: partition pins at %s ps, flops %.1f to %.1f by the view" \
  [join $pins " "] [expr {[tcl::mathfunc::min {*}$pins] + $view_min}] [expr {[tcl::mathfunc::max {*}$pins] + $view_max}]]
foreach group $groups {
  lassign $group name kind
  if {$kind eq "partitions"} {
    continue
  }
  lassign [::group_arrival [$block findInst $name]] mean low high count
  set pads [expr {[dict exists $::clock_pads $name] ? [dict get $::clock_pads $name] : 0}]
  puts [format "clock group %-22s %-9s %5d sinks  mean %6.1f  %6.1f to %6.1f ps  %2d pads" \
    $name $kind $count $mean $low $high $pads]
}
unset_case_analysis [get_ports test_mode]
