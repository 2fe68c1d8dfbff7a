# Clock tree settings, SRAM clock pins held off the tree

source $::env(PROJECT_ROOT)/flow/clock/wire_rc.tcl
source $::env(PROJECT_ROOT)/flow/clock/clock_muxes.tcl

# The tree builder would put the 16 SRAMs on a macro tree of their own, clocked
# well ahead of the registers that feed them. Their clock pins are taken off
# here and hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "[llength $::sram_clock_pins] SRAM clock pins held off the tree"
