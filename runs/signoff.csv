name,figure,value
salado_mv,bench_cycles_per_message,33
salado_mv,bench_walk_cycles_at_bound,234762
salado_mv,cell_area_um2,1493.76
salado_mv,core_area_um2,50703.4
salado_mv,die_area_um2,87946.6
salado_mv,energy_per_message_nj,5.28086
salado_mv,excepted_endpoints,8
salado_mv,exceptions,6
salado_mv,hold_slack_ns,0.009534
salado_mv,max_delays_ns,1.176
salado_mv,period_ns,1.176
salado_mv,power_mw,136.077
salado_mv,setup_slack_ns,0.183636
salado_mv,synth_cells,4977
salado_mv,timed_endpoints,11128
salado_mv,wire_length_um,274647
salado_mv.eco,bench_cycles_per_message,33
salado_mv.eco,bench_walk_cycles_at_bound,234762
salado_mv.eco,cell_area_um2,1493.76
salado_mv.eco,core_area_um2,50703.4
salado_mv.eco,die_area_um2,87946.6
salado_mv.eco,energy_per_message_nj,5.27897
salado_mv.eco,excepted_endpoints,14
salado_mv.eco,exceptions,7
salado_mv.eco,hold_slack_ns,0.009685
salado_mv.eco,max_delays_ns,1.176
salado_mv.eco,period_ns,1.176
salado_mv.eco,power_mw,136.028
salado_mv.eco,setup_slack_ns,0.183619
salado_mv.eco,synth_cells,5016
salado_mv.eco,timed_endpoints,11128
salado_mv.eco,wire_length_um,275733
verifier_slice,bench_cycles_per_message,33
verifier_slice,bench_walk_cycles_at_bound,234762
verifier_slice,cell_area_um2,3655.91
verifier_slice,core_area_um2,16376.3
verifier_slice,die_area_um2,16936.1
verifier_slice,energy_per_message_nj,1.14194
verifier_slice,excepted_endpoints,0
verifier_slice,exceptions,4
verifier_slice,hold_slack_ns,0.012806
verifier_slice,period_ns,1.176
verifier_slice,power_mw,29.4254
verifier_slice,setup_slack_ns,0.02112
verifier_slice,synth_cells,19702
verifier_slice,timed_endpoints,16320
verifier_slice,wire_length_um,281201
verifier_slice.eco,bench_cycles_per_message,33
verifier_slice.eco,bench_walk_cycles_at_bound,234762
verifier_slice.eco,cell_area_um2,3655.91
verifier_slice.eco,core_area_um2,16376.3
verifier_slice.eco,die_area_um2,16936.1
verifier_slice.eco,energy_per_message_nj,1.14152
verifier_slice.eco,excepted_endpoints,0
verifier_slice.eco,exceptions,4
verifier_slice.eco,hold_slack_ns,0.012806
verifier_slice.eco,period_ns,1.176
verifier_slice.eco,power_mw,29.4146
verifier_slice.eco,setup_slack_ns,0.02093
verifier_slice.eco,synth_cells,19693
verifier_slice.eco,timed_endpoints,16320
verifier_slice.eco,wire_length_um,281394
