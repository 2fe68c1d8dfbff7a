# Threshold-voltage swaps in place on an ECO's routed database, judged on
# sign-off's parasitics of that route: drivers over the slew or capacitance
# limit, each by a faster flavor of the same cell only. ASAP7's
# flavors of a cell differ only in their implant layers, so no cell moves and
# no wire changes, and the final stage needs no new route.
#
# ECO_SPEF_DIR      sign-off's parasitics of this route (SS.spef, FF.spef)
#
# The fifth top ECO routed every wire again, so its own extraction differs
# from the one its repairs were judged on: sign-off's partial run on it read
# 51 pins over the 320 ps slew limit at SS in both modes, where the flow's view
# had none; after this stage it read 2.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc

set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_procs.tcl]
# A swapped cell reports its nets to the global router, which crashed in
# addDirtyNet (signal 11) under repair_timing with no incremental session
# open. The session is opened and never closed: no net is routed again.
global_route -start_incremental

eco_signoff_view $::env(ECO_SPEF_DIR)
array set before [eco_masters $block]
eco_size_drivers 6 1
# repair_timing's own threshold-voltage move is not used: on the fifth ECO's
# route it turned hold82470 from HB4xp67_ASAP7_75t_R into BUFx4_ASAP7_75t_SL,
# another footprint, which the check below refused.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Every change must keep its footprint, or the route would need redoing
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    error "eco_swap: new cell $name"
  }
  set master [[$inst getMaster] getName]
  if {$before($name) eq $master} {
    continue
  }
  if {![eco_same_footprint $before($name) $master]} {
    error "eco_swap: $name went from $before($name) to $master, another footprint"
  }
  incr swapped
}
puts "eco_swap: $swapped cells swapped to another threshold voltage in place"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
