name,figure,value
hoorn_tag,bench_hit_pct,73.09
hoorn_tag,bench_hot_bank_lookups_per_cycle,0.996
hoorn_tag,bench_lookups_per_cycle,3.364
hoorn_tag,bench_unloaded_latency_cycles,9
hoorn_tag,cell_area_um2,5540.2
hoorn_tag,core_area_um2,41651.9
hoorn_tag,die_area_um2,43462.3
hoorn_tag,excepted_endpoints,554
hoorn_tag,exceptions,14
hoorn_tag,hold_slack_ns,0.010778
hoorn_tag,max_delays_ns,1.111
hoorn_tag,period_ns,1.111
hoorn_tag,power_mw,159.584
hoorn_tag,setup_slack_ns,0.008358
hoorn_tag,synth_cells,34629
hoorn_tag,timed_endpoints,34815
hoorn_tag,wire_length_um,346476
hoorn_tag_eco1,bench_hit_pct,73.09
hoorn_tag_eco1,bench_hot_bank_lookups_per_cycle,0.996
hoorn_tag_eco1,bench_lookups_per_cycle,3.364
hoorn_tag_eco1,bench_unloaded_latency_cycles,9
hoorn_tag_eco1,cell_area_um2,5545.23
hoorn_tag_eco1,core_area_um2,41651.9
hoorn_tag_eco1,die_area_um2,43462.3
hoorn_tag_eco1,excepted_endpoints,554
hoorn_tag_eco1,exceptions,14
hoorn_tag_eco1,hold_slack_ns,0.010778
hoorn_tag_eco1,max_delays_ns,1.111
hoorn_tag_eco1,period_ns,1.111
hoorn_tag_eco1,power_mw,165.553
hoorn_tag_eco1,setup_slack_ns,0.008217
hoorn_tag_eco1,synth_cells,34620
hoorn_tag_eco1,timed_endpoints,34815
hoorn_tag_eco1,wire_length_um,348143
hoorn_tag_eco2,bench_hit_pct,73.09
hoorn_tag_eco2,bench_hot_bank_lookups_per_cycle,0.996
hoorn_tag_eco2,bench_lookups_per_cycle,3.364
hoorn_tag_eco2,bench_unloaded_latency_cycles,9
hoorn_tag_eco2,cell_area_um2,5545.55
hoorn_tag_eco2,core_area_um2,41651.9
hoorn_tag_eco2,die_area_um2,43462.3
hoorn_tag_eco2,excepted_endpoints,554
hoorn_tag_eco2,exceptions,14
hoorn_tag_eco2,hold_slack_ns,0.010778
hoorn_tag_eco2,max_delays_ns,1.111
hoorn_tag_eco2,period_ns,1.111
hoorn_tag_eco2,power_mw,159.585
hoorn_tag_eco2,setup_slack_ns,0.008074
hoorn_tag_eco2,synth_cells,34576
hoorn_tag_eco2,timed_endpoints,34815
hoorn_tag_eco2,wire_length_um,348178
hoorn_tag_narrow,bench_hit_pct,73.09
hoorn_tag_narrow,bench_hot_bank_lookups_per_cycle,0.996
hoorn_tag_narrow,bench_lookups_per_cycle,3.364
hoorn_tag_narrow,bench_unloaded_latency_cycles,9
hoorn_tag_narrow,cell_area_um2,5521.2
hoorn_tag_narrow,core_area_um2,37422.6
hoorn_tag_narrow,die_area_um2,39116
hoorn_tag_narrow,excepted_endpoints,554
hoorn_tag_narrow,exceptions,14
hoorn_tag_narrow,hold_slack_ns,0.011948
hoorn_tag_narrow,max_delays_ns,1.111
hoorn_tag_narrow,period_ns,1.111
hoorn_tag_narrow,power_mw,159.491
hoorn_tag_narrow,setup_slack_ns,0.009661
hoorn_tag_narrow,synth_cells,34629
hoorn_tag_narrow,timed_endpoints,34815
hoorn_tag_narrow,wire_length_um,317035
hoorn_tag_narrow_eco1,bench_hit_pct,73.09
hoorn_tag_narrow_eco1,bench_hot_bank_lookups_per_cycle,0.996
hoorn_tag_narrow_eco1,bench_lookups_per_cycle,3.364
hoorn_tag_narrow_eco1,bench_unloaded_latency_cycles,9
hoorn_tag_narrow_eco1,cell_area_um2,5526.29
hoorn_tag_narrow_eco1,core_area_um2,37422.6
hoorn_tag_narrow_eco1,die_area_um2,39116
hoorn_tag_narrow_eco1,excepted_endpoints,554
hoorn_tag_narrow_eco1,exceptions,14
hoorn_tag_narrow_eco1,hold_slack_ns,0.011339
hoorn_tag_narrow_eco1,max_delays_ns,1.111
hoorn_tag_narrow_eco1,period_ns,1.111
hoorn_tag_narrow_eco1,power_mw,165.4
hoorn_tag_narrow_eco1,setup_slack_ns,0.009661
hoorn_tag_narrow_eco1,synth_cells,34620
hoorn_tag_narrow_eco1,timed_endpoints,34815
hoorn_tag_narrow_eco1,wire_length_um,318330
hoorn_tag_narrow_eco2,bench_hit_pct,73.09
hoorn_tag_narrow_eco2,bench_hot_bank_lookups_per_cycle,0.996
hoorn_tag_narrow_eco2,bench_lookups_per_cycle,3.364
hoorn_tag_narrow_eco2,bench_unloaded_latency_cycles,9
hoorn_tag_narrow_eco2,cell_area_um2,5526.61
hoorn_tag_narrow_eco2,core_area_um2,37422.6
hoorn_tag_narrow_eco2,die_area_um2,39116
hoorn_tag_narrow_eco2,excepted_endpoints,554
hoorn_tag_narrow_eco2,exceptions,14
hoorn_tag_narrow_eco2,hold_slack_ns,0.012034
hoorn_tag_narrow_eco2,max_delays_ns,1.111
hoorn_tag_narrow_eco2,period_ns,1.111
hoorn_tag_narrow_eco2,power_mw,159.493
hoorn_tag_narrow_eco2,setup_slack_ns,0.009662
hoorn_tag_narrow_eco2,synth_cells,34576
hoorn_tag_narrow_eco2,timed_endpoints,34815
hoorn_tag_narrow_eco2,wire_length_um,318317
tag_bank,bench_bank_fills_per_cycle,0.199
tag_bank,bench_bank_hit_pct,63.93
tag_bank,bench_bank_lookups_per_cycle,0.552
tag_bank,cell_area_um2,2844.06
tag_bank,core_area_um2,6470.2
tag_bank,die_area_um2,6827.23
tag_bank,excepted_endpoints,0
tag_bank,exceptions,2
tag_bank,hold_slack_ns,0.014791
tag_bank,period_ns,1.111
tag_bank,power_mw,30.1467
tag_bank,setup_slack_ns,0.016464
tag_bank,synth_cells,16729
tag_bank,timed_endpoints,17154
tag_bank,wire_length_um,126655
