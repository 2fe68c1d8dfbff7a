# Scan chains, stitched by placement

# Runs after the first global placement, so every scan flop has a location. A
# flop's domain is the clock port that reaches its clock pin through the clock
# gates and the domain's clock mux. ck_core flops are split into chains 0 to 3
# by position, west to east. In a partition, read-clock domain rck_pc<p>_dw<d>
# takes chain 4 + 2p + d. Each chain is ordered in rows, snaking from the north
# edge, where the scan pins are, and ends in a DLLx1 lockup latch on the
# domain's ungated clock. SDFH has only QN, so every stage inverts.

source $::env(PROJECT_ROOT)/flow/odb_util.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set level $::env(DESIGN_NAME)

proc ::scan_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  set key [$net getName]
  if {[dict exists $::scan_domain_cache $key]} {
    return [dict get $::scan_domain_cache $key]
  }
  dict set ::scan_domain_cache $key [::scan_trace $flop $net]
  return [dict get $::scan_domain_cache $key]
}

proc ::scan_trace {flop net} {
  while {1} {
    set driver [::net_driver $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] $net]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }

  # the clock mux: its functional clock is the one port besides scan_clk and test_mode
  set ports {}
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {![$iterm isInputSignal] || $input eq "NULL"} {
      continue
    }
    foreach bterm [$input getBTerms] {
      if {[$bterm getName] ni {scan_clk test_mode}} {
        lappend ports [$bterm getName]
      }
    }
  }
  if {[llength $ports] != 1} {
    error "scan: no single clock port behind [$inst getName] for [$flop getName]: $ports"
  }
  return [list [lindex $ports 0] [$driver getNet]]
}

proc ::scan_position {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# scan flops by domain
set ::scan_domain_cache [dict create]
set domains [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [::scan_domain $inst] domain root
  dict lappend domains $domain $inst
  dict set roots $domain $root
}

# chains 0 to 3: ck_core flops in four strips of equal count
set chains [dict create]
set core [dict get $domains ck_core]
set keyed {}
foreach flop $core {
  lappend keyed [list [lindex [::scan_position $flop] 0] $flop]
}
set sorted {}
foreach item [lsort -integer -index 0 $keyed] {
  lappend sorted [lindex $item 1]
}
set total [llength $sorted]
for {set chain 0} {$chain < 4} {incr chain} {
  set first [expr {$chain * $total / 4}]
  set last [expr {($chain + 1) * $total / 4 - 1}]
  dict set chains $chain [list ck_core [lrange $sorted $first $last]]
}

# chains 4 to 7: one read-clock domain each
if {$level eq "hbmc_channel"} {
  foreach pc {0 1} {
    foreach dword {0 1} {
      set domain rck_pc${pc}_dw${dword}
      dict set chains [expr {4 + 2 * $pc + $dword}] [list $domain [dict get $domains $domain]]
    }
  }
}
set unassigned [dict keys [dict remove $domains ck_core rck_pc0_dw0 rck_pc0_dw1 rck_pc1_dw0 rck_pc1_dw1]]
if {[llength $unassigned]} {
  error "scan: flops on clocks outside the chain plan: $unassigned"
}

# chain head and tail nets
# In the partition the chain runs from scan_in[k] to scan_out[k], whose RTL
# tie cell is taken off. At the top, the top's own segment of chains 0 to 3
# sits between scan_in[k] and the first partition, u_ch0.
proc ::scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc ::scan_free_output {block net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      error "scan: [$net getName] is driven by [$inst getName], not a tie cell"
    }
    $iterm disconnect
    set loads 0
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL"} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

set band [expr {int(2.16 * [$block getDefUnits])}]
set scan_enable [[$block findBTerm scan_en] getNet]
set report {}
dict for {chain entry} $chains {
  lassign $entry domain flops
  set ordered [lmap item [::serpentine [lmap flop $flops {concat [::scan_position $flop] $flop}] $band] {
    lindex $item 2
  }]
  set head [::scan_port_net $block scan_in\[$chain\]]
  if {$level eq "hbmc_channel"} {
    set tail [::scan_port_net $block scan_out\[$chain\]]
    ::scan_free_output $block $tail
  } else {
    set partition_pin [[$block findInst u_ch0] findITerm scan_in\[$chain\]]
    $partition_pin disconnect
    set tail [odb::dbNet_create $block scan_top_to_ch0_$chain]
    $partition_pin connect $tail
  }

  set previous [::scan_link $block $head $ordered]

  # lockup latch, transparent while the clock is low
  set last [lindex $ordered end]
  regexp {_ASAP7_75t_(.*)$} [[$last getMaster] getName] -> vt
  set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] scan_lockup_$chain]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [dict get $roots $domain]
  [$latch findITerm Q] connect $tail
  $latch setLocation {*}[::scan_position $last]
  $latch setPlacementStatus PLACED

  # At the top the tail runs to ch0 at the west end, up to 900 um from the
  # last flop of an eastern strip (the link from scan_lockup_3 missed setup by
  # 429 ps). The latch is placed beside ch0's scan input instead, so the long
  # wire lies ahead of it, where it has until the latch opens, and the latch
  # drives only a short link into the partition.
  if {$level ne "hbmc_channel"} {
    set pin_box [$partition_pin getBBox]
    $latch setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * [$block getDefUnits]}]
  }

  lappend report [format "chain %d %-12s %5d flops  first %s  last %s" \
    $chain $domain [llength $ordered] [[lindex $ordered 0] getName] [$last getName]]
}

set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file [join $report "\n"]
close $file
puts [join $report "\n"]

# Port buffers
# The flow buffers its ports before global placement and the chains are
# stitched after it, so a scan port that now meets a flop or a lockup latch has
# no buffer between (sign-off's electrical check of the first routed partition
# found 12). Each gets a BUFx2 at its pin, which detailed placement legalizes.
# A port on a partition's pin is left as it is.
set port_master [$db findMaster BUFx2_ASAP7_75t_L]
set buffered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {(![string match scan_in* $name] && ![string match scan_out* $name]) || $net eq "NULL"} {
    continue
  }
  set logic {}
  set on_block 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set on_block 1
    } elseif {![string match BUF* [$master getName]]} {
      lappend logic $iterm
    }
  }
  if {$on_block || [llength $logic] == 0} {
    continue
  }
  ::port_buffer $block $port_master $bterm $logic
  lappend buffered $name
}
puts "scan port buffers: [llength $buffered] ($buffered)"
