name,figure,value
achernar_pfe,bench_cycles,6738
achernar_pfe,bench_latency_cycles,32
achernar_pfe,bench_latency_cycles_ch0,32
achernar_pfe,bench_latency_cycles_ch1,32
achernar_pfe,bench_latency_cycles_ch2,32
achernar_pfe,bench_latency_cycles_ch3,32
achernar_pfe,bench_samples_per_cycle,8
achernar_pfe,cell_area_um2,303324
achernar_pfe,core_area_um2,7.16573e+06
achernar_pfe,die_area_um2,7.2208e+06
achernar_pfe,excepted_endpoints,22
achernar_pfe,exceptions,10
achernar_pfe,hold_slack_ns,0.009563
achernar_pfe,max_delays_ns,47.143
achernar_pfe,period_ns,7.143
achernar_pfe,power_mw,192.327
achernar_pfe,setup_slack_ns,1.13041
achernar_pfe,synth_cells,8786
achernar_pfe,timed_endpoints,14632
achernar_pfe,wire_length_um,1.36727e+06
pfe_channel,bench_cycles,6738
pfe_channel,bench_latency_cycles,32
pfe_channel,bench_latency_cycles_ch0,32
pfe_channel,bench_latency_cycles_ch1,32
pfe_channel,bench_latency_cycles_ch2,32
pfe_channel,bench_latency_cycles_ch3,32
pfe_channel,bench_samples_per_cycle,8
pfe_channel,cell_area_um2,549400
pfe_channel,core_area_um2,1.37539e+06
pfe_channel,die_area_um2,1.39818e+06
pfe_channel,excepted_endpoints,64
pfe_channel,exceptions,10
pfe_channel,hold_slack_ns,0.082633
pfe_channel,max_delays_ns,49.543
pfe_channel,period_ns,7.143
pfe_channel,power_mw,38.8197
pfe_channel,setup_slack_ns,0.01435
pfe_channel,synth_cells,37728
pfe_channel,timed_endpoints,15395
pfe_channel,wire_length_um,1.58767e+06
