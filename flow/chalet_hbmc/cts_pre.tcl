# Clock tree settings, SRAM clock pins held off the tree

source $::env(PROJECT_ROOT)/flow/clock/wire_rc.tcl
source $::env(PROJECT_ROOT)/flow/clock/clock_muxes.tcl

# The tree builder would put the 16 SRAMs on a macro tree of their own, clocked
# well ahead of the registers that feed them. Their clock pins are taken off
# here and hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "[llength $::sram_clock_pins] SRAM clock pins held off the tree"

# Clock roots
# Placement's repair buffers long nets, the clock ports' nets too. The tree
# builder then took the first such buffer on ck_core (at x = 289 um, 190 um west
# of the pin) for a sink, and reached the clock mux and the partitions' pins
# through it: 428 ps from the pin to the mux. Those buffers are removed, so the
# builder sees the port's real sinks. The port's own input buffer stays.
source $::env(PROJECT_ROOT)/flow/odb_util.tcl
set block [ord::get_db_block]
proc ::root_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] && ![$master isBlock]} {
      if {![string match input* [$inst getName]]} {
        lappend found [$inst getName]
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[::root_buffers [$out getNet]]
        }
      }
    }
  }
  return $found
}
set removed {}
foreach port {ck_core scan_clk} {
  lappend removed {*}[::root_buffers [[$block findBTerm $port] getNet]]
}
# remove_buffers with no names strips every buffer in the design.
if {[llength $removed]} {
  remove_buffers {*}$removed
}
puts "[llength $removed] buffers removed from the clock ports' nets: $removed"

# The clock mux and the gates that select its inputs go beside the ck_core
# pin, in the gap between the middle SRAM pairs, so the register tree starts
# at the pin.
set pin_box [[lindex [[$block findBTerm ck_core] getBPins] 0] getBBox]
set mux_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set mux_y [expr {[[$block getCoreArea] yMax] - 4 * 270}]
set clock_net [[$block findBTerm ck_core] getNet]
set mux {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    lappend mux $inst
  }
}
if {[llength $mux] != 1} {
  error "ck_core feeds [llength $mux] cells outside the partitions, not the clock mux alone"
}
set mux [lindex $mux 0]
set moved [list $mux]
foreach iterm [$mux getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne $clock_net && [$iterm getNet] ne "NULL"} {
    set driver [::net_driver [$iterm getNet]]
    if {$driver ne "NULL"} {
      lappend moved [$driver getInst]
    }
  }
}
set offset 0
foreach inst $moved {
  $inst setLocation [expr {$mux_x - 2000 + $offset}] $mux_y
  $inst setPlacementStatus PLACED
  incr offset 1000
  puts "clock root cell [$inst getName] ([[$inst getMaster] getName]) beside the ck_core pin"
}

# The tree builder took the mux for the ninth sink of the ck_core net beside
# the eight partition pins, and reached it through the H-tree that spans the
# partitions (417 ps after the pin at FF). A buffer beside the pin now carries
# the partitions' pins on a net of their own, so the port's net holds only the
# mux and that buffer.
set partition_net [odb::dbNet_create $block ck_core_partitions]
set partition_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] \
  ck_core_partition_root]
[$partition_root findITerm A] connect $clock_net
[$partition_root findITerm Y] connect $partition_net
set moved_pins 0
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    $iterm connect $partition_net
    incr moved_pins
  }
}
if {$moved_pins != 8} {
  error "ck_core reaches $moved_pins partition pins, not 8"
}
$partition_root setLocation [expr {$mux_x + 3000}] [expr {$mux_y - 4 * 270}]
$partition_root setPlacementStatus PLACED
detailed_placement
