# SRAM clock pins on an early branch

# Each SRAM takes its clock from a buffer beside its clock pin, driven from a
# branch of the register tree a few levels above the leaf of the nearest
# register, so the SRAM is clocked ahead of the registers that drive its
# inputs and they gain that much hold margin. The branch must pass no clock
# gate, and its driver must be near, or the long wire would cost more than the
# advance (a first trial with four SRAMs on one far branch read a 1.4 ns slew).
source $::env(PROJECT_ROOT)/flow/odb_util.tcl
set block [ord::get_db_block]
set units [$block getDefUnits]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set reach [expr {150 * $units}]

# the net that many buffers above a register, with only buffers up to the root
proc ::branch_above {register levels} {
  set net [[$register findITerm CLK] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [::net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set above $net
  while {1} {
    set driver [::net_driver $above]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return NULL
    }
    if {![string match BUF* $master]} {
      return $net
    }
    set above [[[$driver getInst] findITerm A] getNet]
  }
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend registers [list $x $y $inst]
  }
}

set index 0
foreach entry $::sram_clock_pins {
  lassign $entry pin old_net
  set sram [$pin getInst]
  set box [$sram getBBox]
  set pin_x [expr {[$sram getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set candidates {}
  foreach item $registers {
    lassign $item x y register
    lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $register]
  }
  set candidates [lsort -integer -index 0 $candidates]
  set branch NULL
  set nearest {}
  foreach levels {3 2 1 0} {
    foreach candidate $candidates {
      set net [::branch_above [lindex $candidate 1] $levels]
      if {$net eq "NULL"} {
        continue
      }
      lassign [[[::net_driver $net] getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
      if {$distance <= $reach} {
        set branch $net
        break
      }
      if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $net $levels]
      }
    }
    if {$branch ne "NULL"} {
      break
    }
  }

  # At the east end of class 3 the nearest ungated leaf drivers lay 150.2 and
  # 151.8 um from the two response SRAMs' pins. Such an SRAM takes the nearest
  # branch found, and hold repair covers its inputs.
  if {$branch eq "NULL"} {
    if {![llength $nearest]} {
      error "SRAM branch: no ungated branch for [$sram getName]"
    }
    lassign $nearest distance branch levels
    puts [format "SRAM branch: nearest branch driver for %s is %.1f um away" [$sram getName] \
      [expr {double($distance) / $units}]]
  }

  set clock_net [odb::dbNet_create $block sram_clock_$index]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  set offset [expr {[$sram getOrient] eq "MY" ? 2 * $units : -4 * $units}]
  $buffer setLocation [expr {$pin_x + $offset}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "SRAM branch: [$sram getName] on [$branch getName], $levels levels above a leaf"
  incr index
}
