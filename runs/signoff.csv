name,figure,value
ldpc_decoder,bench_frame_cycles,3930
ldpc_decoder,bench_iteration_cycles,1310
ldpc_decoder,cell_area_um2,10234.1
ldpc_decoder,core_area_um2,56267.7
ldpc_decoder,die_area_um2,57318.6
ldpc_decoder,excepted_endpoints,0
ldpc_decoder,exceptions,1
ldpc_decoder,hold_slack_ns,0.004462
ldpc_decoder,period_ns,1
ldpc_decoder,power_mw,148.447
ldpc_decoder,setup_slack_ns,0.1886
ldpc_decoder,synth_cells,50218
ldpc_decoder,timed_endpoints,85072
ldpc_decoder,wire_length_um,448287
ldpc_decoder_1200,bench_frame_cycles,3930
ldpc_decoder_1200,bench_iteration_cycles,1310
ldpc_decoder_1200,cell_area_um2,10234.1
ldpc_decoder_1200,core_area_um2,56267.7
ldpc_decoder_1200,die_area_um2,57318.6
ldpc_decoder_1200,excepted_endpoints,0
ldpc_decoder_1200,exceptions,1
ldpc_decoder_1200,hold_slack_ns,0.004462
ldpc_decoder_1200,period_ns,0.833
ldpc_decoder_1200,power_mw,177.447
ldpc_decoder_1200,setup_slack_ns,0.0216
ldpc_decoder_1200,synth_cells,50218
ldpc_decoder_1200,timed_endpoints,85072
ldpc_decoder_1200,wire_length_um,448287
ldpc_decoder_1200_eco,bench_frame_cycles,3930
ldpc_decoder_1200_eco,bench_iteration_cycles,1310
ldpc_decoder_1200_eco,cell_area_um2,10301.3
ldpc_decoder_1200_eco,core_area_um2,56267.7
ldpc_decoder_1200_eco,die_area_um2,57318.6
ldpc_decoder_1200_eco,excepted_endpoints,0
ldpc_decoder_1200_eco,exceptions,1
ldpc_decoder_1200_eco,hold_slack_ns,0.010794
ldpc_decoder_1200_eco,period_ns,0.833
ldpc_decoder_1200_eco,power_mw,177.928
ldpc_decoder_1200_eco,setup_slack_ns,0.011737
ldpc_decoder_1200_eco,synth_cells,50113
ldpc_decoder_1200_eco,timed_endpoints,85072
ldpc_decoder_1200_eco,wire_length_um,444888
ldpc_decoder_compact,bench_frame_cycles,3930
ldpc_decoder_compact,bench_iteration_cycles,1310
ldpc_decoder_compact,cell_area_um2,10269.2
ldpc_decoder_compact,core_area_um2,46208.7
ldpc_decoder_compact,die_area_um2,47185
ldpc_decoder_compact,excepted_endpoints,0
ldpc_decoder_compact,exceptions,1
ldpc_decoder_compact,hold_slack_ns,0.009911
ldpc_decoder_compact,period_ns,1
ldpc_decoder_compact,power_mw,148.63
ldpc_decoder_compact,setup_slack_ns,0.157271
ldpc_decoder_compact,synth_cells,50965
ldpc_decoder_compact,timed_endpoints,85072
ldpc_decoder_compact,wire_length_um,466372
ldpc_decoder_compact_eco,bench_frame_cycles,3930
ldpc_decoder_compact_eco,bench_iteration_cycles,1310
ldpc_decoder_compact_eco,cell_area_um2,10269.2
ldpc_decoder_compact_eco,core_area_um2,46208.7
ldpc_decoder_compact_eco,die_area_um2,47185
ldpc_decoder_compact_eco,excepted_endpoints,0
ldpc_decoder_compact_eco,exceptions,1
ldpc_decoder_compact_eco,hold_slack_ns,0.009913
ldpc_decoder_compact_eco,period_ns,1
ldpc_decoder_compact_eco,power_mw,148.631
ldpc_decoder_compact_eco,setup_slack_ns,0.15722
ldpc_decoder_compact_eco,synth_cells,50141
ldpc_decoder_compact_eco,timed_endpoints,85072
ldpc_decoder_compact_eco,wire_length_um,466721
ldpc_decoder_eco,bench_frame_cycles,3930
ldpc_decoder_eco,bench_iteration_cycles,1310
ldpc_decoder_eco,cell_area_um2,10301.3
ldpc_decoder_eco,core_area_um2,56267.7
ldpc_decoder_eco,die_area_um2,57318.6
ldpc_decoder_eco,excepted_endpoints,0
ldpc_decoder_eco,exceptions,1
ldpc_decoder_eco,hold_slack_ns,0.010794
ldpc_decoder_eco,period_ns,1
ldpc_decoder_eco,power_mw,148.849
ldpc_decoder_eco,setup_slack_ns,0.178737
ldpc_decoder_eco,synth_cells,50113
ldpc_decoder_eco,timed_endpoints,85072
ldpc_decoder_eco,wire_length_um,444888
