name,figure,value
bma_port,cell_area_um2,15211.1
bma_port,core_area_um2,22016
bma_port,die_area_um2,22693.5
bma_port,excepted_endpoints,2708
bma_port,exceptions,39
bma_port,hold_slack_ns,0.007373
bma_port,max_delays_ns,5.059
bma_port,period_ns,0.709
bma_port,power_mw,87.2984
bma_port,setup_slack_ns,0.018749
bma_port,synth_cells,83761
bma_port,timed_endpoints,145639
bma_port,wire_length_um,445981
bma_top,bench_estimate_latency_cycles,114
bma_top,bench_round_cycles,16384
bma_top,cell_area_um2,11233.9
bma_top,core_area_um2,161646
bma_top,die_area_um2,163502
bma_top,excepted_endpoints,1440
bma_top,exceptions,42
bma_top,hold_slack_ns,0.007653
bma_top,max_delays_ns,8.059
bma_top,period_ns,0.709
bma_top,power_mw,607.136
bma_top,setup_slack_ns,0.010699
bma_top,synth_cells,41433
bma_top,timed_endpoints,83423
bma_top,wire_length_um,1.37077e+06
