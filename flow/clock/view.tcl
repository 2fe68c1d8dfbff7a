# Partition insertion from its timing view

# Insertion of the partition's own tree at a clock pin, from the slow view
proc ::view_insertion {pin} {
  set views [lsearch -all -inline [split $::env(SLOW_LIB_FILES)] *hbmc_channel*.lib]
  if {[llength $views] != 1} {
    error "partition view: [llength $views] partition views among the slow libraries"
  }
  set file [open [lindex $views 0]]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "partition view: no pin $pin in [lindex $views 0]"
  }
  set group [string range $text $start [expr {[string first "pin(" $text [expr {$start + 4}]] - 1}]]
  set insertion {}
  foreach type {min max} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $group -> value]} {
      error "partition view: no scalar ${type}_clock_tree_path on $pin in [lindex $views 0]"
    }
    lappend insertion $value
  }
  return $insertion
}
