name,figure,value
vlsu,bench_gather_coalesced_e16_lines_per_cycle,1
vlsu,bench_gather_coalesced_e32_lines_per_cycle,1
vlsu,bench_gather_coalesced_e64_lines_per_cycle,1
vlsu,bench_gather_coalesced_e8_lines_per_cycle,1
vlsu,bench_gather_coalesced_lines_per_cycle,1
vlsu,bench_gather_lines_per_cycle,1
vlsu,bench_load_latency_cycles,5
vlsu,bench_load_tail_cycles,14
vlsu,bench_segment_load_alternating_lines_per_cycle,0.8696
vlsu,bench_segment_load_lines_per_cycle,1
vlsu,bench_segment_load_short_lines_per_cycle,0.5714
vlsu,bench_segment_rate_nf2_lines_per_cycle,1
vlsu,bench_segment_rate_nf4_lines_per_cycle,1
vlsu,bench_segment_rate_nf8_lines_per_cycle,1
vlsu,bench_segment_store_alternating_rows_per_cycle,0.6349
vlsu,bench_segment_store_lines_per_cycle,1
vlsu,bench_segment_store_rate_nf2_lines_per_cycle,1
vlsu,bench_segment_store_rate_nf4_lines_per_cycle,1
vlsu,bench_segment_store_rate_nf8_lines_per_cycle,1
vlsu,bench_unit_load_lines_per_cycle,1
vlsu,bench_unit_store_lines_per_cycle,1
vlsu,cell_area_um2,22566.8
vlsu,core_area_um2,61599.9
vlsu,die_area_um2,62743
vlsu,excepted_endpoints,844
vlsu,exceptions,26
vlsu,hold_slack_ns,0.010382
vlsu,max_delays_ns,13.611
vlsu,period_ns,1.111
vlsu,power_mw,102.183
vlsu,setup_slack_ns,0.019565
vlsu,synth_cells,130557
vlsu,timed_endpoints,129858
vlsu,wire_length_um,2.06932e+06
vlsu_eco,bench_gather_coalesced_e16_lines_per_cycle,1
vlsu_eco,bench_gather_coalesced_e32_lines_per_cycle,1
vlsu_eco,bench_gather_coalesced_e64_lines_per_cycle,1
vlsu_eco,bench_gather_coalesced_e8_lines_per_cycle,1
vlsu_eco,bench_gather_coalesced_lines_per_cycle,1
vlsu_eco,bench_gather_lines_per_cycle,1
vlsu_eco,bench_load_latency_cycles,5
vlsu_eco,bench_load_tail_cycles,14
vlsu_eco,bench_segment_load_alternating_lines_per_cycle,0.8696
vlsu_eco,bench_segment_load_lines_per_cycle,1
vlsu_eco,bench_segment_load_short_lines_per_cycle,0.5714
vlsu_eco,bench_segment_rate_nf2_lines_per_cycle,1
vlsu_eco,bench_segment_rate_nf4_lines_per_cycle,1
vlsu_eco,bench_segment_rate_nf8_lines_per_cycle,1
vlsu_eco,bench_segment_store_alternating_rows_per_cycle,0.6349
vlsu_eco,bench_segment_store_lines_per_cycle,1
vlsu_eco,bench_segment_store_rate_nf2_lines_per_cycle,1
vlsu_eco,bench_segment_store_rate_nf4_lines_per_cycle,1
vlsu_eco,bench_segment_store_rate_nf8_lines_per_cycle,1
vlsu_eco,bench_unit_load_lines_per_cycle,1
vlsu_eco,bench_unit_store_lines_per_cycle,1
vlsu_eco,cell_area_um2,23023.7
vlsu_eco,core_area_um2,61599.9
vlsu_eco,die_area_um2,62743
vlsu_eco,excepted_endpoints,844
vlsu_eco,exceptions,26
vlsu_eco,hold_slack_ns,0.011018
vlsu_eco,max_delays_ns,13.611
vlsu_eco,period_ns,1.111
vlsu_eco,power_mw,103.074
vlsu_eco,setup_slack_ns,0.01155
vlsu_eco,synth_cells,130557
vlsu_eco,timed_endpoints,129858
vlsu_eco,wire_length_um,2.07547e+06
