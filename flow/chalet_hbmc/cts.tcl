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
# Hold is not repaired in this pass. The stock tree clocks the top's registers
# about 1,050 ps after the pin at SS and delays the partitions' pins with 15
# buffers to match, and the partitions' outputs then miss hold at the link
# registers by up to 254 ps on 7,498 endpoints, which repair did not finish in
# 20 minutes. The top's own trunk must come first.
detailed_placement
check_placement -verbose
