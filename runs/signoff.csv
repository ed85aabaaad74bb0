name,figure,value
hualien_lex,bench_beats_per_cycle,1
hualien_lex,bench_bist_cycles,5161
hualien_lex,bench_burst_beats_per_cycle,1
hualien_lex,bench_burst_bytes_per_cycle,16
hualien_lex,bench_bytes_per_cycle,16
hualien_lex,bench_idle_latency_cycles,24
hualien_lex,bench_unpadded_beats_per_cycle,1
hualien_lex,bench_unpadded_bytes_per_cycle,15.095
hualien_lex,cell_area_um2,21295.9
hualien_lex,core_area_um2,48118.4
hualien_lex,die_area_um2,50181.1
hualien_lex,die_aspect,2
hualien_lex,excepted_endpoints,2328
hualien_lex,exceptions,15
hualien_lex,hold_slack_ns,0.001062
hualien_lex,max_delays_ns,1.25
hualien_lex,period_ns,1.25
hualien_lex,power_mw,177.725
hualien_lex,setup_slack_ns,0.014311
hualien_lex,synth_cells,142125
hualien_lex,timed_endpoints,183422
hualien_lex,wire_length_um,934335
hualien_lex_eco,bench_beats_per_cycle,1
hualien_lex_eco,bench_bist_cycles,5161
hualien_lex_eco,bench_burst_beats_per_cycle,1
hualien_lex_eco,bench_burst_bytes_per_cycle,16
hualien_lex_eco,bench_bytes_per_cycle,16
hualien_lex_eco,bench_idle_latency_cycles,24
hualien_lex_eco,bench_unpadded_beats_per_cycle,1
hualien_lex_eco,bench_unpadded_bytes_per_cycle,15.095
hualien_lex_eco,cell_area_um2,22385.9
hualien_lex_eco,core_area_um2,48118.4
hualien_lex_eco,die_area_um2,50181.1
hualien_lex_eco,die_aspect,2
hualien_lex_eco,excepted_endpoints,2332
hualien_lex_eco,exceptions,15
hualien_lex_eco,hold_slack_ns,0.003259
hualien_lex_eco,max_delays_ns,1.25
hualien_lex_eco,period_ns,1.25
hualien_lex_eco,power_mw,178.406
hualien_lex_eco,setup_slack_ns,0.024
hualien_lex_eco,synth_cells,148115
hualien_lex_eco,timed_endpoints,191234
hualien_lex_eco,wire_length_um,1.01439e+06
