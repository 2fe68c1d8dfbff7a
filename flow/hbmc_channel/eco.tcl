# ECO on the routed partition

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/odb_util.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set block [ord::get_db_block]
set db [ord::get_db]

proc ::eco_distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# New buffer on input, driving the given pins, recorded for legalization and
# rerouting
proc ::eco_buffer {block master name input pins {location {}}} {
  set buffer [::load_buffer $block $master $name $input $pins $location]
  set net [[$buffer findITerm Y] getNet]
  $net setSigType [$input getSigType]
  lappend ::eco_cells $buffer
  lappend ::eco_nets $input $net
  return $buffer
}

set ::eco_cells {}
set ::eco_nets {}

remove_fillers
global_route -start_incremental

# Scan port buffers
# The chains are stitched after global placement, after the flow has buffered
# its ports, so scan ports that meet a flop or a lockup latch get a buffer now.
set port_master [$db findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set logic [lmap iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
  if {[llength $logic] == 0} {
    continue
  }
  lassign [::port_buffer $block $port_master $bterm $logic] buffer new_net
  if {[$bterm getIoType] eq "INPUT"} {
    $new_net setSigType [$net getSigType]
  }
  lappend ::eco_cells $buffer
  lappend ::eco_nets $net $new_net
  puts "port buffer [$bterm getName]"
}

# Split of high-fanout buffered nets
# A buffer driving more than 100 loads across the elastic-buffer read mux broke
# the 320 ps slew limit, so a second buffer of the same size takes the east half.
set split_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [::net_driver $net]
  if {$driver eq "NULL" || [llength [$net getITerms]] <= 101} {
    continue
  }
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set keyed {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend keyed [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set east [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set input [[$driver_inst findITerm A] getNet]
  ::eco_buffer $block $master split_buffer_$split_index $input $east
  lappend ::eco_nets $net
  puts [format "split %s of %s: %d loads, %d to split_buffer_%d" \
    [$net getName] [$driver_inst getName] [llength $sorted] [llength $east] $split_index]
  incr split_index
}

# Reset synchronizer clock buffers
# The read-clock tree hangs each domain's reset synchronizer on the last buffer
# of the domain's other registers, placed at their centroid, which is up to
# 36 um away. Each synchronizer gets a buffer of its own beside it, in parallel
# with that last buffer, and takes with it every load of that net nearer to
# the synchronizer than to the buffer.
foreach first [$block getInsts] {
  if {![string match {*u_reset_sync.stage1*} [$first getName]] || [$first findITerm CLK] eq "NULL"} {
    continue
  }
  set clock_net [[$first findITerm CLK] getNet]
  set last_buffer [[::net_driver $clock_net] getInst]
  set input [[$last_buffer findITerm A] getNet]
  lassign [$first getLocation] first_x first_y
  lassign [$last_buffer getLocation] buffer_x buffer_y
  set near {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $last_buffer
        && [::eco_distance $inst $first_x $first_y] < [::eco_distance $inst $buffer_x $buffer_y]} {
      lappend near $iterm
    }
  }
  regexp {g_dword\\?\[(\d+)\\?\]} [$first getName] -> dword
  ::eco_buffer $block [$last_buffer getMaster] rck_reset_sync_$dword $input $near
  lappend ::eco_nets $clock_net
  puts [format "reset synchronizer clock of dword %d: %d loads from %s to rck_reset_sync_%d" \
    $dword [llength $near] [$last_buffer getName] $dword]
}

# Legalize the new cells only
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $::eco_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets again
set rerouted [lsort -unique $::eco_nets]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $::eco_cells] new cells, [llength $rerouted] nets to route again"
global_route -end_incremental

# An incremental detailed route can stop with DRT-1231 on a pin of a net that
# was not touched. That net's wire is then destroyed too and the route repeated.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
set attempt 0
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set messages [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages]
  if {$message ne "DRT-1231" || [llength $pins] == 0 || [incr attempt] > 2} {
    error $message
  }
  foreach {line pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "DRT-1231 on $pin: wire of [$net getName] destroyed"
  }
}

# Antennas of the new routes
set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_round
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_design_area

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
