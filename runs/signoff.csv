name,figure,value
mwd,bench_cycles_per_write,4
mwd,bench_local_latency,6
mwd,bench_mirror_latency,7
mwd,cell_area_um2,17080.7
mwd,core_area_um2,42707.5
mwd,die_area_um2,44922.7
mwd,excepted_endpoints,1920
mwd,exceptions,37
mwd,hold_slack_ns,-0.185104
mwd,max_delays_ns,1
mwd,multicycles,-1
mwd,period_ns,1
mwd,power_mw,114.412
mwd,setup_slack_ns,-0.044838
mwd,synth_cells,110271
mwd,timed_endpoints,42556
mwd,wire_length_um,1.03207e+06
