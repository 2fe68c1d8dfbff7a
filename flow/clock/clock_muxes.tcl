# Clock muxes at full drive

# Synthesis maps each clock_mux to an AO21 of the smallest drive, which took
# 74 ps with a 92 ps slew at the root of ck_core. The mux cells that a clock
# port feeds are given the strongest drive of the same function.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![regexp {^(ck_core|rck_pc[01]_dw[01]|ch[0-7]_rck_pc[01]_dw[01])$} [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^AO21x1_ASAP7_75t_(.*)$} $master -> vt]} {
      $inst swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_$vt]
      puts "clock mux [$inst getName] on [$bterm getName]: $master to AO21x2_ASAP7_75t_$vt"
    }
  }
}
