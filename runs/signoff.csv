name,figure,value
pfe_channel,bench_cycles,6738
pfe_channel,bench_latency_cycles,32
pfe_channel,bench_latency_cycles_ch0,32
pfe_channel,bench_latency_cycles_ch1,32
pfe_channel,bench_latency_cycles_ch2,32
pfe_channel,bench_latency_cycles_ch3,32
pfe_channel,bench_samples_per_cycle,8
pfe_channel,cell_area_um2,544322
pfe_channel,core_area_um2,1.3258e+06
pfe_channel,die_area_um2,1.3478e+06
pfe_channel,excepted_endpoints,36
pfe_channel,exceptions,9
pfe_channel,hold_slack_ns,-1.56752
pfe_channel,max_delays_ns,7.143
pfe_channel,period_ns,7.143
pfe_channel,power_mw,39.1594
pfe_channel,setup_slack_ns,-0.168418
pfe_channel,synth_cells,37537
pfe_channel,timed_endpoints,12593
pfe_channel,wire_length_um,1.57556e+06
