name,figure,value
pmm,bench_pop_latency_cycles,2
pmm,bench_pops_per_cycle,2
pmm,bench_retire_push_latency_cycles,6
pmm,bench_updates_per_cycle,4.158
pmm,cell_area_um2,19279.8
pmm,core_area_um2,61141.7
pmm,die_area_um2,63327.1
pmm,excepted_endpoints,248
pmm,exceptions,14
pmm,hold_slack_ns,0.006351
pmm,max_delays_ns,1.25
pmm,period_ns,1.25
pmm,power_mw,123.036
pmm,setup_slack_ns,0.009363
pmm,synth_cells,129545
pmm,timed_endpoints,68594
pmm,wire_length_um,1.20171e+06
