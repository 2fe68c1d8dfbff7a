# Scan chains reordered by clock leaf

# Once the tree is built, neighbours in a chain can sit on different leaves,
# and the shift path from one to the next then needs hold buffers for the skew
# between them (6,867 hold misses in the partition on the first trial). Each
# chain keeps its flops and its lockup latch, and is reordered so that flops of
# one leaf follow each other, leaves in rows from the north edge. Buffers that
# repair put on the old shift paths are removed once they drive nothing.
source $::env(PROJECT_ROOT)/flow/odb_util.tcl
set block [ord::get_db_block]

proc ::chain_next {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $iterm
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found $iterm
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan reorder: [llength $found] scan loads below [$net getName]"
  }
  return [lindex $found 0]
}

set units [$block getDefUnits]
set report {}
for {set chain 0} {$chain < 8} {incr chain} {
  set latch [$block findInst scan_lockup_$chain]
  if {$latch eq "NULL"} {
    continue
  }

  # current order, from the port to the latch
  set head [[$block findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  set first [::chain_next $head]
  set head [$first getNet]
  set load $first
  while {[$load getInst] ne $latch} {
    set flop [$load getInst]
    lappend flops $flop
    set load [::chain_next [[$flop findITerm QN] getNet]]
  }

  # leaves in rows, flops of a leaf in rows
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set groups {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach flop $members {
      lassign [$flop getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    set count [llength $members]
    lappend groups [list [expr {$x / $count}] [expr {$y / $count}] $members]
  }
  set ordered {}
  foreach group [::serpentine $groups [expr {8 * $units}]] {
    set members [lmap flop [lindex $group 2] {concat [$flop getLocation] $flop}]
    foreach item [::serpentine $members [expr {$units / 2}]] {
      lappend ordered [lindex $item 2]
    }
  }

  # restitch
  set previous [::scan_link $block $head $ordered]
  set latch_input [$latch findITerm D]
  $latch_input disconnect
  $latch_input connect $previous
  lappend report [format "chain %d: %d flops on %d leaves" $chain [llength $ordered] [dict size $leaves]]
}

# shift-path buffers left without loads
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set again 1
  }
}
lappend report "$removed buffers without loads removed"
puts [join $report "\n"]
