# Clock trunks of the top: ck_core and scan_clk to the partitions, ck_core to the strip

source $::env(PROJECT_ROOT)/flow/clock/clock_muxes.tcl
source $::env(PROJECT_ROOT)/flow/clock/htree.tcl
source $::env(PROJECT_ROOT)/flow/odb_util.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]
set row [expr {round(0.27 * $units)}]
set max_arm [expr {round($::env(CLOCK_MAX_ARM) * $units)}]

# Spine cells and wire
# The spines are SLVT, which took the partition pins from 343 to 294 ps at SS
# with the same wire. Their nets are routed on M6 and M7 (grt_pre.tcl) at
# minimum width and spacing. A wider wire gains nothing at sign-off, because
# the kit's extraction rules hold one width a layer and give a 0.288 um M6 wire
# the resistance of a 0.032 um one (1,191 against 1,188 ohm for 100 um), while
# the global route's estimate divides it by the width. A spacing rule alone
# made the global router count each such net as 200 tracks in every routing
# cell it crossed, and the route did not converge.
set node_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set_wire_rc -clock -layer M6

# SRAM clock pins
# They get a branch of their own below, so the tree builder never puts them
# on a macro tree clocked far ahead of their registers.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins $pin
    $pin disconnect
  }
}

# Clock roots
# Placement's repair buffers long nets, the clock ports' nets too, and the tree
# builder then took the first such buffer for a sink (428 ps from the pin to
# the mux). Those buffers are removed. The ports' own input buffers stay.
proc ::root_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] && ![$master isBlock]} {
      if {![string match input* [$inst getName]]} {
        lappend found [$inst getName]
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[::root_buffers [$out getNet]]
        }
      }
    }
  }
  return $found
}

set core_net [[$block findBTerm ck_core] getNet]
set mux {}
foreach iterm [$core_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend mux [$iterm getInst]
  }
}
if {[llength $mux] != 1} {
  error "ck_core feeds [llength $mux] cells outside the partitions, not the clock mux alone"
}
set mux [lindex $mux 0]
set mux_net [[$mux findITerm Y] getNet]

set removed {}
foreach net [list $core_net [[$block findBTerm scan_clk] getNet] $mux_net] {
  lappend removed {*}[::root_buffers $net]
}
# remove_buffers with no names strips every buffer in the design.
if {[llength $removed]} {
  remove_buffers {*}$removed
}
puts "[llength $removed] buffers removed from the clock roots: $removed"
set mux_net [[$mux findITerm Y] getNet]

