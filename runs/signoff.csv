name,figure,value
fpn,bench_bist_cycles,20520
fpn,bench_bist_from_ns,97002
fpn,bench_bist_to_ns,227971
fpn,bench_cycles,701520
fpn,bench_halo_recompute_pct,22.37
fpn,bench_p3_pixel_cycles,365.03
fpn,bench_pw_from_ns,6.32897e+06
fpn,bench_pw_to_ns,6.36165e+06
fpn,cell_area_um2,1.1425e+06
fpn,core_area_um2,5.06417e+06
fpn,die_area_um2,5.06417e+06
fpn,excepted_endpoints,16000
fpn,exceptions,15
fpn,frames_per_second,22.3536
fpn,hold_slack_ns,0.03078
fpn,max_delays_ns,168.51
fpn,period_ns,8.51
fpn,power_mw,139.856
fpn,setup_slack_ns,0.108102
fpn,synth_cells,55277
fpn,timed_endpoints,79994
fpn,wire_length_um,6.02516e+06
