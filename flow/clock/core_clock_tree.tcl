# Core clock tree of the partition

# The stock builder put the registers 264 to 348 ps after the ck_core pin at
# SS, since it delays the ungated registers by three buffers to match its
# gated branches. We take out its buffers and build the tree in levels of the
# same depth for every register:
#   clock mux at the pin, a root buffer beside it
#   upper buffers, at most 8 loads each
#   branch buffers, at most 16 loads each
#   leaf buffers (at most 24 registers) or clock gates, beside their registers
# The slot table's active gate clocks 384 registers. On 16 leaf buffers of its
# own it took 185 ps with a 377 ps slew, so it drives two branch buffers
# instead and hangs on the root, which keeps its registers at the same depth
# as every other. Every buffer sits at the centroid of its loads.
source $::env(PROJECT_ROOT)/flow/clock/tree_procs.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set leaf_master [$db findMaster BUFx12f_ASAP7_75t_L]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set leaf_size 24
set branch_size 16
set upper_size 8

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

# Gates with up to 40 registers drive them directly, larger ones through
# leaf buffers.
set leaf_items [::tree_level $block $leaf_master core_leaf $registers $leaf_size]
set leaves [llength $leaf_items]
set large_gates {}
foreach gate $gates {
  regexp {_ASAP7_75t_(.*)$} [[$gate getMaster] getName] -> vt
  set gated [[$gate findITerm GCLK] getNet]
  set gate_loads [::tree_loads $gated]
  set count [llength $gate_loads]
  if {$count > 40} {
    $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_$vt]
    set leaf_inputs [::tree_level $block $leaf_master core_gated_leaf_[$gate getId] $gate_loads $leaf_size]
    set below [::tree_level $block $trunk_master core_gated_branch_[$gate getId] $leaf_inputs $upper_size]
    foreach input $below {
      $input connect $gated
    }
    $gate setLocation {*}[::load_centroid $below]
    lappend large_gates [$gate findITerm CLK]
    continue
  }

  foreach load $gate_loads {
    $load disconnect
    $load connect $gated
  }
  if {$count <= 8} {
    $gate swapMaster [$db findMaster ICGx2_ASAP7_75t_$vt]
  } else {
    $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_$vt]
    $gate setLocation {*}[::load_centroid $gate_loads]
  }
  lappend leaf_items [$gate findITerm CLK]
}

set branch_items [::tree_level $block $trunk_master core_branch $leaf_items $branch_size]
set upper_items [::tree_level $block $trunk_master core_upper $branch_items $upper_size]
::load_buffer $block $trunk_master core_root $root [concat $upper_items $large_gates] \
  [list $mux_x [expr {$mux_y - [$mux_master getHeight]}]]
puts [format "core clock tree: %d registers on %d leaves, %d clock gates (%d over leaves of their own), %d branch and %d upper buffers" \
  [llength $registers] $leaves [llength $gates] [llength $large_gates] [llength $branch_items] [llength $upper_items]]
