# hbmc_channel constraints for the flow and the functional mode (ps, fF)

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# core clock
create_clock -name ck_core -period 1250 [get_ports ck_core]

# read clocks, one per dword, from the PHY
foreach pc {0 1} {
  foreach dw {0 1} {
    create_clock -name rck_pc${pc}_dw${dw} -period 1250 [get_ports rck_pc${pc}_dw${dw}]
  }
}

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# The timing views leave the driver out, since write_timing_model would count
# it into every arc of the partition and the top adds its own.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival ck_core]

# PHY commands and write data
set phy_outputs [get_ports {phy_row_* phy_col_* phy_wd_*}]
set_output_delay {*}$core -max 440 $phy_outputs
set_output_delay {*}$core -min 0 $phy_outputs

# PHY read data, against its own read clock at the pin
foreach pc {0 1} {
  foreach dw {0 1} {
    set read_data [get_ports rd_pc${pc}_dw${dw}_*]
    set_input_delay -clock rck_pc${pc}_dw${dw} -max 800 $read_data
    set_input_delay -clock rck_pc${pc}_dw${dw} -min 300 $read_data
  }
}

# link to the top, registered on both sides
set link_inputs [get_ports {dn_* core_rst_n channel_odd}]
set_input_delay {*}$core -max 600 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set link_outputs [get_ports up_*]
set_output_delay {*}$core -max 600 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# scan ports, static in functional use
# Chains 4 to 7 start in read-clock domains, so scan_in reaches them as a
# crossing in the flow, where scan_en is free. Scan inputs only shift, on
# scan_clk, so they take only 100 ps of outside delay here.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$core -max 100 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
# Each chain ends in a lockup latch that passes its bit at the falling edge,
# so scan_out has half a cycle and is held to only 100 ps of outside delay.
set_output_delay {*}$core -max 100 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# The scan enable switches only in test mode, where every register runs on
# scan_clk, so in functional timing its buffer tree (about 390 ps at SS after
# the clock tree) gets the whole cycle.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# The read-path reset comes from the PHY with no clock and only clears the
# reset synchronizers, so we bound its delay and drop the hold check.
set_input_delay -clock ck_core 0 [get_ports rck_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rck_rst_n]
# Same reset as above, asynchronous to every clock.
set_false_path -hold -from [get_ports rck_rst_n]

foreach pc {0 1} {
  foreach dw {0 1} {
    set read_clock [get_clocks rck_pc${pc}_dw${dw}]
    # Gray pointers, buffer entries and the core reset cross between ck_core
    # and this read clock through synchronizers, so only their delay is bounded.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks ck_core] -to $read_clock
    # Same crossings as above, hold has no meaning between unrelated clocks.
    set_false_path -hold -from [get_clocks ck_core] -to $read_clock
    # Write pointers and buffer entries read on ck_core, bounded as above.
    set_max_delay 1000 -ignore_clock_latency -from $read_clock -to [get_clocks ck_core]
    # Same crossings as above, hold has no meaning between unrelated clocks.
    set_false_path -hold -from $read_clock -to [get_clocks ck_core]
  }
}
