name,figure,value
tag_bank,bench_hit_pct,73.09
tag_bank,bench_hot_bank_lookups_per_cycle,0.996
tag_bank,bench_lookups_per_cycle,3.364
tag_bank,bench_unloaded_latency_cycles,9
tag_bank,cell_area_um2,2842.41
tag_bank,core_area_um2,6470.2
tag_bank,die_area_um2,6827.23
tag_bank,excepted_endpoints,0
tag_bank,exceptions,2
tag_bank,hold_slack_ns,0.017165
tag_bank,period_ns,1.111
tag_bank,power_mw,30.9787
tag_bank,setup_slack_ns,0.019931
tag_bank,synth_cells,16729
tag_bank,timed_endpoints,17154
tag_bank,wire_length_um,130750
