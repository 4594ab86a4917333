name,figure,value
chn,bench_cycles,48103
chn,bench_duty_pct,60
chn,bench_lost_samples,0
chn,bench_short_latency_first,321
chn,bench_short_latency_last,321
chn,bench_window_samples,12288
chn,bench_windows,2
chn,cell_area_um2,1.85741e+06
chn,core_area_um2,4.56475e+06
chn,die_area_um2,4.67342e+06
chn,excepted_endpoints,242
chn,exceptions,10
chn,hold_slack_ns,0.123313
chn,max_delays_ns,67.843
chn,period_ns,7.843
chn,power_mw,95.6439
chn,setup_slack_ns,0.488311
chn,synth_cells,105682
chn,timed_endpoints,74702
chn,wire_length_um,6.97914e+06
