name,figure,value
srn,bench_allocations_per_cycle,2
srn,bench_cycles,2662
srn,bench_fills_per_cycle,2
srn,bench_lookups_per_cycle,8
srn,bench_translation_latency_cycles,5
srn,bench_translations_per_cycle,7
srn,cell_area_um2,11315.9
srn,core_area_um2,30793.5
srn,die_area_um2,31812.1
srn,excepted_endpoints,0
srn,exceptions,2
srn,hold_slack_ns,0.007809
srn,period_ns,0.952
srn,power_mw,275.082
srn,setup_slack_ns,0.043159
srn,synth_cells,67642
srn,timed_endpoints,48986
srn,wire_length_um,638533
srn_eco,bench_allocations_per_cycle,2
srn_eco,bench_cycles,2662
srn_eco,bench_fills_per_cycle,2
srn_eco,bench_lookups_per_cycle,8
srn_eco,bench_translation_latency_cycles,5
srn_eco,bench_translations_per_cycle,7
srn_eco,cell_area_um2,11326
srn_eco,core_area_um2,30793.5
srn_eco,die_area_um2,31812.1
srn_eco,eco_instances,70
srn_eco,excepted_endpoints,0
srn_eco,exceptions,2
srn_eco,hold_slack_ns,0.007813
srn_eco,period_ns,0.952
srn_eco,power_mw,275.136
srn_eco,setup_slack_ns,0.039923
srn_eco,synth_cells,67229
srn_eco,timed_endpoints,49014
srn_eco,wire_length_um,639925
