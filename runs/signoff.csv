name,figure,value
taranaki_ztm,bench_cleared_read_cycles,5
taranaki_ztm,bench_lane_busy_pct,85
taranaki_ztm,bench_mbist_cycles,3044
taranaki_ztm,bench_sector_rate_pct,100
taranaki_ztm,bench_staging_busy_pct,21
taranaki_ztm,bench_workload_end_ns,1919
taranaki_ztm,bench_workload_start_ns,1239
taranaki_ztm,cell_area_um2,26941.3
taranaki_ztm,core_area_um2,65549.6
taranaki_ztm,die_area_um2,66675.9
taranaki_ztm,excepted_endpoints,5318
taranaki_ztm,exceptions,22
taranaki_ztm,hold_slack_ns,0.004807
taranaki_ztm,max_delays_ns,19.68
taranaki_ztm,period_ns,0.68
taranaki_ztm,power_mw,246.611
taranaki_ztm,setup_slack_ns,0.000384
taranaki_ztm,synth_cells,109152
taranaki_ztm,timed_endpoints,282842
taranaki_ztm,wire_length_um,2.25376e+06
