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
