# Placed partition whose chain 5 is cut at its first flop, which is left without a scan input

read_db $::env(CASE_INPUT)

set block [ord::get_db_block]
set head [[$block findBTerm {scan_in[5]}] getNet]
# past the port buffer
foreach iterm [$head getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    set head [[$inst findITerm Y] getNet]
    break
  }
}
set first ""
foreach iterm [$head getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
    $iterm disconnect
  }
}
if {$first eq ""} {
  error "no scan input on scan_in\[5\]"
}
puts "cut chain 5 at [$first getName]"

write_verilog $::env(CASE_OUTPUT)
