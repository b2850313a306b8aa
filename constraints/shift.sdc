# Scan shift mode
create_clock -name clk -period 10000 [get_ports clk]

# Hold scan_en high because this mode only shifts: every flop then loads its
# scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
