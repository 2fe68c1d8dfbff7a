# Timing and clock figures on the global route's parasitics

# The database is written first, so a report that stops leaves the route.
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts "failing endpoints: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
puts "slew violations [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
report_checks -path_delay max -group_path_count 12 -format end -digits 1
report_checks -path_delay min -group_path_count 12 -format end -digits 1
report_checks -path_delay max -to [get_pins {g_class\[3\].u_port.u_request/u_head_gate.u_icg/ENA}] \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay max -to [get_pins u_ch0/scan_in*] -group_path_count 4 -format end -digits 1

set ::clock_report_in_flow 1
source $::env(PROJECT_ROOT)/flow/clock/report_tree.tcl
