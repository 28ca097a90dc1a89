name,figure,value
painter_psa,bench_latency_cycles,131
painter_psa,bench_symbols_per_cycle,8
painter_psa,cell_area_um2,5444.42
painter_psa,core_area_um2,12521.9
painter_psa,die_area_um2,13136.6
painter_psa,excepted_endpoints,2502
painter_psa,exceptions,15
painter_psa,hold_slack_ns,0.007325
painter_psa,max_delays_ns,0.889
painter_psa,period_ns,0.889
painter_psa,power_mw,41.4027
painter_psa,setup_slack_ns,0.103393
painter_psa,synth_cells,36658
painter_psa,timed_endpoints,26723
painter_psa,wire_length_um,276538
painter_psa-1g25,bench_latency_cycles,131
painter_psa-1g25,bench_symbols_per_cycle,8
painter_psa-1g25,cell_area_um2,5444.42
painter_psa-1g25,core_area_um2,12521.9
painter_psa-1g25,die_area_um2,13136.6
painter_psa-1g25,excepted_endpoints,2502
painter_psa-1g25,exceptions,15
painter_psa-1g25,hold_slack_ns,0.007325
painter_psa-1g25,max_delays_ns,0.8
painter_psa-1g25,period_ns,0.8
painter_psa-1g25,power_mw,45.927
painter_psa-1g25,setup_slack_ns,0.014393
painter_psa-1g25,synth_cells,36658
painter_psa-1g25,timed_endpoints,26723
painter_psa-1g25,wire_length_um,276538
painter_psa-metal,bench_latency_cycles,131
painter_psa-metal,bench_symbols_per_cycle,8
painter_psa-metal,cell_area_um2,5454.17
painter_psa-metal,core_area_um2,12521.9
painter_psa-metal,die_area_um2,13136.6
painter_psa-metal,excepted_endpoints,2496
painter_psa-metal,exceptions,15
painter_psa-metal,hold_slack_ns,0.006856
painter_psa-metal,max_delays_ns,0.889
painter_psa-metal,period_ns,0.889
painter_psa-metal,power_mw,41.44
painter_psa-metal,setup_slack_ns,0.097055
painter_psa-metal,synth_cells,36136
painter_psa-metal,timed_endpoints,26742
painter_psa-metal,wire_length_um,277344
painter_psa-metal-1g25,bench_latency_cycles,131
painter_psa-metal-1g25,bench_symbols_per_cycle,8
painter_psa-metal-1g25,cell_area_um2,5454.17
painter_psa-metal-1g25,core_area_um2,12521.9
painter_psa-metal-1g25,die_area_um2,13136.6
painter_psa-metal-1g25,excepted_endpoints,2496
painter_psa-metal-1g25,exceptions,15
painter_psa-metal-1g25,hold_slack_ns,0.006856
painter_psa-metal-1g25,max_delays_ns,0.8
painter_psa-metal-1g25,period_ns,0.8
painter_psa-metal-1g25,power_mw,45.9666
painter_psa-metal-1g25,setup_slack_ns,0.008056
painter_psa-metal-1g25,synth_cells,36136
painter_psa-metal-1g25,timed_endpoints,26742
painter_psa-metal-1g25,wire_length_um,277344
