name,figure,value
painter_psa,bench_latency_cycles,131
painter_psa,bench_symbols_per_cycle,8
painter_psa,cell_area_um2,5330.4
painter_psa,core_area_um2,12521.9
painter_psa,die_area_um2,13136.6
painter_psa,excepted_endpoints,2496
painter_psa,exceptions,15
painter_psa,hold_slack_ns,0.007626
painter_psa,max_delays_ns,0.889
painter_psa,period_ns,0.889
painter_psa,power_mw,41.3131
painter_psa,setup_slack_ns,0.012981
painter_psa,synth_cells,36109
painter_psa,timed_endpoints,26694
painter_psa,wire_length_um,268016
