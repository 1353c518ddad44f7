name,figure,value
recovery_slice,bench_cycles,3463
recovery_slice,cell_area_um2,5630.08
recovery_slice,core_area_um2,12286.4
recovery_slice,die_area_um2,12817.3
recovery_slice,excepted_endpoints,0
recovery_slice,exceptions,4
recovery_slice,hold_slack_ns,0.012605
recovery_slice,period_ns,1
recovery_slice,power_mw,37.3942
recovery_slice,setup_slack_ns,0.003233
recovery_slice,synth_cells,40992
recovery_slice,timed_endpoints,8710
recovery_slice,wire_length_um,185851
