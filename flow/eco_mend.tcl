# Violations that an ECO's detailed route leaves: the nets that each violation
# names, and the nets on a macro's pins within ECO_MEND_HALO um of a violation
# that names that macro, lose their wires and are routed again from their
# guides; then antennas, fill and supply connections as in the ECO.
#
# ECO_MEND_HALO        um around a violation in which a named macro's pin nets
#                      are routed again
# ECO_DROUTE_END_ITER  passes of the detailed route
#
# The top's fourth ECO (every wire routed again from the guides) ended at one
# violation, which its last four passes left: M2 spacing between an SRAM
# read-data net's via and the SRAM's edge, beside the macro's crowded left-edge
# pins.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(ECO_MEND_HALO) * $dbu)}]

set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set f [open $report]
set text [read $f]
close $f
set violations [regexp -all {violation type:} $text]
if {$violations == 0} {
  puts "eco_mend: $report lists no violation, nothing to mend"
}

# One violation is its type line, a srcs line and a bbox line.
set nets {}
set boxes 0
foreach {- srcs x0 y0 x1 y1} [regexp -all -inline \
    {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
  incr boxes
  # names keep the report's escapes, as the database spells them
  foreach src [regexp -all -inline {\S+} $srcs] {
    if {[regexp {^net:(.*)$} $src -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco_mend: no net $name"
      }
      if {![$net isSpecial]} {
        lappend nets $net
      }
    } elseif {[regexp {^inst:(.*)$} $src -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco_mend: no instance $name"
      }
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set X0 [expr {round($x0 * $dbu) - $halo}]
      set Y0 [expr {round($y0 * $dbu) - $halo}]
      set X1 [expr {round($x1 * $dbu) + $halo}]
      set Y1 [expr {round($y1 * $dbu) + $halo}]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set box [$iterm getBBox]
        if {[$box xMax] >= $X0 && [$box xMin] <= $X1 && [$box yMax] >= $Y0 && [$box yMin] <= $Y1} {
          lappend nets $net
        }
      }
    }
  }
}
if {$boxes != $violations} {
  error "eco_mend: read $boxes violations of the $violations in $report"
}

remove_fillers
set nets [lsort -unique $nets]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_mend: $violations violations, wires of [llength $nets] nets destroyed"

if {[llength $nets]} {
  # the report is written afresh, so a second mend reads what the first left
  set route_args [list -output_drc $report -verbose 1 \
    -droute_end_iter $::env(ECO_DROUTE_END_ITER)]
  detailed_route {*}$route_args
  set antenna_round 0
  while {[check_antennas] && $antenna_round < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_round
  }
  set f [open $report]
  puts "eco_mend: [regexp -all {violation type:} [read $f]] violations left"
  close $f
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