# The clock mux and the gates that select its inputs go beside the ck_core
# pin, in the gap between the middle SRAM pairs.
set pin_box [[lindex [[$block findBTerm ck_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set top_y [expr {[[$block getCoreArea] yMax] - 4 * $row}]
set moved [list $mux]
foreach iterm [$mux getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne $core_net && [$iterm getNet] ne "NULL"} {
    set driver [::net_driver [$iterm getNet]]
    if {$driver ne "NULL"} {
      lappend moved [$driver getInst]
    }
  }
}
set offset 0
foreach inst $moved {
  $inst setLocation [expr {$pin_x - 2 * $units + $offset}] $top_y
  $inst setPlacementStatus PLACED
  incr offset $units
  puts "clock root cell [$inst getName] ([[$inst getMaster] getName]) beside the ck_core pin"
}

# Partition pins
set partitions {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ch([0-7])$} [$inst getName] -> channel]} {
    lappend partitions [list $channel $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set core_pins [lmap inst $partitions {$inst findITerm ck_core}]
set scan_pins [lmap inst $partitions {$inst findITerm scan_clk}]
set pin_top [[lindex $core_pins 0] getBBox]
set spine_y [expr {[$pin_top yMax] + 3 * $units}]

# ck_core to the partitions
# The partitions take the port itself (each has its own clock mux). A root
# buffer beside the pin drives the drop to the spine, which runs just above
# the partitions' pins as a binary tree with one leaf over each pin.
set xs [lmap iterm $core_pins {::box_middle [$iterm getBBox]}]
foreach iterm $core_pins {
  $iterm disconnect
}
foreach leaf [::clock_spine $block ck_core $core_net [expr {$pin_x + 3 * $units}] [expr {$top_y - 4 * $row}] \
    $xs $spine_y $node_master $leaf_master $max_arm] iterm $core_pins {
  $iterm connect $leaf
}

# scan_clk to the partitions
# Same buffers and wires as the ck_core spine, ten rows above it, so in shift
# a partition's domains see scan_clk when its ck_core pin would see ck_core.
# Two rows apart, both spines fell into the same routing cells on M6, and the
# global route kept them overflowed for 25 rounds.
set scan_buffer {}
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    lappend scan_buffer [$iterm getInst]
  }
}
if {[llength $scan_buffer] != 1} {
  error "scan_clk has [llength $scan_buffer] port buffers, not one"
}
set scan_buffer [lindex $scan_buffer 0]
set scan_net [[$scan_buffer findITerm Y] getNet]
set scan_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set scan_x [expr {([$scan_box xMin] + [$scan_box xMax]) / 2}]
$scan_buffer setLocation $scan_x [expr {$top_y - 2 * $row}]
$scan_buffer setPlacementStatus PLACED
foreach iterm $scan_pins {
  $iterm disconnect
}
set scan_y [expr {$spine_y + 10 * $row}]
set xs [lmap iterm $scan_pins {::box_middle [$iterm getBBox]}]
foreach leaf [::clock_spine $block scan_clk $scan_net [expr {$scan_x + 3 * $units}] [expr {$top_y - 4 * $row}] \
    $xs $scan_y $node_master $leaf_master $max_arm] iterm $scan_pins {
  $iterm connect $leaf
}

# The scan tree is no clock in the functional constraints, so repair would
# treat it as data. It is kept as built.
foreach inst [$block getInsts] {
  if {[string match scan_clk_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}

# The top's own sinks, in columns over the partitions
# Every register, latch and clock gate on the mux output goes to the column
# whose centre is nearest. Clock gates are moved to the middle of their
# registers, so each sits low in the tree beside what it drives.
set columns [lmap inst $partitions {::box_middle [$inst getBBox]}]
proc ::nearest_column {columns x} {
  set best 0
  set index 0
  foreach column $columns {
    if {abs($column - $x) < abs([lindex $columns $best] - $x)} {
      set best $index
    }
    incr index
  }
  return $best
}

# Registers that launch the partitions' link inputs, by their database name,
# with the partition pins that each one drives. They get groups of their own,
# which the balancing holds to the partitions' link ports.
set link_launch [dict create]
foreach pin [get_pins u_ch*/dn_*] {
  foreach cell [get_fanin -to $pin -flat -startpoints_only -only_cells] {
    dict lappend link_launch [get_full_name $cell] [get_full_name $pin]
  }
}

# Large gates, one copy for each column that their registers reach
# Class 3's head gate drives 293 registers over 485 um, and without copies the
# trees of two large gates spread their registers over 165 and 171 ps. Each
# copy takes the gate's enable and test enable and the registers nearest one
# column, and gets a feed of its own below. A copy lengthens the enable's wire
# (seven repeaters to the head gate's copy 475 um west of class 3).
proc ::clone_gate {block inst loads columns} {
  set clusters [dict create]
  foreach load $loads {
    dict lappend clusters [::nearest_column $columns [lindex [[$load getInst] getLocation] 0]] $load
  }
  set clusters [lsort -decreasing -stride 2 -index 1 -command {apply {{a b} {
    expr {[llength $a] - [llength $b]}
  }}} $clusters]
  set parts [list [list $inst [lindex $clusters 1]]]
  foreach {column part_loads} [lrange $clusters 2 end] {
    set name clone_icg_$::clone_count
    incr ::clone_count
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach load $part_loads {
      $load disconnect
      $load connect $net
    }
    lappend parts [list $clone $part_loads]
  }
  return $parts
}
set ::clone_count 0

set registers [dict create]
set links [dict create]
set gates {}
set large_gates {}
set heights {}
foreach iterm [$mux_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    set loads [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
      expr {[$load isInputSignal] ? $load : [continue]}
    }]
    if {[llength $loads] > $::env(CLOCK_SMALL_GATE_LOADS)} {
      foreach part [::clone_gate $block $inst $loads $columns] {
        lassign $part gate part_loads
        lassign [::load_centroid $part_loads] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend large_gates [$gate findITerm CLK]
      }
    } else {
      lassign [::load_centroid $loads] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict lappend gates [::nearest_column $columns $x] $iterm
    }
  } elseif {[$master isSequential]} {
    set column [::nearest_column $columns [lindex [$inst getLocation] 0]]
    if {[dict exists $link_launch [string map {\\ {}} [$inst getName]]]} {
      dict lappend links $column $iterm
    } else {
      dict lappend registers $column $iterm
    }
  } else {
    error "ck_core mux drives [$inst getName] ([$master getName]), neither a register nor a clock gate"
  }
  lappend heights [lindex [$inst getLocation] 1]
  $iterm disconnect
}
set heights [lsort -integer $heights]
set strip_y [lindex $heights [expr {[llength $heights] / 2}]]

# ck_core to the strip
# From the mux, a spine of the same kind runs along the strip at the sinks'
# median height, with one leaf over each column.
set column_nets [::clock_spine $block ck_core_strip $mux_net [expr {$pin_x - 3 * $units}] [expr {$top_y - 4 * $row}] \
  $columns $strip_y $node_master [$db findMaster BUFx16f_ASAP7_75t_SL] $max_arm]

# Groups of sinks, each with a feed buffer ahead of which the balancing after
# the tree adds delay: the column's registers in pieces of at most
# CLOCK_GROUP_SINKS (in the first trial a column of 2,323 registers got a tree
# 260 ps deep, against about 130 ps for the small groups), the column's clock
# gates in pieces of CLOCK_GATE_SINKS, and each SRAM. A gate's registers lie
# behind the gate and its own tree, so a gate group's feed taps the node one
# level above the column leaf (about 60 ps earlier).
# An SRAM must run ahead of its registers, so its feed taps the node two
# levels above.
proc ::node_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set net [[[[::net_driver $net] getInst] findITerm A] getNet]
  }
  return $net
}
proc ::node_feed {block master name net} {
  lassign [[[::net_driver $net] getInst] getLocation] x y
  return [::clock_buffer $block $master $name $net $x $y]
}
proc ::split_sinks {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {concat [[$iterm getInst] getLocation] [list $iterm]}]
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::split_sinks [lrange $sorted 0 $half-1] $limit] [::split_sinks [lrange $sorted $half end] $limit]]
}

