# Floorplan figures at global placement
source [file join [file dirname [info script]] libraries.tcl]
read_corner_libraries SS
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Slack of the whole and of the check-state loop
puts "figure wns_ps [format %.1f [sta::worst_slack -max]]"
puts "figure tns_ps [format %.1f [sta::total_negative_slack -max]]"
# The loop runs from the check-state memories through the datapath registers
# and back; ports are left out, since the reset would set the figure.
set loop_ends [concat [get_cells {u_datapath.*}] [get_cells {*u_check_ram.u_macro}]]
set loop_starts [concat [all_registers -clock_pins] [get_pins {*u_check_ram.u_macro/rclk}]]
set loop_path [find_timing_paths -from $loop_starts -to $loop_ends -path_delay max -group_path_count 1]
puts "figure loop_slack_ps [format %.1f [get_property [lindex $loop_path 0] slack]]"
report_checks -from $loop_starts -to $loop_ends -path_delay max -format end -group_path_count 5
report_checks -from $loop_starts -to $loop_ends -path_delay max -digits 1

# Longest way from the clock pin to a clock sink
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set longest 0
set farthest ""
set sinks 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {CLK clk rclk wclk}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
    }
    incr sinks
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $longest} { set longest $distance; set farthest "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
puts "figure clock_reach_um [format %.1f [expr {double($longest) / $dbu}]] ($farthest, $sinks sinks)"

# Cell density of each region: cell area over the area outside the memory halos
set core [$block getCoreArea]
set halo [expr {round(2.0 * $dbu)}]
set llr_x [$core xMax]
set llr_y [$core yMax]
set band_top [$core yMin]
set memory_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend memory_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    set llr_x [expr {min($llr_x, [$box xMin])}]
    set llr_y [expr {min($llr_y, [$box yMin])}]
  } else {
    set band_top [expr {max($band_top, [$box yMax])}]
  }
}
set corner_x [expr {[$core xMax] - round(40.0 * $dbu)}]
set regions [dict create \
  north_west [list [$core xMin] $llr_y [expr {$llr_x - $halo}] [$core yMax]] \
  output_corner [list $corner_x [expr {$band_top + $halo}] [$core xMax] [expr {$llr_y - $halo}]] \
  loop_band [list [$core xMin] [$core yMin] [$core xMax] [expr {$llr_y - $halo}]]]

proc overlap {a b} {
  set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  if {$width <= 0 || $height <= 0} { return 0.0 }
  return [expr {double($width) * $height}]
}

foreach {name region} $regions {
  set free [overlap $region $region]
  foreach box $memory_boxes { set free [expr {$free - [overlap $region $box]}] }
  if {$name eq "loop_band"} { set free [expr {$free - [overlap $region [dict get $regions output_corner]]}] }
  set cells 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set area [overlap $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    if {$name eq "loop_band"} {
      set area [expr {$area - [overlap [dict get $regions output_corner] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]}]
    }
    set cells [expr {$cells + $area}]
  }
  set scale [expr {double($dbu) * $dbu}]
  puts [format "figure density_%s %.3f (%.0f um2 of cells in %.0f um2 free)" $name [expr {$cells / $free}] \
    [expr {$cells / $scale}] [expr {$free / $scale}]]
}

# Congestion by a global route
set_routing_layers -signal M2-M7
global_route -allow_congestion -verbose -congestion_report_file $::env(CONGESTION)
