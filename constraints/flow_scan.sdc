# Layout mode: scan_en free, and the flow's hold margins

# scan_en is left free so that placement and repair see the shift paths
# (scan_in, QN to SI) beside the functional ones and repair hold on both.
# The tester changes it only while the clock runs at the 10 ns shift period,
# and its network settles about 0.6 ns after the pin at the slow corner (shift
# mode at sign-off; Integration notes, Scan), so its paths to the scan and gate
# enables get ten functional cycles for setup, no more than one shift period,
# with hold kept at the launch edge.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]

# Repair the scan inputs and the memory inputs against 10 ps more hold than
# sign-off asks, because sign-off reads these paths up to 10 ps below the
# flow's estimate and they set the block's worst hold.
set_input_delay {*}$outside -min -10 [get_ports {scan_in[*]}]
set memory_clocks [get_pins {*u_macro/clk *u_macro/rclk *u_macro/wclk}]
set_clock_uncertainty -hold 18 $memory_clocks
