# Flat timing of chalet_hbmc and its eight partitions, one corner and one mode a session (OpenSTA, ps)

source [file join [file dirname [info script]] check_procs.tcl]

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set libs [lmap lib [setting FLAT_LIBS] { file normalize $lib }]
set top_netlist [file normalize [setting FLAT_TOP_NETLIST]]
set top_spef [file normalize [setting FLAT_TOP_SPEF]]
set channel_netlist [file normalize [setting FLAT_CHANNEL_NETLIST]]
set channel_spef [file normalize [setting FLAT_CHANNEL_SPEF]]
set start [clock seconds]

# A Gray table is written only by a run that reaches the end of the bus
# section, so a stale one from an earlier run is removed first.
set gray_table ""
if {[info exists ::env(FLAT_GRAY_TABLE)] && [string trim $::env(FLAT_GRAY_TABLE)] ne ""} {
  set gray_table [file normalize [string trim $::env(FLAT_GRAY_TABLE)]]
  file delete $gray_table
}

# The constraints name their files from the project root.
cd [file dirname [file dirname [file normalize [info script]]]]
set sdc flow/chalet_hbmc/$mode.sdc

if {$corner ni {slow fast}} { quit "FLAT_CORNER is $corner, not slow or fast" }
foreach file [concat $libs [list $top_netlist $top_spef $channel_netlist $channel_spef $sdc]] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} { quit "can't read $file" }
}

# targets
array set limit {
  core_insertion 600
  core_skew_partition 80
  core_skew_block 100
  read_insertion 350
  read_skew 80
  capture_latency 250
  gray_spread 250
  gray_delay 1000
}

# The clock targets hold at SS, the Gray bus targets at both corners.
set clocks_judged [expr {$corner eq "slow"}]

set misses {}

proc judge {what value limit {judged 1}} {
  if {!$judged} { return "-" }
  if {$value <= $limit} { return "ok" }
  lappend ::misses [format "%s is %.1f ps, above %g" $what $value $limit]
  return "FAIL"
}

proc judge_slack {what slack} {
  if {$slack >= 0} { return "ok" }
  lappend ::misses [format "%s is %.1f ps" $what $slack]
  return "FAIL"
}

proc verdict {results} {
  if {"FAIL" in $results} { return "FAIL" }
  if {"ok" in $results} { return "ok" }
  return "-"
}

proc finish {} {
  puts "\n[llength $::misses] missed, [expr {[clock seconds] - $::start}] s"
  foreach miss $::misses {
    puts "FAIL $::corner $::mode: $miss"
  }
  exit [expr {[llength $::misses] ? 1 : 0}]
}

