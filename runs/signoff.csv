name,figure,value
hbmc_channel,bench_bytes_per_cycle,52
hbmc_channel,bench_cycles,2070
hbmc_channel,cell_area_um2,4792.97
hbmc_channel,core_area_um2,8269.02
hbmc_channel,die_area_um2,8672.4
hbmc_channel,excepted_endpoints,804
hbmc_channel,exceptions,11
hbmc_channel,hold_slack_ns,0.002921
hbmc_channel,max_delays_ns,1
hbmc_channel,period_ns,1.25
hbmc_channel,power_mw,10.8705
hbmc_channel,setup_slack_ns,0.065291
hbmc_channel,synth_cells,25882
hbmc_channel,timed_endpoints,32142
hbmc_channel,wire_length_um,170985
