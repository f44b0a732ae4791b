name,figure,value
rxmd_lane,bench_eb_peak_level,9
rxmd_lane,cell_area_um2,6472.18
rxmd_lane,core_area_um2,11215.6
rxmd_lane,die_area_um2,11463.4
rxmd_lane,excepted_endpoints,614
rxmd_lane,exceptions,41
rxmd_lane,hold_slack_ns,0.005456
rxmd_lane,max_delays_ns,0.6
rxmd_lane,period_ns,1
rxmd_lane,power_mw,10.7454
rxmd_lane,setup_slack_ns,0
rxmd_lane,synth_cells,50200
rxmd_lane,timed_endpoints,20914
rxmd_lane,wire_length_um,182452
rxmd_top,bench_eb_peak_level,8
rxmd_top,bench_relock_after_clock_stop_words,152
rxmd_top,bench_relock_after_marker_words,192
rxmd_top,bench_stream_gbps,90.05
rxmd_top,cell_area_um2,2472.72
rxmd_top,core_area_um2,111922
rxmd_top,die_area_um2,111922
rxmd_top,excepted_endpoints,1978
rxmd_top,exceptions,30
rxmd_top,hold_slack_ns,0.004842
rxmd_top,max_delays_ns,11
rxmd_top,period_ns,1
rxmd_top,power_mw,118.413
rxmd_top,setup_slack_ns,0.039708
rxmd_top,synth_cells,15974
rxmd_top,timed_endpoints,17473
rxmd_top,wire_length_um,216310
