# Timing repair after placement, in place of the stock step

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -placement

# The stock repair sat in its first pass for over ten minutes without a report
# line at this size, so setup takes only sizing, pin swaps and Vt swaps here.
repair_timing -setup -sequence sizeup,swap,vt_swap -repair_tns $::env(TNS_END_PERCENT) \
  -skip_last_gasp -verbose
# Hold waits for the clock tree: repaired here on ideal clocks, it took 5,553
# buffers that the tree's latencies made meaningless.

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
