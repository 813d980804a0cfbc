name,figure,value
mdp,bench_cycles_per_line,2
mdp,bench_degraded_cycles_per_line,7.24
mdp,bench_read_latency_cycles,5
mdp,cell_area_um2,16487.7
mdp,core_area_um2,41339.5
mdp,die_area_um2,42230.2
mdp,excepted_endpoints,404
mdp,exceptions,10
mdp,hold_slack_ns,-0.022191
mdp,max_delays_ns,0.937
mdp,period_ns,0.937
mdp,power_mw,78.0419
mdp,setup_slack_ns,-0.052624
mdp,synth_cells,96569
mdp,timed_endpoints,59162
mdp,wire_length_um,1.20749e+06
