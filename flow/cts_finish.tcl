# Memory taps and timing repair after the tree
source $::env(MACRO_LATENCY_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tap_master [$db findMaster $::env(MACRO_TAP_CELL)]

source $::env(FLOW_SOURCE)/clock_common.tcl

# Restitch the scan chains by clock leaf
source $::env(FLOW_SOURCE)/scan_order.tcl

# Mean clock arrival of the flops that a memory pin group talks to
proc partner_arrival {inst pattern_in pattern_out} {
  set times {}
  foreach flop [partner_flops $inst $pattern_in $pattern_out] {
    set time [clock_arrival [get_pins $flop/CLK]]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { return "" }
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}

# Clock nets of the trunk and the tree below the distribution point, with
# the driver's place and arrival. Nets behind a clock gate are gated, and
# nets that feed clock gates already carry the early taps that balance the
# gated trees, so neither takes a memory.
proc tree_candidates {block} {
  set candidates {}
  set pending [list [$block findNet clock_root]]
  foreach net [$block getNets] {
    if {[string match clock_trunk_* [$net getName]]} { lappend pending $net }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    set time [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    set box [[$driver getInst] getBBox]
    set gates 0
    foreach iterm [$net getITerms] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { incr gates }
    }
    if {!$gates} {
      lappend candidates [list $net $time [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {![string match BUF* [[$load getMaster] getName]]} continue
      if {[string match clock_trunk_* [$load getName]] || [string match macro_tap_* [$load getName]]} continue
      set output [$load findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
  return $candidates
}

# Connect a tap buffer; the trunk's nets are kept from repair, so open them for the tap alone
proc connect_tap {buffer net} {
  set kept [string match clock_trunk_* [$net getName]]
  if {$kept} { unset_dont_touch [get_nets [$net getName]] }
  [$buffer findITerm A] connect $net
  if {$kept} { set_dont_touch [get_nets [$net getName]] }
}

set candidates [tree_candidates $block]
puts "clock: [llength $candidates] tree nets to tap"

# Delay of the wire from a tap buffer to a memory clock pin, as an M5 line
# with the pin's load at its end
proc tap_wire_delay {distance} {
  set resistance [expr {$::env(MACRO_TAP_WIRE_RES) * $distance}]
  set capacitance [expr {$::env(MACRO_TAP_WIRE_CAP) * $distance}]
  return [expr {0.38 * $resistance * $capacitance + 0.69 * $resistance * $::env(MACRO_TAP_PIN_CAP)}]
}

# Pick the tree net within reach whose arrival, after the tap buffer and
# its wire, is nearest the target. Busy nets pay for the load that each
# tap adds to the registers behind them.
proc choose_tap {candidates target pin_x pin_y tap_delay} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set best ""
  foreach candidate $candidates {
    lassign $candidate net time x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $::env(MACRO_TAP_REACH)} continue
    set predicted [expr {$time + $tap_delay + [tap_wire_delay $distance]}]
    set busy 0
    foreach iterm [$net getITerms] {
      if {[string match macro_tap_* [[$iterm getInst] getName]]} { incr busy }
    }
    set cost [expr {abs($predicted - $target) + 8.0 * $busy}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $time $x $y $distance] }
  }
  if {$best eq ""} { error "clock: no tree net within $::env(MACRO_TAP_REACH) um of a memory clock pin" }
  return [lrange $best 1 end]
}

# Note the target of every memory clock pin before any tap changes the tree
set taps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set latency [dict get $::macro_latency [[$inst getMaster] getName]]
  foreach {pin_name pattern_in pattern_out} $::clock_groups {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} continue
    set partners [partner_arrival [get_cells [$inst getName]] $pattern_in $pattern_out]
    if {$partners eq ""} { error "clock: [$inst getName]/$pin_name talks to no flop" }
    lappend taps [list $inst $iterm $latency {*}$partners]
  }
}

# Place a tap buffer beside the driver of its tree net, so that the tree
# sees one short stub and the buffer drives the way to the memory pin
proc place_tap {buffer candidate} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $candidate net time x y
  $buffer setLocation [expr {$x + round(1.0 * $dbu)}] $y
  $buffer setPlacementStatus PLACED
}

# Hang each pin on its tap
set tap_index 0
set placed {}
foreach tap $taps {
  lassign $tap inst iterm latency flop_time flop_count
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set target [expr {$flop_time - $latency}]
  set candidate [choose_tap $candidates $target $pin_x $pin_y $::env(MACRO_TAP_DELAY)]
  lassign $candidate tap_net tap_time tap_x tap_y distance

  set buffer [odb::dbInst_create $block $tap_master macro_tap_$tap_index]
  place_tap $buffer $candidate
  set stub [odb::dbNet_create $block macro_clock_$tap_index]
  $stub setSigType CLOCK
  [$buffer findITerm Y] connect $stub
  $iterm connect $stub
  connect_tap $buffer $tap_net
  lappend placed [list $buffer $inst $iterm $latency $flop_time $flop_count $target $pin_x $pin_y]
  incr tap_index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Move each tap once, with the tree's arrivals and the buffer's delay as
# they now stand
set candidates [tree_candidates $block]
set final {}
set report [open $::env(REPORTS_DIR)/macro_taps.txt w]
puts $report [format "%-56s %-4s %7s %7s %5s %7s %7s %7s  %s" memory pin latency flops count target pin offset tap]
foreach entry $placed {
  lassign $entry buffer inst iterm latency flop_time flop_count target pin_x pin_y
  set pin_name [[$iterm getMTerm] getName]
  set sta_pin [get_pins [$inst getName]/$pin_name]
  set old_net [[$buffer findITerm A] getNet]
  set old [lsearch -inline -index 0 $candidates $old_net]
  set old_distance [expr {(abs([lindex $old 2] - $pin_x) + abs([lindex $old 3] - $pin_y)) / double($dbu)}]
  set delay [expr {[clock_arrival $sta_pin] - [clock_arrival [get_pins [$buffer getName]/A]] \
    - [tap_wire_delay $old_distance]}]
  set candidate [choose_tap $candidates $target $pin_x $pin_y $delay]
  lassign $candidate tap_net tap_time tap_x tap_y distance
  if {$tap_net ne $old_net} {
    [$buffer findITerm A] disconnect
    connect_tap $buffer $tap_net
    place_tap $buffer $candidate
  }
  lappend final [list $inst $pin_name $latency $flop_time $flop_count $target [$tap_net getName] $tap_time $distance]
}
detailed_placement
estimate_parasitics -placement
foreach entry $final {
  lassign $entry inst pin_name latency flop_time flop_count target tap_name tap_time distance
  set arrival [clock_arrival [get_pins [$inst getName]/$pin_name]]
  puts $report [format "%-56s %-4s %7.1f %7.1f %5d %7.1f %7.1f %7.1f  %s (%.1f ps, %.0f um)" [$inst getName] $pin_name \
    $latency $flop_time $flop_count $target $arrival [expr {$arrival + $latency - $flop_time}] $tap_name $tap_time $distance]
}
close $report
puts "clock: hung $tap_index memory clock pins on the tree"
set_dont_touch [get_cells macro_tap_*]

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
