name,figure,value
chn,bench_cycles,48103
chn,bench_duty_pct,60
chn,bench_lost_samples,0
chn,bench_short_latency_first,321
chn,bench_short_latency_last,321
chn,bench_window_samples,12288
chn,bench_windows,2
chn,cell_area_um2,1.85154e+06
chn,core_area_um2,4.56475e+06
chn,die_area_um2,4.67342e+06
chn,excepted_endpoints,242
chn,exceptions,10
chn,hold_slack_ns,0.122014
chn,max_delays_ns,67.843
chn,period_ns,7.843
chn,power_mw,115.595
chn,setup_slack_ns,0.079687
chn,synth_cells,108406
chn,timed_endpoints,74576
chn,wire_length_um,7.22424e+06
chn_eco1,bench_cycles,48103
chn_eco1,bench_duty_pct,60
chn_eco1,bench_lost_samples,0
chn_eco1,bench_short_latency_first,321
chn_eco1,bench_short_latency_last,321
chn_eco1,bench_window_samples,12288
chn_eco1,bench_windows,2
chn_eco1,cell_area_um2,1.85279e+06
chn_eco1,core_area_um2,4.56475e+06
chn_eco1,die_area_um2,4.67342e+06
chn_eco1,excepted_endpoints,242
chn_eco1,exceptions,10
chn_eco1,hold_slack_ns,0.122364
chn_eco1,max_delays_ns,67.843
chn_eco1,period_ns,7.843
chn_eco1,power_mw,115.637
chn_eco1,setup_slack_ns,0.192212
chn_eco1,synth_cells,108349
chn_eco1,timed_endpoints,74600
chn_eco1,wire_length_um,7.26021e+06
