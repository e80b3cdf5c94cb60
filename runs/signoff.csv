name,figure,value
braniewo_cmd-base,bench_cycles_per_position,48
braniewo_cmd-base,bench_hpslow_cycles_per_position,48
braniewo_cmd-base,bench_loop_cycles,36
braniewo_cmd-base,cell_area_um2,22529.9
braniewo_cmd-base,core_area_um2,83517.6
braniewo_cmd-base,die_area_um2,86103.9
braniewo_cmd-base,excepted_endpoints,332
braniewo_cmd-base,exceptions,9
braniewo_cmd-base,hold_slack_ns,0.002079
braniewo_cmd-base,max_delays_ns,11.111
braniewo_cmd-base,period_ns,1.111
braniewo_cmd-base,power_mw,71.2536
braniewo_cmd-base,setup_slack_ns,0.019754
braniewo_cmd-base,synth_cells,150355
braniewo_cmd-base,timed_endpoints,96130
braniewo_cmd-base,wire_length_um,1.64437e+06
braniewo_cmd-cond,bench_cycles_per_position,48
braniewo_cmd-cond,bench_hpslow_cycles_per_position,48
braniewo_cmd-cond,bench_loop_cycles,36
braniewo_cmd-cond,cell_area_um2,25039.4
braniewo_cmd-cond,core_area_um2,83517.6
braniewo_cmd-cond,die_area_um2,86103.9
braniewo_cmd-cond,excepted_endpoints,332
braniewo_cmd-cond,exceptions,9
braniewo_cmd-cond,hold_slack_ns,0.001992
braniewo_cmd-cond,max_delays_ns,11.111
braniewo_cmd-cond,period_ns,1.111
braniewo_cmd-cond,power_mw,72.6952
braniewo_cmd-cond,setup_slack_ns,0.008687
braniewo_cmd-cond,synth_cells,166553
braniewo_cmd-cond,timed_endpoints,106528
braniewo_cmd-cond,wire_length_um,1.82969e+06
