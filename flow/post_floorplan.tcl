# Floorplan and scan flops
source $::env(FLOORPLAN_TCL)
source $::env(FLOW_SOURCE)/scan_swap.tcl
