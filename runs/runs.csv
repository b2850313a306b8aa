run,stage,setup_worst_ps,setup_tns_ps,hold_worst_ps,overflow,drc,area_um2,record
floorplan-spread,global placement,28.7,0.0,-3.3,0,,30485,floorplan_comparison.rst
floorplan-cluster,global placement,22.1,0.0,-2.1,3,,30436,floorplan_comparison.rst
first-placement,global placement,28.7,0.0,-3.3,0,,30485,first_placement.rst
first-placement,detailed placement,30.1,0.0,-3.8,,,30486,first_placement.rst
