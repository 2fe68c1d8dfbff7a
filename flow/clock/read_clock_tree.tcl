# Read-clock trees of the partition

# Read data is valid at the pins until 300 ps after its read clock, so each
# dword's domain must be clocked early and tightly. The stock tree balances it
# against its clock gates with delay buffers and puts the capture registers
# 200 ps apart from the entries. We take out the stock buffers of each read
# clock and build three stages of about the same delay from the clock mux:
#   capture registers: buffer, buffer, two buffers (west and east halves)
#   elastic-buffer entries: buffer, clock gate (upsized), leaf buffers
#   the rest of the domain: buffer, buffer, buffer (the reset synchronizer
#   and the registers beside it on a last buffer of their own)
# Each buffer is placed among its loads.
source $::env(PROJECT_ROOT)/flow/clock/tree_procs.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]

# two buffers on one input, each driving the loads on its side
proc ::tree_halves {block master name input loads} {
  set keyed [lmap load $loads {list [lindex [[$load getInst] getLocation] 0] $load}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set middle [expr {[llength $sorted] / 2}]
  ::tree_buffer $block $master ${name}_west $input [lrange $sorted 0 [expr {$middle - 1}]]
  ::tree_buffer $block $master ${name}_east $input [lrange $sorted $middle end]
}

# Loads split in two: the pins of instances matching pattern and every other
# load nearer to their centroid than to the centroid of the rest. An error if
# nothing matches.
proc ::tree_split {loads pattern} {
  set matched {}
  set rest {}
  foreach load $loads {
    if {[string match $pattern [[$load getInst] getName]]} {
      lappend matched $load
    } else {
      lappend rest $load
    }
  }
  if {[llength $matched] == 0 || [llength $rest] == 0} {
    error "read clock tree: [llength $matched] of [llength $loads] loads match $pattern"
  }
  lassign [::load_centroid $matched] match_x match_y
  lassign [::load_centroid $rest] rest_x rest_y
  set near $matched
  set far {}
  foreach load $rest {
    lassign [[$load getInst] getLocation] x y
    if {abs($x - $match_x) + abs($y - $match_y) < abs($x - $rest_x) + abs($y - $rest_y)} {
      lappend near $load
    } else {
      lappend far $load
    }
  }
  return [list $near $far]
}

# read-clock roots: the clock mux behind each dword's capture registers
set roots [dict create]
foreach inst [$block getInsts] {
  if {![string match {*u_elastic_buffer/capture_valid_q*} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [[::net_driver $net] getInst]
  while {[string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver [[::net_driver $net] getInst]
  }
  dict set roots $net [lindex [split [$inst getName] /] 0]
}
if {[dict size $roots] != 4} {
  error "read clock tree: expected 4 read-clock roots, found [dict size $roots]"
}

# An entry's registers on two leaves, split west and east, read up to 102.8 ps
# of clock-pin slew at TT (35 registers over 12 x 22 um on one BUFx12f, against
# 60 ps). Its leaves now take at most 18 registers each, halved across the
# longer side of their spread.
set entry_leaf 18

set index 0
dict for {root dword} $roots {
  set captures {}
  set gates {}
  set others {}
  foreach load [::tree_loads $root] {
    set inst [$load getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } elseif {[string match {*u_elastic_buffer/capture_*} [$inst getName]]} {
      lappend captures $load
    } else {
      lappend others $load
    }
  }

  set capture_net [::tree_buffer $block $buffer_master rck_capture_first_$index $root $captures]
  set capture_net [::tree_buffer $block $buffer_master rck_capture_second_$index $capture_net $captures]
  ::tree_halves $block $buffer_master rck_capture_$index $capture_net $captures

  set gate_pins [lmap gate $gates {$gate findITerm CLK}]
  set domain_net [::tree_buffer $block $buffer_master rck_domain_$index $root [concat $gate_pins $others]]
  set other_net [::tree_buffer $block $buffer_master rck_other_first_$index $domain_net $others]
  # The domain's reset synchronizer sits apart from the other registers, and
  # hung on their last buffer at their centroid its clock pins saw 84 ps of
  # slew at TT (sign-off's clocks check, at most 60). It gets a last buffer of
  # its own, with every load nearer to it than to that centroid.
  lassign [::tree_split $others {*u_reset_sync.*}] near rest
  ::tree_buffer $block $buffer_master rck_other_$index $other_net $rest
  ::tree_buffer $block $buffer_master rck_reset_sync_$index $other_net $near
  set entries 0
  foreach gate $gates {
    regexp {_ASAP7_75t_(.*)$} [[$gate getMaster] getName] -> vt
    $gate swapMaster [$db findMaster ICGx3_ASAP7_75t_$vt]
    set gated [[$gate findITerm GCLK] getNet]
    set gate_loads [::tree_loads $gated]
    foreach input [::tree_level $block $buffer_master rck_entry_${index}_[$gate getId] $gate_loads $entry_leaf] {
      $input connect $gated
    }
    incr entries [llength $gate_loads]
  }
  puts [format "read clock tree %s: %d capture registers, %d clock gates, %d entry registers, %d others, %d of them beside the reset synchronizer" \
    $dword [llength $captures] [llength $gates] $entries [llength $others] [llength $near]]
  incr index
}
