# Clock tree procedures shared by the partition's own trees

source $::env(PROJECT_ROOT)/flow/odb_util.tcl

# loads below a net, through the stock buffers, which are removed
proc ::tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # The stock tree balances its leaves with inverters that drive nothing
    # (clkload*). Kept, they load our leaves and lose their input when a stock
    # net is removed (1,354 undriven pins in the structure check).
    if {[regexp {^(CKINV|INV)} $master] && [[$inst findITerm Y] getNet] eq "NULL"} {
      odb::dbInst_destroy $inst
      continue
    }
    if {[string match BUF* $master]} {
      set below [[$inst findITerm Y] getNet]
      # the stock tree's dummy loads, which balance a leaf, drive nothing
      if {$below eq "NULL"} {
        odb::dbInst_destroy $inst
        continue
      }
      lappend loads {*}[::tree_loads $below]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $below
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc ::tree_buffer {block master name input loads} {
  set buffer [::load_buffer $block $master $name $input $loads]
  return [[$buffer findITerm Y] getNet]
}

# Load pins in groups of at most size, halved across the longer side of their
# bounding box until each group fits, so every group stays compact
proc ::tree_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set keyed [lmap load $loads {list {*}[[$load getInst] getLocation] $load}]
  set xs [lmap item $keyed {lindex $item 0}]
  set ys [lmap item $keyed {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap item [lsort -integer -index $axis $keyed] {lindex $item 2}]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [::tree_groups [lrange $sorted 0 [expr {$middle - 1}]] $size] \
    [::tree_groups [lrange $sorted $middle end] $size]]
}

# One buffer for every group of at most size loads, at the group's centroid.
# The buffers' inputs are left open for the level above, and returned.
proc ::tree_level {block master name loads size} {
  set inputs {}
  set index 0
  foreach group [::tree_groups $loads $size] {
    set net [odb::dbNet_create $block ${name}_${index}_net]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    [$buffer findITerm Y] connect $net
    foreach load $group {
      $load disconnect
      $load connect $net
    }
    $buffer setLocation {*}[::load_centroid $group]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

# Every register, latch and clock gate must keep a clock net once a tree is
# rebuilt. An error names the first few that lost it.
proc ::tree_check_clock_pins {block} {
  set open {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|DLL|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
      lappend open [$inst getName]
    }
  }
  if {[llength $open]} {
    error "clock tree: [llength $open] clock pins without a net, first [lrange $open 0 4]"
  }
}
