# Liberty view of a placed or routed level in one mode, at the one corner in CORNERS

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DATABASE)

# The mode constraints name their shared file from the project's root. Once
# the tree is built the clocks are propagated, so every arc counts the
# partition's own clock latency. With ideal clocks a routed view gave ck_core
# to up_tbl_pc as 49 ps at FF beside a 144 ps tree, and the top's tree, which
# balances that tree, then missed hold at the link registers by up to 335 ps.
set ::timing_view 1
set placed_view [string match {[123]_*} [file tail $::env(VIEW_DATABASE)]]
if {!$placed_view} {
  set ::clock_tree_built 1
}
cd $::env(PROJECT_ROOT)
read_sdc $::env(VIEW_SDC)

# The top derates every cell, this one included, so the view carries none.
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}

# extracted wires of a routed partition, placement estimates before that
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF)] && [file isfile $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] $::env(VIEW_LIB)

# Before the tree is built the model still traces each clock port through its
# unbuffered net (ck_core came out at 9.7 to 17 ns at SS), so the clock tree
# arcs are dropped from views of a placed database and the top sees the
# partition's clocks as ideal, like its own.
if {$placed_view} {
  set file [open $::env(VIEW_LIB)]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set group {}
  foreach line $lines {
    if {$line eq "      timing() \{"} {
      set group [list $line]
    } elseif {[llength $group]} {
      lappend group $line
      if {$line eq "      \}"} {
        if {![string match *_clock_tree_path* [join $group]]} {
          lappend kept {*}$group
        }
        set group {}
      }
    } else {
      lappend kept $line
    }
  }
  set file [open $::env(VIEW_LIB) w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}
