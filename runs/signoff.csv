name,figure,value
mwd,bench_cycles_per_write,4
mwd,bench_local_latency,6
mwd,bench_mirror_latency,7
mwd,cell_area_um2,17141.3
mwd,core_area_um2,41509.3
mwd,die_area_um2,43693.9
mwd,excepted_endpoints,1914
mwd,exceptions,37
mwd,hold_slack_ns,0.002802
mwd,max_delays_ns,1
mwd,multicycles,-1
mwd,period_ns,1
mwd,power_mw,114.782
mwd,setup_slack_ns,0.000612
mwd,synth_cells,110296
mwd,timed_endpoints,42756
mwd,wire_length_um,1.02039e+06
