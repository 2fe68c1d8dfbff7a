# Clock figures on the global route's parasitics

# The database is written first, so a report that stops leaves the route.
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_report_in_flow 1
source $::env(PROJECT_ROOT)/flow/clock/report_tree.tcl
