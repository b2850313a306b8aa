# Timing, area and cell mix of a stage at both corners
source [file join [file dirname [info script]] libraries.tcl]
define_corners slow fast
read_corner_libraries SS slow
read_corner_libraries FF fast
read_db $::env(ODB)

# Constraints as the flow has them behind the tree
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PARASITICS) eq "extraction"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Summary
puts "stage [file rootname [file tail $::env(ODB)]] parasitics $::env(PARASITICS)"
foreach scene {slow fast} {
  puts "== $scene"
  report_check_types -scenes $scene -max_delay -min_delay -digits 1
}
report_tns -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_design_area
report_cell_usage

# Worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1
