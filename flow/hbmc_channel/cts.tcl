# Clock structure and timing repair once the tree is built

source $::env(PROJECT_ROOT)/flow/clock/core_clock_tree.tcl
source $::env(PROJECT_ROOT)/flow/clock/read_clock_tree.tcl
::tree_check_clock_pins [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/scan/reorder_chains.tcl
detailed_placement

# Port budgets count from the mean clock arrival, which exists only now, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
