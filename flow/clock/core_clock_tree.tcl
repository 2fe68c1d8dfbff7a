# Core clock tree of the partition

# The stock builder put the registers 264 to 348 ps after the ck_core pin at
# SS, since it delays the ungated registers by three buffers to match its
# gated branches. We take out its buffers and build the tree in levels of the
# same depth for every register:
#   clock mux at the pin, a root buffer beside it
#   upper buffers, at most 8 loads each
#   branch buffers, at most 16 loads each
#   leaf buffers, at most 24 registers each
# A clock gate stands in for one of these buffers. On its own, an ICGx4 took
# 104 ps to drive a queue entry's 33 registers (140 ps of slew), so a gate
# with more than 8 registers drives leaf buffers of its own and moves up a
# level, and the slot table's 384-register gate moves up two. Every buffer
# sits at the centroid of its loads.
source $::env(PROJECT_ROOT)/flow/clock/tree_procs.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set leaf_master [$db findMaster BUFx12f_ASAP7_75t_L]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set leaf_size 24
set branch_size 16
set upper_size 8
set small_gate 8

# clock mux at the pin
set port [$block findBTerm ck_core]
set mux NULL
foreach load [::tree_loads [$port getNet]] {
  if {[string match AO21* [[[$load getInst] getMaster] getName]]} {
    set mux [$load getInst]
  }
}
if {$mux eq "NULL"} {
  error "core clock tree: no clock mux on ck_core"
}
set core [$block getCoreArea]
set pin_box [$port getBBox]
set mux_master [$mux getMaster]
set mux_x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - [$mux_master getWidth])}]
set mux_y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - [$mux_master getHeight])}]
$mux setLocation $mux_x $mux_y
set root [[$mux findITerm Y] getNet]

# registers and gates below the mux
set registers {}
set gates {}
foreach load [::tree_loads $root] {
  if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
    lappend gates [$load getInst]
  } else {
    lappend registers $load
  }
}

# A gate takes the place of the level whose fanout its registers need: a
# leaf for a few registers, a branch above its own leaves, or an upper buffer
# above its own leaves and branches.
set leaf_items [::tree_level $block $leaf_master core_leaf $registers $leaf_size]
set leaves [llength $leaf_items]
set branch_gates {}
set upper_gates {}
foreach gate $gates {
  regexp {_ASAP7_75t_(.*)$} [[$gate getMaster] getName] -> vt
  set gated [[$gate findITerm GCLK] getNet]
  set gate_loads [::tree_loads $gated]
  set count [llength $gate_loads]
  if {$count <= $small_gate} {
    foreach load $gate_loads {
      $load disconnect
      $load connect $gated
    }
    $gate swapMaster [$db findMaster ICGx2_ASAP7_75t_$vt]
    lappend leaf_items [$gate findITerm CLK]
    continue
  }

  $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_$vt]
  set below [::tree_level $block $leaf_master core_gated_leaf_[$gate getId] $gate_loads $leaf_size]
  if {[llength $below] <= $upper_size} {
    lappend branch_gates [$gate findITerm CLK]
  } else {
    set below [::tree_level $block $trunk_master core_gated_branch_[$gate getId] $below $upper_size]
    lappend upper_gates [$gate findITerm CLK]
  }
  foreach input $below {
    $input connect $gated
  }
  $gate setLocation {*}[::load_centroid $below]
}

set branch_items [::tree_level $block $trunk_master core_branch $leaf_items $branch_size]
set upper_items [::tree_level $block $trunk_master core_upper [concat $branch_items $branch_gates] $upper_size]
::load_buffer $block $trunk_master core_root $root [concat $upper_items $upper_gates] \
  [list $mux_x [expr {$mux_y - [$mux_master getHeight]}]]
puts [format "core clock tree: %d registers on %d leaves, %d clock gates (%d as branches, %d as upper buffers), %d branch and %d upper buffers" \
  [llength $registers] $leaves [llength $gates] [llength $branch_gates] [llength $upper_gates] \
  [llength $branch_items] [llength $upper_items]]
