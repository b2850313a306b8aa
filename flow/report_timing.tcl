# Setup timing of a placed stage at the slow corner
source [file join [file dirname [info script]] libraries.tcl]
read_corner_libraries SS
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summary and worst paths
puts "stage [file rootname [file tail $::env(ODB)]]"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
foreach path [find_timing_paths -path_delay max -group_path_count $::env(PATHS) -endpoint_path_count 1] {
  puts [format "%8.1f  %-60s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Worst paths between registers and memories, and the worst ending in each unit
puts "register to register"
foreach path [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -path_delay max -group_path_count $::env(PATHS) -endpoint_path_count 1] {
  puts [format "%8.1f  %-60s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts "worst ending in each unit"
foreach unit {u_input.u_parser u_input.u_config u_input.u_transposer u_input.u_syndrome u_input.u_planner
    u_sequencer u_datapath u_output g_check_row g_sign_bank g_llr_slot} {
  set ends [get_cells -quiet "$unit*"]
  if {![llength $ends]} continue
  set path [lindex [find_timing_paths -to $ends -path_delay max -group_path_count 1] 0]
  if {$path eq ""} continue
  puts [format "%-22s %8.1f  %s -> %s" $unit [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -fields {fanout cap slew} -digits 1
