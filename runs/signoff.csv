name,figure,value
rxmd_lane,bench_eb_peak_level,9
rxmd_lane,cell_area_um2,6387.5
rxmd_lane,core_area_um2,10829.5
rxmd_lane,die_area_um2,11071.5
rxmd_lane,excepted_endpoints,612
rxmd_lane,exceptions,36
rxmd_lane,hold_slack_ns,-0.045553
rxmd_lane,max_delays_ns,0.6
rxmd_lane,period_ns,1
rxmd_lane,power_mw,10.6926
rxmd_lane,setup_slack_ns,-0.008034
rxmd_lane,synth_cells,50190
rxmd_lane,timed_endpoints,13930
rxmd_lane,wire_length_um,181636
