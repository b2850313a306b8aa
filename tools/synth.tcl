# Synthesis of ldpc_decoder
set platform $::env(PLATFORM_DIR)
set out_dir $::env(SYNTH_OUT)
set top $::env(DESIGN_NAME)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir/reports

# Read the slow corner, LVT and SLVT, with the memories last
set groups {SIMPLE AO OA INVBUF SEQ}
foreach vt {LVT SLVT} {
  foreach group $groups {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_2048x39} {
  read_liberty $lib_dir/$macro.lib
}

# Read the layout views for wire estimates
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_2048x39} {
  read_lef $platform/lef/$macro.lef
}

# Bar cells: RVT is loaded only for the port driver of the constraints,
# DFFHQx4 has no scan twin, and flops and gates stay LVT. The full and half
# adder cells are barred too, because sums mapped to chains of them (the
# syndrome weight's accumulator was one) miss the 0.833 ns clock by far.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*
  ICG* *DFF*_ASAP7_75t_SL FAx1* HAxp5*}

# Keep every register of the source, stored in its own polarity, so that
# the register record and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group cells by unit for the area report, optimising across the borders
set_keep_hierarchy -all -across

set_thread_count $::env(SYNTH_THREADS)
set files [split [string trim [read [set channel [open $::env(SYNTH_FILELIST)]]]] "\n"]
close $channel
set base [file dirname $::env(SYNTH_FILELIST)]
set sources {}
foreach line $files {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  if {[file pathtype $line] ne "absolute" && ![file exists $line]} { set line [file join $base $line] }
  lappend sources $line
}
read_rtl -top $top {*}$sources

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cells_by_unit.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt
write_register_record -flat $out_dir/reports/registers.tsv
