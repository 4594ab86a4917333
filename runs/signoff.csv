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
chn-fast,bench_cycles,49803
chn-fast,bench_duty_pct,60
chn-fast,bench_lost_samples,0
chn-fast,bench_short_latency_first,321
chn-fast,bench_short_latency_last,321
chn-fast,bench_window_samples,12288
chn-fast,bench_windows,2
chn-fast,cell_area_um2,1.89806e+06
chn-fast,core_area_um2,4.56475e+06
chn-fast,die_area_um2,4.67342e+06
chn-fast,energy_pj,746.385
chn-fast,excepted_endpoints,242
chn-fast,exceptions,10
chn-fast,hold_slack_ns,0.116377
chn-fast,max_delays_ns,66.667
chn-fast,period_ns,6.667
chn-fast,power_mw,111.952
chn-fast,setup_slack_ns,0.091036
chn-fast,synth_cells,106240
chn-fast,timed_endpoints,75226
chn-fast,wire_length_um,7.04749e+06
chn-standard,bench_cycles,49259
chn-standard,bench_duty_pct,60
chn-standard,bench_lost_samples,0
chn-standard,bench_short_latency_first,321
chn-standard,bench_short_latency_last,321
chn-standard,bench_window_samples,12288
chn-standard,bench_windows,2
chn-standard,cell_area_um2,1.89806e+06
chn-standard,core_area_um2,4.56475e+06
chn-standard,die_area_um2,4.67342e+06
chn-standard,energy_pj,753.368
chn-standard,excepted_endpoints,242
chn-standard,exceptions,10
chn-standard,hold_slack_ns,0.116377
chn-standard,max_delays_ns,67.843
chn-standard,period_ns,7.843
chn-standard,power_mw,96.0561
chn-standard,setup_slack_ns,1.26704
chn-standard,synth_cells,106240
chn-standard,timed_endpoints,75226
chn-standard,wire_length_um,7.04749e+06
