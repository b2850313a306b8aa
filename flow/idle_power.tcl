# Idle power of the routed layout

package require json

proc fail {message} {
  puts "idle power: FAIL $message"
  if {[info exists ::report]} {
    set out [open $::report a]
    puts $out "idle power: FAIL $message"
    close $out
  }
  exit 1
}

proc say {line} {
  puts $line
  set out [open $::report a]
  puts $out $line
  close $out
}

# Check the inputs
foreach name {PLATFORM_DIR FLOW_SOURCE RESULTS_DIR VCD VCD_SCOPE REPORT CYCLES PERIOD_NS LIMIT_MW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set report $::env(REPORT)
close [open $report w]
set def $::env(RESULTS_DIR)/6_final.def
set spef $::env(RESULTS_DIR)/6_final.spef
set lef_dir $::env(PLATFORM_DIR)/lef
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach view {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
    fakeregfile_64x64 fakeram_256x64 fakeram7_2048x39} {
  lappend lefs $lef_dir/$view.lef
}
foreach file [list $def $spef $::env(VCD) {*}$lefs] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Find the window's first and last time in the dump
proc dump_window {path} {
  set in [open $path r]
  set unit ""
  set first ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)} $line -> count name]} {
      set unit [list $count $name]
    } elseif {[regexp {^#(\d+)$} $line -> first]} {
      break
    }
  }
  set size [file size $path]
  seek $in [expr {max(0, $size - 65536)}]
  set last ""
  foreach line [split [read $in] "\n"] {
    regexp {^#(\d+)$} $line -> last
  }
  close $in
  if {$unit eq "" || $first eq "" || $last eq ""} {
    fail "$path has no timescale or no time stamps"
  }
  set scale [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} [lindex $unit 1]]
  set scale [expr {[lindex $unit 0] * $scale}]
  return [list [expr {$first * $scale}] [expr {$last * $scale}]]
}

lassign [dump_window $::env(VCD)] window_start window_end
set window_cycles [expr {($window_end - $window_start) / $::env(PERIOD_NS)}]
say [format "window: %.3f ns to %.3f ns in the dump, %.1f cycles of %s ns" \
  $window_start $window_end $window_cycles $::env(PERIOD_NS)]
if {abs($window_cycles - $::env(CYCLES)) > 0.01} {
  fail "the dump spans $window_cycles cycles, not $::env(CYCLES)"
}

# Read the typical views, the layout and its parasitics
source $::env(FLOW_SOURCE)/libraries.tcl
read_corner_libraries TT
foreach lef $lefs {
  read_lef $lef
}
read_def $def
set_cmd_units -time ns
create_clock -name clk -period $::env(PERIOD_NS) [get_ports clk]
set_propagated_clock [all_clocks]
read_spef $spef
say "layout: $def"
say "parasitics: $spef"

# Annotate the window's activity
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
set annotation_file [file rootname $report]_annotation.txt
report_activity_annotation > $annotation_file
set annotation [dict create]
set in [open $annotation_file r]
foreach line [split [read $in] "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    dict set annotation $origin $count
  }
}
close $in
if {[dict size $annotation] == 0} {
  fail "no annotation counts in $annotation_file"
}
set annotated [expr {[dict exists $annotation vcd] ? [dict get $annotation vcd] : 0}]
set unannotated [expr {[dict exists $annotation unannotated] ? [dict get $annotation unannotated] : 0}]
if {$annotated == 0} {
  fail "no pin took its activity from the dump ($unannotated pins without)"
}
say [format "pins: %d annotated from the dump, %d not (%.1f%% annotated)" \
  $annotated $unannotated [expr {100.0 * $annotated / ($annotated + $unannotated)}]]

# Count where each cell pin's activity comes from. Pins of the clock tree
# that no gate stands in front of take the clock's definition, not the dump;
# unknown pins hold an unknown value throughout the window.
set origins [dict create clock 0 vcd 0 unknown 0]
foreach pin [get_pins -hierarchical *] {
  dict incr origins [lindex [get_property $pin activity] 2]
}
set origin_text [list "[dict get $origins vcd] from the dump" "[dict get $origins clock] from the clock" \
  "[dict get $origins unknown] unknown"]
foreach origin [lsort [dict keys $origins]] {
  if {$origin ni {vcd clock unknown}} {
    lappend origin_text "[dict get $origins $origin] $origin"
  }
}
say "cell pins by activity source: [join $origin_text {, }]"

# Count the memories' clock edges, which their views charge whether or not the port is enabled
set memory_clocks {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[string match *clk [get_property $pin name]]} {
      lappend memory_clocks $pin
    }
  }
}
if {[llength $memory_clocks] == 0} {
  fail "no memory clock pin found"
}
set edges 0.0
set toggling 0
foreach pin $memory_clocks {
  set density [lindex [get_property $pin activity] 0]
  set edges [expr {$edges + $density * $::env(PERIOD_NS) * 1e-9}]
  if {$density > 0} {
    incr toggling
  }
}
say [format "memory clock pins: %d, %d toggling, %.3f edges a cycle each on average" \
  [llength $memory_clocks] $toggling [expr {$edges / [llength $memory_clocks]}]]

# Report the power by group
set power_file [file rootname $report]_power.json
report_power -format json -digits 6 > $power_file
set in [open $power_file r]
if {[catch {json::json2dict [read $in]} power]} {
  fail "cannot parse $power_file"
}
close $in
set figures {}
foreach group {Total Macro Sequential Clock Combinational Pad} {
  if {![dict exists $power $group total]} {
    fail "no $group power in $power_file"
  }
  dict set figures $group [expr {1e3 * [dict get $power $group total]}]
}
set total [dict get $figures Total]
say [format "idle power: %.2f mW total, memories %.2f, sequential %.2f, clock %.2f, combinational %.3f mW" \
  $total [dict get $figures Macro] [dict get $figures Sequential] [dict get $figures Clock] \
  [dict get $figures Combinational]]
if {$total <= 0.0} {
  fail "total power $total mW"
}
if {$total > $::env(LIMIT_MW)} {
  fail [format "%.2f mW is above the idle limit of %s mW" $total $::env(LIMIT_MW)]
}
say [format "idle power: PASS, %.2f mW within %s mW" $total $::env(LIMIT_MW)]
