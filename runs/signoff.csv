name,figure,value
pe_partition,bench_cycles,1498
pe_partition,bench_latency_cycles,28
pe_partition,bench_outputs_per_cycle,8
pe_partition,cell_area_um2,3179.13
pe_partition,core_area_um2,5184.41
pe_partition,die_area_um2,5315.28
pe_partition,excepted_endpoints,0
pe_partition,exceptions,2
pe_partition,hold_slack_ns,0.00311
pe_partition,period_ns,0.889
pe_partition,power_mw,12.5658
pe_partition,setup_slack_ns,0.041288
pe_partition,synth_cells,22792
pe_partition,timed_endpoints,11144
pe_partition,wire_length_um,134447
