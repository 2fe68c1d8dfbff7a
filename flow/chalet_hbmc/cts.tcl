# Balancing and repair once the tree is built

source $::env(PROJECT_ROOT)/flow/clock/balance.tcl
source $::env(PROJECT_ROOT)/flow/scan/reorder_chains.tcl
detailed_placement

# Port budgets count from the mean clock arrival, which exists only now, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# design repair
repair_design -verbose
detailed_placement
estimate_parasitics -placement

# setup, then hold at both corners
# The stock repair's first pass does not finish at this size, so setup takes
# sizing, pin swaps and Vt swaps only.
repair_timing -setup -sequence $::env(SETUP_MOVE_SEQUENCE) -repair_tns $::env(TNS_END_PERCENT) \
  -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
