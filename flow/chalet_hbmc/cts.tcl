# Clock structure and timing repair once the tree is built

source $::env(PROJECT_ROOT)/flow/clock/sram_branch.tcl
source $::env(PROJECT_ROOT)/flow/scan/reorder_chains.tcl
detailed_placement

# Port budgets count from the mean clock arrival, which exists only now, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
# The flow leaves scan_en free so that shift paths get hold repair. Its own
# paths into the partitions' pins (up to 780 ps short) settle over scan_clk
# cycles in test and are held constant in both sign-off modes, so the flow
# does not repair their setup. The same holds for the chain links into the
# partitions' scan inputs, which the flow's views time against read clocks.
set_false_path -setup -from [get_ports scan_en]
set_false_path -setup -to [get_pins u_ch*/scan_in*]
estimate_parasitics -placement

# The stock repair's first pass does not finish at this size, so setup takes
# only sizing, pin swaps and Vt swaps, as after placement.
repair_timing -setup -sequence sizeup,swap,vt_swap -repair_tns $::env(TNS_END_PERCENT) \
  -skip_last_gasp -verbose
# Hold is left to a later pass. With the partitions' views counting their
# own tree, 6,463 endpoints missed hold after this tree (worst -235 ps at FF,
# at the inputs of the SRAMs on distant leaves, TNS -253 ns), and repair placed
# about 200 buffers a minute, so it would have taken most of an hour.
detailed_placement
check_placement -verbose
