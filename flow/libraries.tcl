# Cell and memory views of one corner

# Read the LVT and SLVT cells, the RVT buffers of the port driver and the memories' typical views
proc read_corner_libraries {tag {corner ""}} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach pattern [list asap7sc7p5t_*_LVT_${tag}_nldm_2* asap7sc7p5t_*_SLVT_${tag}_nldm_2* \
      asap7sc7p5t_INVBUF_RVT_${tag}_nldm_2*] {
    foreach file [lsort [glob $lib_dir/$pattern]] {
      read_liberty {*}$corner_option $file
    }
  }
  foreach memory {fakeregfile_64x64 fakeram_256x64 fakeram7_2048x39} {
    read_liberty {*}$corner_option $lib_dir/$memory.lib
  }
}
