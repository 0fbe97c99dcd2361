name,figure,value
pcn_tile,bench_fixed_latency_cycles,7
pcn_tile,bench_lane_words_per_kcycle,1000
pcn_tile,bench_peak_from_ns,19048.5
pcn_tile,bench_peak_to_ns,21048.5
pcn_tile,cell_area_um2,3472.29
pcn_tile,core_area_um2,6427.13
pcn_tile,die_area_um2,6779.26
pcn_tile,excepted_endpoints,0
pcn_tile,exceptions,4
pcn_tile,hold_slack_ns,0.010765
pcn_tile,period_ns,1
pcn_tile,power_mw,16.2849
pcn_tile,setup_slack_ns,0.04429
pcn_tile,synth_cells,25638
pcn_tile,timed_endpoints,13573
pcn_tile,wire_length_um,124930
pcn_top,bench_fixed_latency_cycles,7
pcn_top,bench_lane_words_per_kcycle,1000
pcn_top,bench_peak_from_ns,19048.5
pcn_top,bench_peak_to_ns,21048.5
pcn_top,cell_area_um2,3356.87
pcn_top,core_area_um2,108509
pcn_top,die_area_um2,108914
pcn_top,excepted_endpoints,5764
pcn_top,exceptions,12
pcn_top,hold_slack_ns,0.013107
pcn_top,max_delays_ns,30
pcn_top,period_ns,1
pcn_top,power_mw,233.315
pcn_top,setup_slack_ns,0.102332
pcn_top,synth_cells,13084
pcn_top,timed_endpoints,30694
pcn_top,wire_length_um,285563
