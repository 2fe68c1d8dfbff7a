# Gray pointer buses at SS and FF, from the tables of flat timing's functional runs

source [file join [file dirname [info script]] check_procs.tcl]

if {[llength $argv] != 2} {
  quit "usage: tclsh gray_report.tcl SLOW_TABLE FAST_TABLE"
}

# tables
foreach corner {SS FF} file $argv {
  if {![file isfile $file] || [file size $file] == 0} {
    quit "no Gray table at $file, so flat timing did not finish its $corner run"
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle

  set rows 0
  foreach line $lines {
    if {[regexp {^# (top|partition): (.*)$} $line -> level files]} {
      set source($corner,$level) $files
      continue
    }
    if {[regexp {^# limits: spread ([0-9.]+) delay ([0-9.]+)$} $line -> spread delay]} {
      set limits($corner) [list $spread $delay]
      continue
    }
    if {[string match "#*" $line]} continue
    if {![regexp {^(ch[0-7]_rck_pc[01]_dw[01])\s+(write|read)\s+(\S+)\s+(\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(all|missing)$} \
        $line -> clock pointer capture bits spread delay wires]} {
      quit "can't parse line of $file: $line"
    }
    set bus "$clock $pointer"
    if {[info exists figures($corner,$bus)]} {
      quit "$bus appears twice in $file"
    }
    set figures($corner,$bus) [list $capture $bits $spread $delay $wires]
    incr rows
  }
  if {![info exists limits($corner)]} {
    quit "$file names no limits"
  }
  foreach level {top partition} {
    if {![info exists source($corner,$level)]} {
      quit "$file names no $level netlist"
    }
  }
  set counts($corner) $rows
}
if {$limits(SS) ne $limits(FF)} {
  quit "the tables give different limits, $limits(SS) and $limits(FF)"
}
lassign $limits(SS) spread_limit delay_limit

puts "Gray pointer buses of chalet_hbmc, latest arrival at the first synchronizer stage (ps)"
puts ""
foreach corner {SS FF} file $argv {
  puts "$corner: [file normalize $file]"
  puts "    top $source($corner,top)"
  puts "    partition $source($corner,partition)"
}
puts "limits: spread $spread_limit, delay $delay_limit"
puts ""

# buses, every one of the 64 expected whether or not a table has it
set misses {}
set worst [dict create]
set format "%-16s %-7s %-16s %9s %8s %9s %8s  %s"
puts [format $format clock pointer capture "SS spread" "SS delay" "FF spread" "FF delay" result]
for {set channel 0} {$channel < 8} {incr channel} {
  foreach pc {0 1} {
    foreach dw {0 1} {
      set clock ch${channel}_rck_pc${pc}_dw${dw}
      foreach pointer {write read} {
        set bus "$clock $pointer"
        set result ok
        set columns {}
        set capture ""
        foreach corner {SS FF} {
          if {![info exists figures($corner,$bus)]} {
            lappend misses "$bus: missing at $corner"
            lappend columns - -
            set result FAIL
            continue
          }
          lassign $figures($corner,$bus) capture bits spread delay wires
          lappend columns $spread $delay
          if {$bits != 4} {
            lappend misses "$bus: $bits bits at $corner, not 4"
            set result FAIL
          }
          if {$wires ne "all"} {
            lappend misses "$bus: timed without some of its parasitics at $corner"
            set result FAIL
          }
          if {$spread > $spread_limit} {
            lappend misses "$bus: spread at $corner is $spread ps, above $spread_limit"
            set result FAIL
          }
          if {$delay > $delay_limit} {
            lappend misses "$bus: delay at $corner is $delay ps, above $delay_limit"
            set result FAIL
          }
          foreach figure {spread delay} {
            set key $corner,$figure
            if {![dict exists $worst $key] || [set $figure] > [lindex [dict get $worst $key] 0]} {
              dict set worst $key [list [set $figure] $bus]
            }
          }
        }
        puts [format $format $clock $pointer $capture {*}$columns $result]
      }
    }
  }
}

# totals
puts ""
foreach corner {SS FF} {
  puts "$corner: $counts($corner) of 64 buses in the table"
  foreach figure {spread delay} {
    if {[dict exists $worst $corner,$figure]} {
      lassign [dict get $worst $corner,$figure] value bus
      puts "    worst $figure $value ps, $bus"
    }
  }
}
foreach corner {SS FF} {
  if {$counts($corner) != 64} {
    lappend misses "the $corner table holds $counts($corner) buses, not 64"
  }
}
puts "\n[llength $misses] missed"
foreach miss $misses {
  puts "FAIL $miss"
}
exit [expr {[llength $misses] ? 1 : 0}]
