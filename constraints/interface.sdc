# Clock margins and block interface

# Clock margins
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have only a typical view, so they carry twice the derate of the cells.
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input stream, beside the read path
set stream_in [get_ports {in_valid in_last in_data[*]}]
set_input_delay {*}$outside -max 400 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max 400 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Output stream, to the buffer manager across the die
set stream_out [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$outside -max 550 $stream_out
set_output_delay {*}$outside -min 0 $stream_out
set_input_delay {*}$outside -max 550 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# Reset and scan
set control_in [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 550 $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max 550 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
