name,figure,value
recovery_slice,bench_cycles,3463
recovery_slice,cell_area_um2,5712.95
recovery_slice,core_area_um2,11483.9
recovery_slice,die_area_um2,12003.7
recovery_slice,excepted_endpoints,0
recovery_slice,exceptions,4
recovery_slice,hold_slack_ns,0.016315
recovery_slice,period_ns,1
recovery_slice,power_mw,38.0053
recovery_slice,setup_slack_ns,0.002572
recovery_slice,synth_cells,40845
recovery_slice,timed_endpoints,9350
recovery_slice,wire_length_um,195169
timing_recovery,bench_cycles,3463
timing_recovery,bench_loop_latency_cycles,18
timing_recovery,bench_output_bits_per_cycle,512
timing_recovery,bench_phase_latency_cycles,23
timing_recovery,cell_area_um2,4913.66
timing_recovery,core_area_um2,119422
timing_recovery,die_area_um2,124437
timing_recovery,excepted_endpoints,1722
timing_recovery,exceptions,14
timing_recovery,hold_slack_ns,0.009216
timing_recovery,max_delays_ns,5.5
timing_recovery,period_ns,1
timing_recovery,power_mw,326.263
timing_recovery,setup_slack_ns,0.00541
timing_recovery,synth_cells,25727
timing_recovery,timed_endpoints,19713
timing_recovery,wire_length_um,670443