# The set_max_transition that the requirements tie to a measurement of clock
# pin slew is not measured here, so an SDC that gains one stops the run.
foreach file [glob flow/*/*.sdc] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regexp -line {^\s*set_max_transition.*-clock_path} $text]} {
    quit "$file limits the clock-path slew, which this script does not measure"
  }
}

# netlists
# The kit's libraries give timing groups on output pins, which OpenSTA skips
# with one warning each, thousands in all.
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
read_verilog $top_netlist
read_verilog $channel_netlist
sta::redirect_string_begin
set status [catch { link_design chalet_hbmc } linked]
set messages [sta::redirect_string_end]
if {$status || !$linked} { quit "chalet_hbmc did not link: $linked $messages" }
if {[regexp -line {^(Warning|Error).*} $messages line]} { quit "link: $line" }
for {set channel 0} {$channel < 8} {incr channel} {
  set partition [get_cells -quiet u_ch$channel]
  if {![llength $partition] || [get_property $partition ref_name] ne "hbmc_channel"} {
    quit "the top has no instance u_ch$channel of hbmc_channel"
  }
  if {![llength [get_cells -quiet u_ch$channel/*]]} {
    quit "u_ch$channel is empty, so hbmc_channel came from a view and not from its netlist"
  }
}

# parasitics
sta::redirect_string_begin
set status [catch {
  read_spef $top_spef
  for {set channel 0} {$channel < 8} {incr channel} {
    read_spef -path u_ch$channel $channel_spef
  }
} result]
set messages [sta::redirect_string_end]
if {$status} { quit "parasitics: $result" }
if {[regexp -line {^(Warning|Error).*} $messages line]} { quit "parasitics: $line" }

# Every loaded net must have parasitics. The tree's dummy loads and some tie
# cells drive nets without a load, which carry none.
with_output_to_variable messages {
  report_parasitic_annotation -report_unannotated
}
set bare 0
foreach line [split [string trim $messages] "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} continue
  set pin [sta::find_pin [string trim $line]]
  if {$pin eq "NULL"} { quit "can't parse the parasitic annotation report: $line" }
  if {[load_count $pin]} {
    incr bare
    set example [string trim $line]
    set bare_drivers($example) 1
  }
}
# Such nets fail the run, but the figures below are still taken, with no wire
# where a net has no parasitics, so that the run shows what else it misses.
if {$bare} {
  set message "$bare loaded nets have no parasitics or only some, for example at $example"
  lappend misses $message
  puts "$message: timed without those wires"
}

# constraints
set ::clock_tree_built 1
read_sdc $sdc

# The partitions bound the crossings between ck_core and each read clock in
# their own constraints (Gray pointers, buffer entries, core reset). The top's
# constraints leave them out because the top times the partitions by their
# views, so the flat run restates them for every read clock.
if {$mode eq "func"} {
  set read_clocks [get_clocks -quiet ch*_rck_pc*_dw*]
  if {[llength $read_clocks] != 32} { quit "$sdc defines [llength $read_clocks] read clocks, not 32" }
  foreach read_clock $read_clocks {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks ck_core] -to $read_clock
    # Same crossings as above, hold has no meaning between unrelated clocks.
    set_false_path -hold -from [get_clocks ck_core] -to $read_clock
    set_max_delay 1000 -ignore_clock_latency -from $read_clock -to [get_clocks ck_core]
    # Same crossings as above.
    set_false_path -hold -from $read_clock -to [get_clocks ck_core]
  }
} else {
  # The partition's shift constraints except hold at the D inputs of the first
  # synchronizer stages and the read return's deskew registers: with scan_en
  # at 1 they capture nothing from D, and D comes across a crossing whose two
  # trees shift mode both runs on scan_clk. The flat run restates that
  # exception for each of the eight partitions, and only it.
  set excepted {}
  foreach pattern {g_dword*/u_write_pointer_sync.stage1*/D g_dword*/u_read_pointer_sync.stage1*/D
                   u_read_return/deskew_q*/D} {
    set counts {}
    for {set channel 0} {$channel < 8} {incr channel} {
      set pins [get_pins -quiet u_ch$channel/$pattern]
      lappend counts [llength $pins]
      set excepted [concat $excepted $pins]
    }
    if {[lindex $counts 0] == 0 || [llength [lsort -unique $counts]] != 1} {
      quit "the partitions' pins $pattern number $counts, not the same in all eight"
    }
  }
  set_false_path -hold -to $excepted
}

# setup and hold
puts "\nflat timing of chalet_hbmc, $corner corner, $mode mode"
puts "top:       $top_netlist $top_spef"
puts "partition: $channel_netlist $channel_spef"
puts [format "\n%-8s %12s %14s  %s" check "WNS (ps)" "TNS (ps)" result]
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {abs($wns) > 1e20} { quit "no $check paths found" }
  puts [format "%-8s %12.1f %14.1f  %s" $check $wns $tns [judge_slack "$check WNS" $wns]]
}
# the worst path of each check, for the record
foreach side {max min} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    puts [format "worst %s path: %.1f ps, %s to %s" [expr {$side eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

if {$mode ne "func"} {
  finish
}

proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e20} {
    quit "no clock arrives at [get_full_name $pin]"
  }
  return $time
}

# Latest arrival at the pin of a partition, taken at the driver of its net on the
# top side, so the top's wire to the pin counts into the partition.
proc pin_arrival {name} {
  set net [get_nets -of_objects [get_pins $name]]
  set pins [$net connected_pin_iterator]
  set driver ""
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} { set driver $pin }
  }
  $pins finish
  if {$driver eq ""} { quit "no driver found for $name" }
  return [arrival $driver]
}

