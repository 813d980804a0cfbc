name,figure,value
mdp,bench_cycles_per_line,2
mdp,bench_degraded_cycles_per_line,7.24
mdp,bench_full_write_cycles_per_line,2
mdp,bench_read_cycles_per_line,2
mdp,bench_read_latency_cycles,5
mdp,cell_area_um2,17457
mdp,core_area_um2,41339.5
mdp,die_area_um2,42230.2
mdp,excepted_endpoints,412
mdp,exceptions,10
mdp,hold_slack_ns,-0.00547
mdp,max_delays_ns,0.937
mdp,period_ns,0.937
mdp,power_mw,78.4976
mdp,setup_slack_ns,-0.0953
mdp,synth_cells,105913
mdp,timed_endpoints,66646
mdp,wire_length_um,1.25664e+06
