name,figure,value
chalet_hbmc,bench_bytes_per_cycle,52
chalet_hbmc,bench_cycles,2070
chalet_hbmc,cell_area_um2,11801.3
chalet_hbmc,core_area_um2,227573
chalet_hbmc,die_area_um2,230400
chalet_hbmc,excepted_endpoints,152
chalet_hbmc,exceptions,12
chalet_hbmc,hold_slack_ns,-0.166472
chalet_hbmc,max_delays_ns,1
chalet_hbmc,period_ns,1.25
chalet_hbmc,power_mw,201.38
chalet_hbmc,setup_slack_ns,-0.42927
chalet_hbmc,synth_cells,73640
chalet_hbmc,timed_endpoints,68121
chalet_hbmc,wire_length_um,2.26067e+06
hbmc_channel,bench_bytes_per_cycle,66.7
hbmc_channel,bench_cycles,2069
hbmc_channel,cell_area_um2,4946.21
hbmc_channel,core_area_um2,8676.65
hbmc_channel,die_area_um2,9088.2
hbmc_channel,excepted_endpoints,1644
hbmc_channel,exceptions,11
hbmc_channel,hold_slack_ns,0.008459
hbmc_channel,max_delays_ns,1
hbmc_channel,period_ns,1.25
hbmc_channel,power_mw,10.7604
hbmc_channel,setup_slack_ns,0.105608
hbmc_channel,synth_cells,27639
hbmc_channel,timed_endpoints,32774
hbmc_channel,wire_length_um,184369