proc spread {times} {
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

# ck_core insertion and skew
# The requirements bound insertion and skew at the flops. The SRAMs' clock pins
# are counted apart: their branch leads the registers that drive them on
# purpose (CLOCK_SRAM_ADVANCE in the top's configuration), and their setup and
# hold are timed above.
set sram_pins {}
foreach pin [all_registers -edge_triggered -clock ck_core -clock_pins] {
  if {[get_property [get_property [get_cells -of_objects $pin] liberty_cell] is_memory]} {
    lappend sram_pins [arrival $pin]
    continue
  }
  set group top
  regexp {^u_ch([0-7])/} [get_full_name $pin] -> group
  lappend core_arrivals($group) [arrival $pin]
  lappend core_arrivals(block) [arrival $pin]
}
if {[llength $sram_pins] != 16} { quit "found [llength $sram_pins] SRAM clock pins on ck_core, not 16" }
puts "\nck_core from the top pin (ps)"
puts [format "%-6s %7s %9s %10s %7s  %s" level flops "at pin" insertion skew result]
for {set channel 0} {$channel < 8} {incr channel} {
  if {![info exists core_arrivals($channel)]} { quit "no ck_core register found in u_ch$channel" }
  set times $core_arrivals($channel)
  set insertion [tcl::mathfunc::max {*}$times]
  set skew [spread $times]
  set result [verdict [list \
    [judge "ck_core insertion in u_ch$channel" $insertion $limit(core_insertion) $clocks_judged] \
    [judge "ck_core skew in u_ch$channel" $skew $limit(core_skew_partition) $clocks_judged]]]
  puts [format "%-6s %7d %9.1f %10.1f %7.1f  %s" u_ch$channel [llength $times] [pin_arrival u_ch$channel/ck_core] $insertion $skew $result]
}
foreach group {top block} {
  if {![info exists core_arrivals($group)]} { quit "no ck_core register found in the top" }
  set insertion [tcl::mathfunc::max {*}$core_arrivals($group)]
  set skew [spread $core_arrivals($group)]
  set results [list [judge "ck_core insertion in $group" $insertion $limit(core_insertion) $clocks_judged]]
  if {$group eq "block"} {
    lappend results [judge "ck_core skew across the block" $skew $limit(core_skew_block) $clocks_judged]
  }
  set result [verdict $results]
  puts [format "%-6s %7d %9s %10.1f %7.1f  %s" $group [llength $core_arrivals($group)] "" $insertion $skew $result]
}
puts [format "%-6s %7d %9s %10s %7s  %s" SRAMs [llength $sram_pins] "" \
  [format "%.1f to %.1f" [tcl::mathfunc::min {*}$sram_pins] [tcl::mathfunc::max {*}$sram_pins]] "" "not judged"]

# Read clocks, from the partition pin. The capture registers are the 65 that
# take the dword's read data straight from its pins.
puts "\nread clocks from the partition pin (ps)"
puts [format "%-16s %6s %10s %7s %16s  %s" clock flops insertion skew "capture latency" result]
for {set channel 0} {$channel < 8} {incr channel} {
  foreach pc {0 1} {
    foreach dw {0 1} {
      set clock ch${channel}_rck_pc${pc}_dw${dw}
      set pins [all_registers -edge_triggered -clock $clock -clock_pins]
      if {![llength $pins]} { quit "no register found on $clock" }
      set origin [pin_arrival u_ch$channel/rck_pc${pc}_dw${dw}]
      set times [lmap pin $pins { arrival $pin }]
      set insertion [expr {[tcl::mathfunc::max {*}$times] - $origin}]
      set skew [spread $times]

      set data [get_ports ch${channel}_rd_pc${pc}_dw${dw}_*]
      set capture [get_fanout -from $data -endpoints_only -flat -only_cells]
      if {[llength $capture] != 65} { quit "$clock has [llength $capture] capture registers, not 65" }
      set latency [tcl::mathfunc::max {*}[lmap cell $capture { arrival [get_pins [get_full_name $cell]/CLK] }]]
      set latency [expr {$latency - $origin}]

      set results [list \
        [judge "$clock insertion" $insertion $limit(read_insertion) $clocks_judged] \
        [judge "$clock skew" $skew $limit(read_skew) $clocks_judged] \
        [judge "$clock capture latency" $latency $limit(capture_latency) $clocks_judged]]
      set result [verdict $results]
      puts [format "%-16s %6d %10.1f %7.1f %16.1f  %s" $clock [llength $pins] $insertion $skew $latency $result]
    }
  }
}

# Gray pointer buses, found by their first synchronizer stage and checked
# against the pointer registers that launch them. Synthesis merges the top Gray
# bit with the equal binary bit, so either name launches it.
set pattern {^u_ch([0-7])/g_dword\[([0-3])\][./]u_elastic_buffer[./]u_(write|read)_pointer_sync[./]stage1\[([0-3])\]}
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  if {![regexp $pattern $name -> channel dword side bit]} continue
  set data [get_pins $name/D]
  set sources [get_fanin -to $data -startpoints_only -only_cells -flat]
  set source [get_full_name [lindex $sources 0]]
  set expected "^u_ch$channel/g_dword\\\[$dword\\\]\[./\]u_elastic_buffer\[./\]${side}_(gray|binary)_q\\\[$bit\\\]"
  if {[llength $sources] != 1 || ![regexp $expected $source]} {
    quit "$name takes [join [lmap one $sources { get_full_name $one }] {, }], not the ${side} pointer bit $bit"
  }
  set late [expr {max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall])}]
  set launch [arrival [get_pins $source/CLK]]
  set bus $channel,$dword,$side
  lappend bus_arrivals($bus) $late
  lappend bus_delays($bus) [expr {$late - $launch}]
  foreach pin [get_fanin -to $data -flat] {
    if {[info exists bare_drivers([get_full_name $pin])]} { set bus_bare($bus) 1 }
  }
}
if {[array size bus_arrivals] != 64} { quit "found [array size bus_arrivals] Gray buses, not 64" }

