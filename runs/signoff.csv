name,figure,value
cesena_ulf,bench_readout_bits_per_cycle,224
cesena_ulf,bench_trigger_latency_cycles,7
cesena_ulf,cell_area_um2,428801
cesena_ulf,core_area_um2,6.03288e+06
cesena_ulf,die_area_um2,6.3485e+06
cesena_ulf,excepted_endpoints,240
cesena_ulf,exceptions,14
cesena_ulf,hold_slack_ns,0.050218
cesena_ulf,max_delays_ns,7.5
cesena_ulf,period_ns,7.5
cesena_ulf,power_mw,277.463
cesena_ulf,setup_slack_ns,0.294475
cesena_ulf,synth_cells,9119
cesena_ulf,timed_endpoints,36907
cesena_ulf,wire_length_um,1.98632e+06
ulf_group,bench_readout_bits_per_cycle,224
ulf_group,bench_trigger_latency_cycles,7
ulf_group,cell_area_um2,415391
ulf_group,core_area_um2,1.01245e+06
ulf_group,die_area_um2,1.03149e+06
ulf_group,excepted_endpoints,12
ulf_group,exceptions,10
ulf_group,hold_slack_ns,0.047478
ulf_group,max_delays_ns,3
ulf_group,period_ns,7.5
ulf_group,power_mw,41.8217
ulf_group,setup_slack_ns,0.627893
ulf_group,synth_cells,13420
ulf_group,timed_endpoints,26988
ulf_group,wire_length_um,1.37215e+06
