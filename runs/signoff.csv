name,figure,value
srn,bench_allocations_per_cycle,2
srn,bench_cycles,2662
srn,bench_fills_per_cycle,2
srn,bench_lookups_per_cycle,8
srn,bench_translation_latency_cycles,5
srn,bench_translations_per_cycle,7
srn,cell_area_um2,10827.8
srn,core_area_um2,30759.4
srn,die_area_um2,31777.1
srn,excepted_endpoints,0
srn,exceptions,2
srn,hold_slack_ns,0.006711
srn,period_ns,0.952
srn,power_mw,273.715
srn,setup_slack_ns,0.049084
srn,synth_cells,67461
srn,timed_endpoints,49143
srn,wire_length_um,628196
srn_b1,bench_allocations_per_cycle,2
srn_b1,bench_cycles,2662
srn_b1,bench_fills_per_cycle,2
srn_b1,bench_lookups_per_cycle,8
srn_b1,bench_translation_latency_cycles,5
srn_b1,bench_translations_per_cycle,7
srn_b1,cell_area_um2,10837.9
srn_b1,cell_changes,0
srn_b1,core_area_um2,30759.4
srn_b1,die_area_um2,31777.1
srn_b1,excepted_endpoints,0
srn_b1,exceptions,2
srn_b1,hold_slack_ns,0.006718
srn_b1,period_ns,0.952
srn_b1,power_mw,273.801
srn_b1,setup_slack_ns,0.034165
srn_b1,synth_cells,66943
srn_b1,timed_endpoints,49171
srn_b1,wire_length_um,630200
srn_eco,bench_allocations_per_cycle,2
srn_eco,bench_cycles,2662
srn_eco,bench_fills_per_cycle,2
srn_eco,bench_lookups_per_cycle,8
srn_eco,bench_translation_latency_cycles,5
srn_eco,bench_translations_per_cycle,7
srn_eco,cell_area_um2,10837.9
srn_eco,core_area_um2,30759.4
srn_eco,die_area_um2,31777.1
srn_eco,eco_instances,70
srn_eco,excepted_endpoints,0
srn_eco,exceptions,2
srn_eco,hold_slack_ns,0.006718
srn_eco,period_ns,0.952
srn_eco,power_mw,273.773
srn_eco,setup_slack_ns,0.034172
srn_eco,synth_cells,67990
srn_eco,timed_endpoints,49171
srn_eco,wire_length_um,629682
