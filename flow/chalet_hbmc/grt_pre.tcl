# Routing layer adjustments

# The first detailed route left 45,000 of its 51,755 violations on M2 to M4,
# most of them end-of-line and shorts at the cells' pins on M2, in the middle
# of the strip. Every pin is reached from M2, so the global route now keeps a
# half of M2 free there and moves the long lanes up to M4 to M7, which were
# 31%, 8%, 20% and 1% used.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# Clock spines
source $::env(PROJECT_ROOT)/flow/odb_util.tcl
# The spines' nets are held to M6 and M7, so the mirrored arms of a spine get
# the same layers and the same length (the first route gave them different
# detours and layers and spread the partition pins over 32 ps). The router
# holds every clock net that drives no register or block to the clock layers,
# but only the spines need that. Every other clock net is therefore routed as
# a signal, on the layers it had before, and grt_post.tcl marks it as a clock
# again.
# The spines' buffers are held in place, so that detailed placement after the
# repair moves none of them. The repair leaves their nets and buffers alone
# too, since the spines are sized and balanced by construction and a net that
# the repair changes is routed again at the end.
set ::routed_as_signal {}
set ::spine_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[odb::dbBoolProperty_find $net clock_spine] ne "NULL"} {
    lappend ::spine_nets $net
    set spine_buffer [[::net_driver $net] getInst]
    $spine_buffer setPlacementStatus FIRM
    $spine_buffer setDoNotTouch 1
    $net setDoNotTouch 1
    continue
  }
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setSigType SIGNAL
  lappend ::routed_as_signal $net
}
puts "clock nets routed as signals: [llength $::routed_as_signal]"

# Supply pins of the kept cells
# global_connect leaves cells marked dont-touch alone, so the scan tree that
# cts_pre.tcl keeps and the spines' buffers kept above had no supply net in the
# final database, though their rails abut the grid (sign-off's grid check of
# the route of 132f9b9: 114 supply pins on no net). Their mark is lifted for
# one global_connect and set again.
set kept [lmap inst [[ord::get_db_block] getInsts] {
  expr {[$inst isDoNotTouch] ? $inst : [continue]}
}]
foreach inst $kept {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
set unconnected 0
foreach inst $kept {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "grt_pre: $unconnected supply pins of kept cells on no net after global_connect"
}
puts "supply pins joined for [llength $kept] kept cells"
set_routing_layers -clock M6-M7
