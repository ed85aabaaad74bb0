name,figure,value
hualien_lex,bench_beats_per_cycle,1
hualien_lex,bench_bist_cycles,5161
hualien_lex,bench_burst_beats_per_cycle,1
hualien_lex,bench_burst_bytes_per_cycle,16
hualien_lex,bench_bytes_per_cycle,16
hualien_lex,bench_idle_latency_cycles,24
hualien_lex,bench_unpadded_beats_per_cycle,1
hualien_lex,bench_unpadded_bytes_per_cycle,15.095
hualien_lex,cell_area_um2,21185.8
hualien_lex,core_area_um2,48146.4
hualien_lex,die_area_um2,50168.3
hualien_lex,excepted_endpoints,19777
hualien_lex,exceptions,14
hualien_lex,hold_slack_ns,-0.004172
hualien_lex,max_delays_ns,1.25
hualien_lex,period_ns,1.25
hualien_lex,power_mw,177.777
hualien_lex,setup_slack_ns,-0.008274
hualien_lex,synth_cells,142125
hualien_lex,timed_endpoints,157684
hualien_lex,wire_length_um,932524