set groups {}
set tree_nets {}
set index 0
dict for {column iterms} $registers {
  foreach part [::split_sinks $iterms $::env(CLOCK_GROUP_SINKS)] {
    set name ck_core_registers_$index
    set net [::clock_buffer $block $leaf_master $name [lindex $column_nets $column] [lindex $columns $column] $strip_y]
    foreach iterm $part {
      $iterm connect $net
    }
    lappend tree_nets [$net getName]
    lappend groups [list $name registers]
    incr index
  }
}
set ::link_pins [dict create]
set index 0
dict for {column iterms} $links {
  foreach part [::split_sinks $iterms $::env(CLOCK_GROUP_SINKS)] {
    set name ck_core_link_$index
    set net [::clock_buffer $block $leaf_master $name [lindex $column_nets $column] [lindex $columns $column] $strip_y]
    foreach iterm $part {
      $iterm connect $net
      dict lappend ::link_pins $name {*}[dict get $link_launch [string map {\\ {}} [[$iterm getInst] getName]]]
    }
    lappend tree_nets [$net getName]
    lappend groups [list $name link]
    incr index
  }
}
puts "link groups: $index, [dict size $link_launch] registers launching [llength [get_pins u_ch*/dn_*]] partition link inputs"

# Clock gates
# The class ports gate each tag's ID and each completion entry on its own
# (1,024 gates of 8 to 15 registers). With a feed each, the column nodes drove
# about 130 feeds apiece and every group of the top arrived at about 950 ps
# before padding. Small gates therefore share a feed with up to
# CLOCK_GATE_SINKS nearby gates. The 40 large gates (128 to 293 registers,
# spread over up to 485 um) have deep trees below them: in groups of 64
# gates, their registers arrived up to 325 ps after the small gates' in the
# same group. Each, and each of its copies, keeps a feed of its own, one
# level above the column leaf.
set gate_count 0
set index 0
foreach iterm $large_gates {
  set inst [$iterm getInst]
  set column [::nearest_column $columns [lindex [$inst getLocation] 0]]
  set name ck_core_gate_$index
  set net [::node_feed $block $leaf_master $name [::node_above [lindex $column_nets $column] 1]]
  $iterm connect $net
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  lappend groups [list $name registers]
  incr index
  incr gate_count
}
dict for {column iterms} $gates {
  foreach part [::split_sinks $iterms $::env(CLOCK_GATE_SINKS)] {
    set name ck_core_gate_$index
    set net [::node_feed $block $leaf_master $name [::node_above [lindex $column_nets $column] 1]]
    foreach iterm $part {
      $iterm connect $net
      lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
    lappend tree_nets [$net getName]
    lappend groups [list $name registers]
    incr index
    incr gate_count [llength $part]
  }
}

# SRAMs, each with a buffer beside its clock pin
set index 0
foreach pin $::sram_clock_pins {
  set sram [$pin getInst]
  set box [$sram getBBox]
  set sram_x [expr {[$sram getOrient] eq "MY" ? [$box xMax] + 2 * $units : [$box xMin] - 4 * $units}]
  set sram_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [::nearest_column $columns $sram_x]
  set name ck_core_sram_$index
  set net [::node_feed $block $leaf_master $name [::node_above [lindex $column_nets $column] 2]]
  $pin connect [::clock_buffer $block $leaf_master ${name}_pin $net $sram_x $sram_y]
  lappend groups [list $name sram]
  incr index
}
puts "clock groups: [llength $groups] in all, $gate_count clock gates in the gate groups, $index SRAMs"

# The tree builder works below the group feeds and the clock gates only. The
# spines above are left as they are. It splits its net list at spaces, so the
# names go as one string, not a Tcl list, whose braces it would keep. Its
# spacing rule on the root nets is left off, for the global router's sake.
set ::env(CTS_ARGS) [list -sink_clustering_enable -apply_ndr none -buf_list $::env(CTS_BUF_LIST) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -clk_nets [join $tree_nets " "]]
detailed_placement
