# hbmc_channel scan shift mode (ps, fF)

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

# drivers and loads
# The timing views leave the driver out, as in the functional constraints.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# scan chains
# Every input changes at least 1 ns after the scan clock's rising edge: the
# tester holds the functional inputs and drives scan_in late in the period, and
# at the top each chain enters from the previous partition's lockup latch,
# which opens at the falling edge.
set_input_delay {*}$scan -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan -min 1000 [get_ports scan_in*]
set_output_delay {*}$scan -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# Functional ports are held to the scan clock while shifting, so every port
# has a budget. Their registers only shift, which the 10 ns period covers.
set functional_inputs [get_ports {core_rst_n channel_odd rck_rst_n rd_* dn_*}]
set_input_delay {*}$scan -max 4000 $functional_inputs
set_input_delay {*}$scan -min 1000 $functional_inputs
set functional_outputs [get_ports {phy_* up_*}]
set_output_delay {*}$scan -max 4000 $functional_outputs
set_output_delay {*}$scan -min 0 $functional_outputs

# With scan_en at 1 every scan flop loads SI, so these registers capture nothing
# from D while shifting. Their D inputs come from the other side of a clock
# crossing, whose tree shift mode also runs on scan_clk (the read-clock side
# about 150 ps earlier). Shift paths through SI keep their hold checks, and the
# scan shift simulation runs in exactly this setting.
set_false_path -hold -to [get_pins {g_dword*/u_write_pointer_sync.stage1*/D g_dword*/u_read_pointer_sync.stage1*/D u_read_return/deskew_q*/D}]
