name,figure,value
taranaki_ztm,bench_bank_stream_lost_cycles,20
taranaki_ztm,bench_cleared_read_cycles,5
taranaki_ztm,bench_idle_input_writes_16000ps,0
taranaki_ztm,bench_idle_input_writes_3000ps,0
taranaki_ztm,bench_idle_input_writes_4000ps,0
taranaki_ztm,bench_idle_input_writes_680ps,0
taranaki_ztm,bench_idle_input_writes_8000ps,0
taranaki_ztm,bench_lane_busy_pct,85
taranaki_ztm,bench_mbist_cycles,3044
taranaki_ztm,bench_sector_rate_pct,100
taranaki_ztm,bench_staging_busy_pct,21
taranaki_ztm,bench_unrequested_writes_12000ps,0
taranaki_ztm,bench_unrequested_writes_1500ps,0
taranaki_ztm,bench_unrequested_writes_20000ps,0
taranaki_ztm,bench_unrequested_writes_2000ps,0
taranaki_ztm,bench_unrequested_writes_3000ps,0
taranaki_ztm,bench_unrequested_writes_4000ps,0
taranaki_ztm,bench_unrequested_writes_6000ps,0
taranaki_ztm,bench_unrequested_writes_680ps,0
taranaki_ztm,bench_workload_end_ns,1919
taranaki_ztm,bench_workload_start_ns,1239
taranaki_ztm,cell_area_um2,27545.1
taranaki_ztm,core_area_um2,66586.5
taranaki_ztm,die_area_um2,67721.8
taranaki_ztm,excepted_endpoints,5412
taranaki_ztm,exceptions,22
taranaki_ztm,hold_slack_ns,0.010344
taranaki_ztm,max_delays_ns,19.68
taranaki_ztm,period_ns,0.68
taranaki_ztm,power_mw,247.296
taranaki_ztm,setup_slack_ns,0.000418
taranaki_ztm,synth_cells,112338
taranaki_ztm,timed_endpoints,284526
taranaki_ztm,wire_length_um,2.23059e+06
