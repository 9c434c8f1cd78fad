name,figure,value
dde,bench_map_latency_cycles,18
dde,bench_pixels_per_clock,1
dde,bench_record_latency_cycles,124
dde,cell_area_um2,621368
dde,core_area_um2,4.1166e+06
dde,die_area_um2,4.16146e+06
dde,excepted_endpoints,514
dde,exceptions,12
dde,hold_slack_ns,0.037143
dde,max_delays_ns,12.5
dde,period_ns,12.5
dde,power_mw,130.876
dde,setup_slack_ns,-0.339445
dde,synth_cells,59750
dde,timed_endpoints,32268
dde,wire_length_um,2.77629e+06
