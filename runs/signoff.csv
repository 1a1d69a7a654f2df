name,figure,value
eq_port,bench_block_cycles,480
eq_port,bench_small_block_cycles_1prb,7
eq_port,bench_small_block_cycles_2prb,12
eq_port,cell_area_um2,4609.67
eq_port,core_area_um2,17328
eq_port,die_area_um2,17468
eq_port,excepted_endpoints,8
eq_port,exceptions,4
eq_port,hold_slack_ns,0.000343
eq_port,max_delays_ns,5
eq_port,period_ns,1
eq_port,power_mw,48.8934
eq_port,setup_slack_ns,0.008028
eq_port,synth_cells,32697
eq_port,timed_endpoints,13690
eq_port,wire_length_um,207909
sheki_eq,bench_block_cycles,480
sheki_eq,bench_small_block_cycles_1prb,7
sheki_eq,bench_small_block_cycles_2prb,12
sheki_eq,cell_area_um2,6545.33
sheki_eq,core_area_um2,86892.1
sheki_eq,die_area_um2,86892.1
sheki_eq,excepted_endpoints,518
sheki_eq,exceptions,11
sheki_eq,hold_slack_ns,0.005799
sheki_eq,max_delays_ns,6.35
sheki_eq,period_ns,1
sheki_eq,power_mw,221.443
sheki_eq,setup_slack_ns,0.006168
sheki_eq,synth_cells,41238
sheki_eq,timed_endpoints,26189
sheki_eq,wire_length_um,347298
