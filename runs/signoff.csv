name,figure,value
ldpc_decoder,bench_frame_cycles,3930
ldpc_decoder,bench_iteration_cycles,1310
ldpc_decoder,cell_area_um2,10304.6
ldpc_decoder,core_area_um2,56267.7
ldpc_decoder,die_area_um2,57318.6
ldpc_decoder,excepted_endpoints,0
ldpc_decoder,exceptions,1
ldpc_decoder,hold_slack_ns,0.010778
ldpc_decoder,period_ns,1
ldpc_decoder,power_mw,148.634
ldpc_decoder,setup_slack_ns,0.178987
ldpc_decoder,synth_cells,50160
ldpc_decoder,timed_endpoints,85152
ldpc_decoder,wire_length_um,445514
ldpc_decoder_1200,bench_frame_cycles,3930
ldpc_decoder_1200,bench_iteration_cycles,1310
ldpc_decoder_1200,cell_area_um2,10304.6
ldpc_decoder_1200,core_area_um2,56267.7
ldpc_decoder_1200,die_area_um2,57318.6
ldpc_decoder_1200,excepted_endpoints,0
ldpc_decoder_1200,exceptions,1
ldpc_decoder_1200,hold_slack_ns,0.010778
ldpc_decoder_1200,period_ns,0.833
ldpc_decoder_1200,power_mw,177.67
ldpc_decoder_1200,setup_slack_ns,0.011987
ldpc_decoder_1200,synth_cells,50160
ldpc_decoder_1200,timed_endpoints,85152
ldpc_decoder_1200,wire_length_um,445514
ldpc_decoder_compact,bench_frame_cycles,3930
ldpc_decoder_compact,bench_iteration_cycles,1310
ldpc_decoder_compact,cell_area_um2,10254.9
ldpc_decoder_compact,core_area_um2,46208.7
ldpc_decoder_compact,die_area_um2,47185
ldpc_decoder_compact,excepted_endpoints,0
ldpc_decoder_compact,exceptions,1
ldpc_decoder_compact,hold_slack_ns,0.008719
ldpc_decoder_compact,period_ns,1
ldpc_decoder_compact,power_mw,148.723
ldpc_decoder_compact,setup_slack_ns,0.178854
ldpc_decoder_compact,synth_cells,50141
ldpc_decoder_compact,timed_endpoints,85152
ldpc_decoder_compact,wire_length_um,473288
