# Scan shift mode
create_clock -name clk -period 10000 [get_ports clk]

# scan_en is left free, as the data input that it is in this mode: its
# network to the scan multiplexers and the clock gates' test enables is
# timed at the shift period, beside the shift paths and the functional ones.
# The tester may change it only while the clock runs at this period
# (Integration notes, Scan).

source [file join [file dirname [info script]] interface.sdc]
