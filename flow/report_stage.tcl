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

# Worst paths into the memory clock gates
set memory_gates [get_pins -quiet {*u_check_ram.u_*_gate.u_cell/ENA *u_sign_ram.u_gate.u_cell/ENA *u_llr_ram.u_gate.u_cell/ENA}]
puts "memory clock enable ([llength $memory_gates] gates)"
foreach scene {slow fast} {
  foreach {kind count} {max 12 min 4} {
    foreach path [find_timing_paths -to $memory_gates -path_delay $kind -scenes $scene -group_path_count $count -endpoint_path_count 1] {
      puts [format "%-4s %-4s %8.1f  %-60s -> %s" $scene $kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
