# chalet_hbmc scan shift mode (ps, fF)

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode selects scan_clk at every clock mux.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes SI while shifting.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# drivers and loads
# The timing views leave the driver out, as in the functional constraints.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [get_ports {cl*_req_ready cl*_rsp_valid cl*_rsp_id* cl*_rsp_write cl*_rsp_err cl*_rsp_rdata*}]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# scan chains
# The tester changes every input at least 1 ns after the scan clock's rising
# edge and holds the functional inputs while shifting.
set_input_delay {*}$scan -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan -min 1000 [get_ports scan_in*]
set_output_delay {*}$scan -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# Functional ports are held to the scan clock while shifting, so every port
# has a budget. Their registers only shift, which the 10 ns period covers.
set functional_inputs [get_ports {rst_n cl*_req_valid cl*_req_id* cl*_req_write cl*_req_cfg cl*_req_addr* cl*_req_wdata* cl*_rsp_ready ch*_rck_rst_n ch*_rd_*}]
set_input_delay {*}$scan -max 4000 $functional_inputs
set_input_delay {*}$scan -min 1000 $functional_inputs
set functional_outputs [get_ports {cl*_req_ready cl*_rsp_valid cl*_rsp_id* cl*_rsp_write cl*_rsp_err cl*_rsp_rdata* ch*_phy_*}]
set_output_delay {*}$scan -max 4000 $functional_outputs
set_output_delay {*}$scan -min 0 $functional_outputs
