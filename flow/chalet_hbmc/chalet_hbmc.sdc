# chalet_hbmc constraints for the flow and the functional mode (ps, fF)

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# core clock
create_clock -name ck_core -period 1250 [get_ports ck_core]

# read clocks, four per channel, from the PHY
for {set channel 0} {$channel < 8} {incr channel} {
  foreach pc {0 1} {
    foreach dw {0 1} {
      set name ch${channel}_rck_pc${pc}_dw${dw}
      create_clock -name $name -period 1250 [get_ports $name]
    }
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
# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# drivers and loads
# The timing views leave the driver out, since write_timing_model would count
# it into every arc of the block and the level above adds its own.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [get_ports {cl*_req_ready cl*_rsp_valid cl*_rsp_id* cl*_rsp_write cl*_rsp_err cl*_rsp_rdata*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival ck_core]

# class ports, facing the NoC router
set class_inputs [get_ports {cl*_req_valid cl*_req_id* cl*_req_write cl*_req_cfg cl*_req_addr* cl*_req_wdata* cl*_rsp_ready}]
set_input_delay {*}$core -max 680 $class_inputs
set_input_delay {*}$core -min 0 $class_inputs
set class_outputs [get_ports {cl*_req_ready cl*_rsp_valid cl*_rsp_id* cl*_rsp_write cl*_rsp_err cl*_rsp_rdata*}]
set_output_delay {*}$core -max 680 $class_outputs
set_output_delay {*}$core -min 0 $class_outputs

# PHY commands and write data
set phy_outputs [get_ports ch*_phy_*]
set_output_delay {*}$core -max 440 $phy_outputs
set_output_delay {*}$core -min 0 $phy_outputs

# PHY read data, against its own read clock at the pin
for {set channel 0} {$channel < 8} {incr channel} {
  foreach pc {0 1} {
    foreach dw {0 1} {
      set read_data [get_ports ch${channel}_rd_pc${pc}_dw${dw}_*]
      set_input_delay -clock ch${channel}_rck_pc${pc}_dw${dw} -max 800 $read_data
      set_input_delay -clock ch${channel}_rck_pc${pc}_dw${dw} -min 300 $read_data
    }
  }
}

# The block reset is asynchronous (interface specification, top ports). It
# clears the top's reset synchronizer at once and is released through the
# synchronizer's two stages, so its release is bounded like the read-path
# resets' below and has no removal check (sign-off's removal check at the first
# stage read -129 ps at SS with the reset timed as a ck_core input).
# The bound counts from the ck_core edge at the pin and the port budget from
# the registers' mean clock arrival, about 600 ps at the top, so the budget is
# 300 ps. With 600 ps the reset reached the synchronizer at 1,248 ps at the
# global route, 53 ps of it inside the block.
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Same reset, asynchronous to ck_core.
set_false_path -hold -from [get_ports rst_n]

# Scan inputs only shift, on scan_clk, and chains 4 to 7 reach the read-clock
# domains of ch0 as crossings, so they take only 100 ps of outside delay here.
set_input_delay {*}$core -max 100 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
# scan_out comes from the last partition's lockup latch at the falling edge,
# so it has half a cycle and is held to only 100 ps of outside delay.
set_output_delay {*}$core -max 100 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# The scan enable switches only in test mode, where every register runs on
# scan_clk, so in functional timing its buffer tree gets the whole cycle, as at
# the partition. The tree crosses the die and then each partition's own, and
# its paths into the read-clock domains must still meet the 1 ns crossing
# bound below.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# The read-path resets come from the PHY with no clock and only clear the
# reset synchronizers, so we bound their delay and drop the hold check.
set_input_delay -clock ck_core 0 [get_ports ch*_rck_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports ch*_rck_rst_n]
# Same resets as above, asynchronous to every clock.
set_false_path -hold -from [get_ports ch*_rck_rst_n]

# No register of the top runs on a read clock, but the partition views give
# pins such as scan_en, scan_in[4..7] and core_rst_n checks against a read clock,
# and scan_out[4..7] leave a read-clock lockup latch. Inside the partition
# these are crossings, so the top bounds them the same way. Chains 4 to 7 run
# from one partition's read-clock domain into the next one's.
foreach channel {0 1 2 3 4 5 6 7} {
  foreach pc {0 1} {
    foreach dw {0 1} {
      set read_clock [get_clocks ch${channel}_rck_pc${pc}_dw${dw}]
      # Crossings into and out of a read-clock domain, bounded in delay only.
      set_max_delay 1000 -ignore_clock_latency -from [get_clocks ck_core] -to $read_clock
      # Same crossings as above, hold has no meaning between unrelated clocks.
      set_false_path -hold -from [get_clocks ck_core] -to $read_clock
      if {$channel == 7} {
        # The last partition's chains 4 to 7 end at the top's scan_out ports.
        set_max_delay 1000 -ignore_clock_latency -from $read_clock -to [get_clocks ck_core]
        # Same crossing as above, hold has no meaning between unrelated clocks.
        set_false_path -hold -from $read_clock -to [get_clocks ck_core]
      } else {
        set next_clock [get_clocks ch[expr {$channel + 1}]_rck_pc${pc}_dw${dw}]
        # Chain 4 + 2p + d passes from this domain into the same one of the next
        # partition, a path used only in shift mode, where both run on scan_clk.
        set_max_delay 1000 -ignore_clock_latency -from $read_clock -to $next_clock
        # Same chain link as above, no hold relation between the two read clocks.
        set_false_path -hold -from $read_clock -to $next_clock
      }
    }
  }
}
