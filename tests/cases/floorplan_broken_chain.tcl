# Placed partition in which chain 2 is cut: its last flop takes its own output as scan input

read_db $::env(CASE_INPUT)

set block [ord::get_db_block]
set latch_input [[[$block findInst scan_lockup_2] findITerm D] getNet]
foreach iterm [$latch_input getITerms] {
  if {[$iterm isOutputSignal]} {
    set last [$iterm getInst]
  }
}
set scan_input [$last findITerm SI]
$scan_input disconnect
$scan_input connect [[$last findITerm QN] getNet]
puts "cut chain 2 at [$last getName]"

write_db $::env(CASE_OUTPUT)
