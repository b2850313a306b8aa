# Layout mode of the compact layout: functional clock of the 1.0 GHz grade with scan_en free
create_clock -name clk -period 1000 [get_ports clk]

source [file join [file dirname [info script]] flow_scan.sdc]
