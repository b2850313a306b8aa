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

# Worst path of each class that the faster clock puts at risk
proc report_class {name args} {
  set path [lindex [find_timing_paths {*}$args -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    puts [format "%-26s  no path" $name]
    return
  }
  puts [format "%-26s %8.1f  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set memories [get_cells -quiet {g_check_row*u_macro g_sign_bank*u_macro g_llr_slot*u_macro}]
set loop_registers [get_cells -quiet {u_datapath.*_r[1-8]* u_datapath.g_lane*}]
puts "worst path of each class"
report_class "loop stage" -from [all_registers -clock_pins] -to $loop_registers
report_class "loop write-back" -from [all_registers -clock_pins] -to [get_cells -quiet g_check_row*u_macro]
report_class "memory read" -from $memories
report_class "memory write" -to $memories
report_class "weight count" -to [get_cells -quiet {u_datapath.weight_count* u_datapath.syndrome_weight*}]
report_class "status record" -to [get_cells -quiet u_sequencer.u_mode_controller.status_weight*]
report_class "status queue" -to [get_cells -quiet {u_output.queue*}]
report_class "input stream" -from [get_ports {in_valid in_last in_data[*]}]
report_class "in_ready" -to [get_ports in_ready]
report_class "out_ready" -from [get_ports out_ready]
report_class "output stream" -to [get_ports {out_valid out_last out_data[*]}]
report_class "scan_out" -to [get_ports {scan_out[*]}]
report_class "reset" -from [get_ports rst_n]
set memory_gates [get_pins -quiet {*u_check_ram.u_*_gate.u_cell/ENA *u_sign_ram.u_gate.u_cell/ENA *u_llr_ram.u_gate.u_cell/ENA}]
report_class "memory clock enable" -to $memory_gates

# Worst paths into the memory clock gates
puts "memory clock enable ([llength $memory_gates] gates)"
foreach path [find_timing_paths -to $memory_gates -path_delay max -group_path_count 12 -endpoint_path_count 1] {
  puts [format "%8.1f  %-60s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

report_checks -path_delay max -fields {fanout cap slew} -digits 1
