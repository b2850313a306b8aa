# Layout mode: functional clock with scan_en free
create_clock -name clk -period 1000 [get_ports clk]

# scan_en is left free so that placement and repair see the shift paths
# (scan_in, QN to SI) beside the functional ones and repair hold on both.
# It changes only while the clock runs at the shift period of 10 ns, so its
# paths to the scan and gate enables get ten functional cycles for setup,
# with hold kept at the launch edge.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
