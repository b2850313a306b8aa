rtl/ldpc_pkg.sv
rtl/ldpc_clock_gate.sv
rtl/ldpc_check_ram.sv
rtl/ldpc_sign_ram.sv
rtl/ldpc_llr_ram.sv
rtl/ldpc_input_parser.sv
rtl/ldpc_config_regs.sv
rtl/ldpc_transposer.sv
rtl/ldpc_channel_syndrome.sv
rtl/ldpc_schedule_planner.sv
rtl/ldpc_input.sv
rtl/ldpc_mode_controller.sv
rtl/ldpc_sequencer.sv
rtl/ldpc_rotator.sv
rtl/ldpc_node_processor.sv
rtl/ldpc_check_update.sv
rtl/ldpc_loop_datapath.sv
rtl/ldpc_output.sv
rtl/ldpc_decoder.sv
