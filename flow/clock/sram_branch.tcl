# SRAM clock pins on an early branch

# Each SRAM takes its clock two buffer levels above the leaf of the nearest
# ungated register, about 60 ps ahead of the registers that drive its inputs.
# Its inputs then gain that much hold margin, which would otherwise take
# several hold buffers on each of its 264 inputs.
set block [ord::get_db_block]
set levels 2

proc ::branch_above {register levels} {
  set net [[$register findITerm CLK] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend registers [list $x $y $inst]
  }
}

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
  set branch NULL
  foreach candidate [lsort -integer -index 0 $candidates] {
    set branch [::branch_above [lindex $candidate 1] $levels]
    if {$branch ne "NULL"} {
      break
    }
  }
  if {$branch eq "NULL"} {
    error "SRAM branch: no buffered branch near [$sram getName]"
  }
  $pin connect $branch
  puts "SRAM branch: [$sram getName] on [$branch getName]"
}
