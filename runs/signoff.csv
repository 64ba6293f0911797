name,figure,value
vbw_slice,bench_cycles,7042
vbw_slice,bench_peak_end_ns,6580.15
vbw_slice,bench_peak_lane_entries_per_cycle,6.573
vbw_slice,bench_peak_stamps_per_cycle,0.73
vbw_slice,bench_peak_start_ns,5918.41
vbw_slice,bench_stamp_rate_pct,106.7
vbw_slice,bench_unit_stamps_per_cycle,1.11
vbw_slice,cell_area_um2,5149.23
vbw_slice,core_area_um2,9576.79
vbw_slice,die_area_um2,10120.5
vbw_slice,excepted_endpoints,0
vbw_slice,exceptions,2
vbw_slice,hold_slack_ns,0.005132
vbw_slice,period_ns,0.943
vbw_slice,power_mw,2.99547
vbw_slice,setup_slack_ns,0.020967
vbw_slice,synth_cells,27980
vbw_slice,timed_endpoints,53179
vbw_slice,wire_length_um,198454
vbw_top,bench_cycles,7042
vbw_top,bench_peak_end_ns,6580.15
vbw_top,bench_peak_lane_entries_per_cycle,6.573
vbw_top,bench_peak_stamps_per_cycle,0.73
vbw_top,bench_peak_start_ns,5918.41
vbw_top,bench_stamp_rate_pct,106.7
vbw_top,bench_unit_stamps_per_cycle,1.11
vbw_top,cell_area_um2,8106.13
vbw_top,core_area_um2,129103
vbw_top,die_area_um2,130755
vbw_top,excepted_endpoints,53164
vbw_top,exceptions,18
vbw_top,hold_slack_ns,-0.008906
vbw_top,max_delays_ns,2
vbw_top,period_ns,0.943
vbw_top,power_mw,58.4268
vbw_top,setup_slack_ns,0.018658
vbw_top,synth_cells,39404
vbw_top,timed_endpoints,105550
vbw_top,wire_length_um,729329
