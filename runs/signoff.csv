name,figure,value
sora_evr,bench_actions_per_cycle,2
sora_evr,bench_cycles,3531
sora_evr,cell_area_um2,1.07477e+06
sora_evr,core_area_um2,3.32326e+06
sora_evr,die_area_um2,3.45616e+06
sora_evr,excepted_endpoints,532
sora_evr,exceptions,14
sora_evr,hold_slack_ns,0.010543
sora_evr,max_delays_ns,7.142
sora_evr,period_ns,7.142
sora_evr,power_mw,31.6132
sora_evr,setup_slack_ns,0.068598
sora_evr,synth_cells,62786
sora_evr,timed_endpoints,33655
sora_evr,wire_length_um,3.42333e+06
sora_evr-eco1,bench_actions_per_cycle,2
sora_evr-eco1,bench_cycles,3531
sora_evr-eco1,cell_area_um2,1.03373e+06
sora_evr-eco1,core_area_um2,3.32326e+06
sora_evr-eco1,die_area_um2,3.45616e+06
sora_evr-eco1,excepted_endpoints,486
sora_evr-eco1,exceptions,14
sora_evr-eco1,hold_slack_ns,0.016957
sora_evr-eco1,max_delays_ns,7.142
sora_evr-eco1,period_ns,7.142
sora_evr-eco1,power_mw,58.7814
sora_evr-eco1,setup_slack_ns,0.132412
sora_evr-eco1,synth_cells,61311
sora_evr-eco1,timed_endpoints,30625
sora_evr-eco1,wire_length_um,3.13331e+06
