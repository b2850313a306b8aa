# Worst paths of the syndrome weight count
source [file join [file dirname [info script]] stage_corners.tcl]

# Setup at SS and hold at FF into each stage of the count, the status
# record, the queue and the status beat's bits 43:32
set beat {}
for {set bit 32} {$bit <= 43} {incr bit} {
  lappend beat "u_output.out_data\\\[$bit\\\]*" "u_output.skid_data\\\[$bit\\\]*"
}
foreach {stage patterns} [list \
  "population counts" u_datapath.weight_count* \
  "accumulator" u_datapath.syndrome_weight* \
  "status record" u_sequencer.u_mode_controller.status_weight* \
  "status queue" u_output.queue_weight* \
  "status beat" $beat] {
  set ends [get_pins -of_objects [get_cells $patterns] -filter "name == D"]
  set setup [lindex [find_timing_paths -corner slow -path_delay max -to $ends] 0]
  set hold [lindex [find_timing_paths -corner fast -path_delay min -to $ends] 0]
  puts [format "%-18s %3d ends  setup %6.1f ps  %s -> %s" $stage [llength $ends] [get_property $setup slack] \
    [get_full_name [get_property $setup startpoint]] [get_full_name [get_property $setup endpoint]]]
  puts [format "%-18s %3d ends  hold  %6.1f ps  %s -> %s" $stage [llength $ends] [get_property $hold slack] \
    [get_full_name [get_property $hold startpoint]] [get_full_name [get_property $hold endpoint]]]
}

# The worst path through the count in full
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1 \
  -to [get_pins -of_objects [get_cells u_datapath.syndrome_weight*] -filter "name == D"]
