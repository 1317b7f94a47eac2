name,figure,value
pe_partition,bench_cycles,1498
pe_partition,bench_latency_cycles,28
pe_partition,bench_outputs_per_cycle,8
pe_partition,cell_area_um2,3206.96
pe_partition,core_area_um2,5184.41
pe_partition,die_area_um2,5315.28
pe_partition,excepted_endpoints,0
pe_partition,exceptions,2
pe_partition,hold_slack_ns,0.003393
pe_partition,period_ns,0.889
pe_partition,power_mw,12.704
pe_partition,setup_slack_ns,0.069159
pe_partition,synth_cells,23195
pe_partition,timed_endpoints,11144
pe_partition,wire_length_um,134109
yakushima_sa,bench_cycles,1498
yakushima_sa,bench_latency_cycles,28
yakushima_sa,bench_outputs_per_cycle,8
yakushima_sa,cell_area_um2,2659.25
yakushima_sa,core_area_um2,123023
yakushima_sa,die_area_um2,126158
yakushima_sa,excepted_endpoints,709
yakushima_sa,exceptions,17
yakushima_sa,hold_slack_ns,0.006619
yakushima_sa,max_delays_ns,13.028
yakushima_sa,period_ns,0.889
yakushima_sa,power_mw,215.092
yakushima_sa,setup_slack_ns,0.036971
yakushima_sa,synth_cells,7907
yakushima_sa,timed_endpoints,26467
yakushima_sa,wire_length_um,439385
