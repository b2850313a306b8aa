# Functional mode, 1.0 GHz grade
create_clock -name clk -period 1000 [get_ports clk]

# Hold scan_en low because the functional mode never shifts: the scan multiplexers
# then pass functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
