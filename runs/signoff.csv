name,figure,value
mwd,bench_cycles_per_write,4
mwd,bench_local_latency,6
mwd,bench_mirror_latency,7
mwd,cell_area_um2,17376.5
mwd,core_area_um2,41509.3
mwd,die_area_um2,43693.9
mwd,excepted_endpoints,1922
mwd,exceptions,37
mwd,hold_slack_ns,0.002333
mwd,max_delays_ns,1
mwd,multicycles,-1
mwd,period_ns,1
mwd,power_mw,115.794
mwd,setup_slack_ns,0.000674
mwd,synth_cells,111787
mwd,timed_endpoints,43392
mwd,wire_length_um,1.07636e+06
mwd_eco1,bench_cycles_per_write,4
mwd_eco1,bench_local_latency,6
mwd_eco1,bench_mirror_latency,7
mwd_eco1,cell_area_um2,17181.7
mwd_eco1,core_area_um2,41509.3
mwd_eco1,die_area_um2,43693.9
mwd_eco1,excepted_endpoints,1914
mwd_eco1,exceptions,37
mwd_eco1,hold_slack_ns,0.002804
mwd_eco1,max_delays_ns,1
mwd_eco1,multicycles,-1
mwd_eco1,period_ns,1
mwd_eco1,power_mw,114.812
mwd_eco1,setup_slack_ns,0.000982
mwd_eco1,synth_cells,110691
mwd_eco1,timed_endpoints,42794
mwd_eco1,wire_length_um,1.02315e+06
