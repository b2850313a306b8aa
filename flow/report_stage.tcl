# Timing, area and cell mix of a stage at both corners
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] { read_liberty -corner $corner $file }
  }
  read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_*.lib.gz]
  foreach memory {fakeregfile_64x64 fakeram_256x64 fakeram7_2048x39} {
    read_liberty -corner $corner $lib_dir/$memory.lib
  }
}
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
