# Clock figures of the top at the slow corner, from one database and mode

if {![info exists ::clock_report_in_flow]} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(CLOCK_DATABASE)
  set ::clock_tree_built 1
  cd $::env(PROJECT_ROOT)
  read_sdc $::env(CLOCK_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M6
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
source $::env(PROJECT_ROOT)/flow/clock/htree.tcl
source $::env(PROJECT_ROOT)/flow/clock/view.tcl
# In the flow's session test_mode is free, and its arrivals at the clock mux
# would count as clock arrivals below it.
if {[info exists ::clock_report_in_flow]} {
  set_case_analysis 0 [get_ports test_mode]
}
set block [ord::get_db_block]
set mode [expr {[llength [get_clocks -quiet ck_core]] ? "func" : "shift"}]
set clock_pin [expr {$mode eq "func" ? "ck_core" : "scan_clk"}]

proc ::sta_name {name} {
  return [string map {\\ {}} $name]
}

proc ::spread {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $values 0] $mean [lindex $values end]]
}

# partition pins, and their flops by the view
lassign [::view_insertion $clock_pin] view_min view_max
set pins {}
foreach inst [lsort [lmap inst [$block getInsts] {
  expr {[regexp {^u_ch[0-7]$} [$inst getName]] ? [$inst getName] : [continue]}
}]] {
  lappend pins [::clock_arrival $inst/$clock_pin]
}
lassign [::spread $pins] pin_low pin_mean pin_high
set flop_low [expr {$pin_low + $view_min}]
set flop_high [expr {$pin_high + $view_max}]

# the top's own registers, latches and SRAMs
set registers {}
set unclocked {}
set srams {}
set slews {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq "fakeram7_64x256"} {
      lappend srams [$inst getName]
    }
    continue
  }
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {![llength $pin]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival) > 1e6} {
    lappend unclocked [$inst getName]
    continue
  }
  dict set registers [::sta_name [$inst getName]] $arrival
  lappend slews [get_property $pin slew_max]
}
lassign [::spread [dict values $registers]] top_low top_mean top_high
set slew_high [tcl::mathfunc::max {*}$slews]

# registers on the class ports' paths, and the partitions, which launch and
# capture the PHY ports, against their mean
set port_registers [dict create]
set class_inputs [get_ports {cl*_req_* cl*_rsp_ready}]
set class_outputs [get_ports {cl*_req_ready cl*_rsp_valid cl*_rsp_id* cl*_rsp_write cl*_rsp_err cl*_rsp_rdata*}]
foreach cell [concat [get_fanout -from $class_inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to $class_outputs -flat -startpoints_only -only_cells]] {
  set name [get_full_name $cell]
  if {[dict exists $registers $name]} {
    dict set port_registers $name [dict get $registers $name]
  }
}
foreach pin $pins {
  dict set port_registers partition_[dict size $port_registers] [expr {$pin + ($view_min + $view_max) / 2.0}]
}
set port_skew 0
if {[dict size $port_registers]} {
  lassign [::spread [dict values $port_registers]] port_low port_mean port_high
  set port_skew [expr {max($port_high - $port_mean, $port_mean - $port_low)}]
}

# SRAM clocks against the registers that drive their inputs
set advances {}
foreach sram $srams {
  set arrival [::clock_arrival $sram/clk]
  set drivers {}
  foreach cell [get_fanin -to [get_pins $sram/wd_in*] -flat -startpoints_only -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} {
      lappend drivers [dict get $registers $name]
    }
  }
  if {[llength $drivers]} {
    lappend advances [expr {[lindex [::spread $drivers] 0] - $arrival}]
  }
}

set block_low [expr {min($top_low, $flop_low)}]
set block_high [expr {max($top_high, $flop_high)}]
puts [format "clock report (%s, slow corner): %s" $mode [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : "flow session"}]]
puts [format "  partition %s pins      %6.1f to %6.1f ps" $clock_pin $pin_low $pin_high]
puts [format "  partition flops (view) %6.1f to %6.1f ps, view insertion %.1f to %.1f" $flop_low $flop_high $view_min $view_max]
puts [format "  top registers          %6.1f to %6.1f ps, mean %.1f, %d registers" $top_low $top_high $top_mean [dict size $registers]]
puts [format "  block                  insertion %.1f ps, skew %.1f ps" $block_high [expr {$block_high - $block_low}]]
puts [format "  class port registers   %d, within %.1f ps of their mean" [dict size $port_registers] $port_skew]
if {[llength $advances]} {
  puts [format "  SRAM clock advance     %.1f to %.1f ps over the earliest register driving its data" \
    [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
}
puts [format "  register clock slew    %.1f ps at most" $slew_high]
if {[llength $unclocked]} {
  puts "  registers without a clock arrival: [llength $unclocked], first [lindex $unclocked 0]"
}
if {[info exists ::clock_report_in_flow]} {
  unset_case_analysis [get_ports test_mode]
}
