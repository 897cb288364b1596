name,figure,value
sora_lct,bench_crossing_cycles,2
sora_lct,bench_full_crossings,1200
sora_lct,bench_latency_max,11
sora_lct,bench_latency_min,11
sora_lct,cell_area_um2,219518
sora_lct,core_area_um2,3.79387e+06
sora_lct,die_area_um2,3.87618e+06
sora_lct,die_aspect,1.5
sora_lct,excepted_endpoints,2644
sora_lct,exceptions,10
sora_lct,hold_slack_ns,0.108139
sora_lct,latency_spread,0
sora_lct,max_delays_ns,12.475
sora_lct,period_ns,12.475
sora_lct,power_mw,81.8386
sora_lct,setup_slack_ns,1.00371
sora_lct,synth_cells,12556
sora_lct,timed_endpoints,16969
sora_lct,wire_length_um,1.8651e+06
sora_lct_trial,bench_crossing_cycles,2
sora_lct_trial,bench_full_crossings,1200
sora_lct_trial,bench_latency_max,11
sora_lct_trial,bench_latency_min,11
sora_lct_trial,cell_area_um2,213999
sora_lct_trial,core_area_um2,3.79387e+06
sora_lct_trial,die_area_um2,3.87618e+06
sora_lct_trial,die_aspect,1.5
sora_lct_trial,excepted_endpoints,2556
sora_lct_trial,exceptions,10
sora_lct_trial,hold_slack_ns,0.11143
sora_lct_trial,latency_spread,0
sora_lct_trial,max_delays_ns,12.475
sora_lct_trial,period_ns,12.475
sora_lct_trial,power_mw,81.2667
sora_lct_trial,setup_slack_ns,1.11607
sora_lct_trial,synth_cells,12363
sora_lct_trial,timed_endpoints,16775
sora_lct_trial,wire_length_um,1.84654e+06
sora_match,bench_crossing_cycles,2
sora_match,bench_full_crossings,1200
sora_match,bench_latency_max,11
sora_match,bench_latency_min,11
sora_match,cell_area_um2,111558
sora_match,core_area_um2,183532
sora_match,die_area_um2,192211
sora_match,excepted_endpoints,0
sora_match,exceptions,4
sora_match,hold_slack_ns,0.139947
sora_match,period_ns,12.475
sora_match,power_mw,10.4256
sora_match,setup_slack_ns,0.970275
sora_match,synth_cells,7710
sora_match,timed_endpoints,7098
sora_match,wire_length_um,381547
