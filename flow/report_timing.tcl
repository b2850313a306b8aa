# Setup timing of a placed stage at the slow corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach pattern {asap7sc7p5t_*_LVT_SS_nldm_* asap7sc7p5t_*_SLVT_SS_nldm_* asap7sc7p5t_INVBUF_RVT_SS_nldm_*} {
  foreach file [lsort [glob $lib_dir/$pattern]] {
    if {![string match *FAKE* $file]} { read_liberty $file }
  }
}
foreach memory {fakeregfile_64x64 fakeram_256x64 fakeram7_2048x39} {
  read_liberty $lib_dir/$memory.lib
}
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
report_checks -path_delay max -group_path_count $::env(PATHS) -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
