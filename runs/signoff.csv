name,figure,value
srn,bench_allocations_per_cycle,2
srn,bench_cycles,2662
srn,bench_fills_per_cycle,2
srn,bench_lookups_per_cycle,8
srn,bench_translation_latency_cycles,5
srn,bench_translations_per_cycle,7
srn,cell_area_um2,10606.1
srn,core_area_um2,30793.5
srn,die_area_um2,31812.1
srn,excepted_endpoints,0
srn,exceptions,2
srn,hold_slack_ns,0.006677
srn,period_ns,0.952
srn,power_mw,273.127
srn,setup_slack_ns,0.044269
srn,synth_cells,67642
srn,timed_endpoints,49049
srn,wire_length_um,622690
srn_eco,bench_allocations_per_cycle,2
srn_eco,bench_cycles,2662
srn_eco,bench_fills_per_cycle,2
srn_eco,bench_lookups_per_cycle,8
srn_eco,bench_translation_latency_cycles,5
srn_eco,bench_translations_per_cycle,7
srn_eco,cell_area_um2,10616.3
srn_eco,core_area_um2,30793.5
srn_eco,die_area_um2,31812.1
srn_eco,eco_instances,70
srn_eco,excepted_endpoints,0
srn_eco,exceptions,2
srn_eco,hold_slack_ns,0.006681
srn_eco,period_ns,0.952
srn_eco,power_mw,273.181
srn_eco,setup_slack_ns,0.044147
srn_eco,synth_cells,67229
srn_eco,timed_endpoints,49077
srn_eco,wire_length_um,624005
