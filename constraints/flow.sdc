# Layout mode of release 2.0's layout: functional clock of the 1.2 GHz grade with scan_en free
create_clock -name clk -period 833 [get_ports clk]

source [file join [file dirname [info script]] flow_scan.sdc]
