name,figure,value
salado_mv,bench_cycles_per_message,33
salado_mv,cell_area_um2,1377.14
salado_mv,core_area_um2,50596.1
salado_mv,die_area_um2,87730.1
salado_mv,excepted_endpoints,8
salado_mv,exceptions,6
salado_mv,hold_slack_ns,0.009577
salado_mv,max_delays_ns,1.176
salado_mv,period_ns,1.176
salado_mv,power_mw,176.792
salado_mv,setup_slack_ns,0.189818
salado_mv,synth_cells,4883
salado_mv,timed_endpoints,10864
salado_mv,wire_length_um,261608
verifier_slice,bench_cycles_per_message,33
verifier_slice,cell_area_um2,3681.22
verifier_slice,core_area_um2,16325.9
verifier_slice,die_area_um2,16884.8
verifier_slice,excepted_endpoints,0
verifier_slice,exceptions,4
verifier_slice,hold_slack_ns,0.002906
verifier_slice,period_ns,1.176
verifier_slice,power_mw,38.0028
verifier_slice,setup_slack_ns,0.010817
verifier_slice,synth_cells,19623
verifier_slice,timed_endpoints,15962
verifier_slice,wire_length_um,279013
