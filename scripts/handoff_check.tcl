# Read-back of one level's hand-off views in one mode, with their ports compared (OpenROAD)

source [file join [file dirname [info script]] check_procs.tcl]

proc readable {file} {
  if {![file isfile $file] || [file size $file] == 0} { quit "can't read $file" }
  return $file
}

set level [setting CHECK_LEVEL]
set mode [setting CHECK_MODE]
set folder [file normalize [setting CHECK_DIR]]
set lefs [lmap file [setting CHECK_LEFS] { readable $file }]
set libs [lmap file [setting CHECK_LIBS] { readable $file }]

set suffix [expr {$mode eq "shift" ? "_shift" : ""}]
set level_lef [readable $folder/$level.lef]
set netlist [readable $folder/$level.v]
set sdc [readable $folder/${level}_$mode.sdc]
set views [lmap corner {slow typical fast} { readable $folder/$level${suffix}_$corner.lib }]
# SS is read last, so the constraints are timed with the slow libraries and
# their own corner's wires.
set spefs [lmap corner {FF TT SS} { readable $folder/${level}_$corner.spef }]

set misses {}
proc miss {message} {
  lappend ::misses $message
}

# Directions in one spelling for all three views
proc direction {name} {
  switch -- [string tolower $name] {
    input { return input }
    output { return output }
    inout - bidirect { return inout }
    default { return [string tolower $name] }
  }
}

# abstract
foreach lef $lefs {
  read_lef $lef
}
read_lef $level_lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { quit "$level_lef holds no macro $level" }
set lef_ports [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
    continue
  }
  dict set lef_ports [$mterm getName] [direction [$mterm getIoType]]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "LEF %s: %s, %.3f x %.3f um, %d signal pins" [file tail $level_lef] $level \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [dict size $lef_ports]]

# netlist
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $level
set block [ord::get_db_block]
set netlist_ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict set netlist_ports [$bterm getName] [direction [$bterm getIoType]]
}
puts "netlist [file tail $netlist]: [llength [$block getInsts]] instances, [dict size $netlist_ports] ports"

proc compare {what ports reference reference_name} {
  set missing 0
  dict for {name direction} $reference {
    if {![dict exists $ports $name]} {
      if {[incr missing] <= 5} { miss "$what has no port $name, which the $reference_name has" }
    } elseif {[dict get $ports $name] ne $direction} {
      miss "$what has $name as [dict get $ports $name], the $reference_name as $direction"
    }
  }
  if {$missing > 5} { miss "$what lacks [expr {$missing - 5}] more of the $reference_name's ports" }
  set extra 0
  dict for {name direction} $ports {
    if {![dict exists $reference $name]} {
      if {[incr extra] <= 5} { miss "$what has a port $name, which the $reference_name lacks" }
    }
  }
  if {$extra > 5} { miss "$what has [expr {$extra - 5}] more ports that the $reference_name lacks" }
}

compare "netlist [file tail $netlist]" $netlist_ports $lef_ports LEF

# Liberty models, read after the link because each holds a cell of the
# level's own name
foreach view $views {
  set library [file rootname [file tail $view]]
  read_liberty $view
  set cell [get_lib_cells -quiet $library/$level]
  if {![llength $cell]} { quit "$view has no library $library with a cell $level" }
  # write_timing_model lists the supply pins as plain inputs without load,
  # so they are matched to the abstract's supply pins by name.
  set view_ports [dict create]
  set view_supplies {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus] || [$port is_pwr_gnd]} continue
    set name [get_full_name $port]
    if {$name in $supplies} {
      lappend view_supplies $name
      continue
    }
    dict set view_ports $name [direction [get_property $port direction]]
  }
  puts "Liberty [file tail $view]: [dict size $view_ports] signal pins, supplies [join [lsort $view_supplies] {, }]"
  compare "Liberty [file tail $view]" $view_ports $lef_ports LEF
}

# Every net with a load must have parasitics, except where the tree's dummy
# loads and tie cells drive nets without one.
# parasitics, one corner at a time
foreach spef $spefs {
  read_spef $spef
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set bare 0
  set example ""
  foreach line [split [string trim $report] "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} continue
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "NULL"} { quit "can't parse the parasitic annotation report: $line" }
    if {[load_count $pin]} {
      incr bare
      set example [string trim $line]
    }
  }
  puts "SPEF [file tail $spef]: $bare loaded nets without parasitics"
  if {$bare} { miss "[file tail $spef] leaves $bare loaded nets without parasitics, for example at $example" }
}

# constraints
read_sdc $sdc
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  if {abs($slack) > 1e20} { miss "[file tail $sdc] leaves no $check path" ; continue }
  puts [format "SDC %s: worst %s slack %.1f ps" [file tail $sdc] $check $slack]
}

puts "\n[llength $misses] missed"
foreach message $misses {
  puts "FAIL $level $mode: $message"
}
exit [expr {[llength $misses] ? 1 : 0}]
