# Timing, area and cell mix of a stage at both corners
source [file join [file dirname [info script]] stage_corners.tcl]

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
