name,figure,value
sora_lct,bench_crossing_cycles,2
sora_lct,bench_full_crossings,1200
sora_lct,bench_latency_max,11
sora_lct,bench_latency_min,11
sora_lct,cell_area_um2,217386
sora_lct,core_area_um2,5.09686e+06
sora_lct,die_area_um2,5.19208e+06
sora_lct,die_aspect,1.5
sora_lct,excepted_endpoints,2550
sora_lct,exceptions,10
sora_lct,hold_slack_ns,0.125772
sora_lct,latency_spread,0
sora_lct,max_delays_ns,12.475
sora_lct,period_ns,12.475
sora_lct,power_mw,83.0099
sora_lct,setup_slack_ns,0.882977
sora_lct,synth_cells,12336
sora_lct,timed_endpoints,16769
sora_lct,wire_length_um,2.08537e+06
sora_lct_eco,bench_crossing_cycles,2
sora_lct_eco,bench_full_crossings,1200
sora_lct_eco,bench_latency_max,11
sora_lct_eco,bench_latency_min,11
sora_lct_eco,cell_area_um2,217386
sora_lct_eco,core_area_um2,5.09686e+06
sora_lct_eco,die_area_um2,5.19208e+06
sora_lct_eco,die_aspect,1.5
sora_lct_eco,excepted_endpoints,2556
sora_lct_eco,exceptions,10
sora_lct_eco,hold_slack_ns,0.125772
sora_lct_eco,latency_spread,0
sora_lct_eco,max_delays_ns,12.475
sora_lct_eco,period_ns,12.475
sora_lct_eco,power_mw,83.0199
sora_lct_eco,setup_slack_ns,0.874407
sora_lct_eco,synth_cells,12363
sora_lct_eco,timed_endpoints,16775
sora_lct_eco,wire_length_um,2.08658e+06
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