puts "\nGray pointer buses, latest arrival at the first synchronizer stage (ps)"
puts [format "%-22s %-16s %7s %7s  %s" bus "capture clock" spread delay result]
for {set channel 0} {$channel < 8} {incr channel} {
  for {set dword 0} {$dword < 4} {incr dword} {
    set read_clock ch${channel}_rck_pc[expr {$dword / 2}]_dw[expr {$dword % 2}]
    foreach side {write read} to [list ck_core $read_clock] {
      set bus $channel,$dword,$side
      if {[llength $bus_arrivals($bus)] != 4} { quit "$read_clock $side pointer has [llength $bus_arrivals($bus)] bits, not 4" }
      set spread [spread $bus_arrivals($bus)]
      set delay [tcl::mathfunc::max {*}$bus_delays($bus)]
      set results [list \
        [judge "$read_clock $side pointer spread" $spread $limit(gray_spread)] \
        [judge "$read_clock $side pointer delay" $delay $limit(gray_delay)]]
      set wires all
      if {[info exists bus_bare($bus)]} {
        set wires missing
        lappend misses "$read_clock $side pointer is timed without some of its parasitics"
        lappend results FAIL
      }
      set result [verdict $results]
      puts [format "%-22s %-16s %7.1f %7.1f  %s" "$read_clock $side" $to $spread $delay $result]
      lappend gray_rows [format "%-16s %-7s %-16s %5d %8.1f %8.1f  %s" $read_clock $side $to [llength $bus_arrivals($bus)] $spread $delay $wires]
    }
  }
}

# The table for the Gray bus report, one bus a line, with the limits it is judged by
if {$gray_table ne ""} {
  set handle [open $gray_table.part w]
  puts $handle "# Gray pointer buses of chalet_hbmc, $corner corner, $mode mode (ps)"
  puts $handle "# top: $top_netlist $top_spef"
  puts $handle "# partition: $channel_netlist $channel_spef"
  puts $handle "# limits: spread $limit(gray_spread) delay $limit(gray_delay)"
  puts $handle "# clock pointer capture bits spread delay parasitics"
  puts $handle [join $gray_rows "\n"]
  close $handle
  file rename -force $gray_table.part $gray_table
}

finish
