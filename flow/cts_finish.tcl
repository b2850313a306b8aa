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
proc partner_arrival {inst pattern_in pattern_out {scene slow}} {
  set times {}
  foreach flop [partner_flops $inst $pattern_in $pattern_out] {
    set time [clock_arrival [get_pins $flop/CLK] $scene]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { return "" }
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}

# Memory clock gates: the clock gates that drive a memory clock pin, which
# the trunk stage took off the clock
set ::memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "clock: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    dict set ::memory_gates [[$driver getInst] getName] 1
  }
}

# Points of the trunk and the tree below the distribution point where a gate
# can be hung: each net's driver and each buffer that the net feeds, with
# the place and arrival there. Nets behind a clock gate are gated, and nets
# that feed the registers' clock gates already carry the early taps that
# balance the gated trees, so neither takes a memory.
proc tree_candidates {block} {
  set candidates {}
  set pending [list [$block findNet clock_root]]
  foreach net [$block getNets] {
    if {[string match clock_trunk_* [$net getName]]} { lappend pending $net }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set gates 0
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[string match ICG* [[$load getMaster] getName]] && ![dict exists $::memory_gates [$load getName]]} { incr gates }
    }
    set driver [$net getFirstOutput]
    set points [list $driver]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {![string match BUF* [[$load getMaster] getName]] || [string match macro_tap_* [$load getName]]} continue
      lappend points $iterm
      if {[string match clock_trunk_* [$load getName]]} continue
      set output [$load findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
    if {$gates} continue
    foreach point $points {
      set inst [$point getInst]
      set time [clock_arrival [get_pins [$inst getName]/[[$point getMTerm] getName]]]
      set box [$inst getBBox]
      lappend candidates [list $net $time [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $candidates
}

# Connect a memory clock gate, or take it off; the trunk's nets are kept from
# repair, so open them for the gate alone
proc connect_tap {gate net} {
  set kept [string match clock_trunk_* [$net getName]]
  if {$kept} { unset_dont_touch [get_nets [$net getName]] }
  [$gate findITerm CLK] connect $net
  if {$kept} { set_dont_touch [get_nets [$net getName]] }
}
proc disconnect_tap {gate} {
  set net [[$gate findITerm CLK] getNet]
  set kept [string match clock_trunk_* [$net getName]]
  if {$kept} { unset_dont_touch [get_nets [$net getName]] }
  [$gate findITerm CLK] disconnect
  if {$kept} { set_dont_touch [get_nets [$net getName]] }
}

set candidates [tree_candidates $block]
puts "clock: [llength $candidates] points on the tree to tap"

# Delay of the wire from a tap buffer to a memory clock pin, as a line with
# the pin's load at its end; the resistance per um is fitted to the tree's
# own wires after the first pass
set ::tap_wire_res $::env(MACRO_TAP_WIRE_RES)
proc wire_shape {distance} {
  return [expr {0.38 * $::env(MACRO_TAP_WIRE_CAP) * $distance * $distance + 0.69 * $distance * $::env(MACRO_TAP_PIN_CAP)}]
}
proc tap_wire_delay {distance} {
  return [expr {$::tap_wire_res * [wire_shape $distance]}]
}

# Set each tap buffer a little way toward its memory pin, so that the
# buffers of gates that share a tree point do not stack on it and draw
# their current from one spot of the grid
proc tap_lead {distance} {
  return [expr {min($::env(MACRO_TAP_LEAD), 0.5 * $distance)}]
}

# Pick the point within reach whose arrival, after the gate, the tap buffer
# and the wire, is nearest the target. Busy nets pay a little for the load
# that each gate adds to the registers behind them.
proc choose_tap {candidates target pin_x pin_y tap_delay} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set best ""
  foreach candidate $candidates {
    lassign $candidate net time x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $::env(MACRO_TAP_REACH)} continue
    set predicted [expr {$time + $tap_delay + [tap_wire_delay [expr {$distance - [tap_lead $distance]}]]}]
    set busy 0
    foreach iterm [$net getITerms] {
      if {[dict exists $::memory_gates [[$iterm getInst] getName]]} { incr busy }
    }
    set cost [expr {abs($predicted - $target) + $::env(MACRO_TAP_BUSY_COST) * $busy}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $time $x $y $distance $predicted] }
  }
  if {$best eq ""} { error "clock: no tree net within $::env(MACRO_TAP_REACH) um of a memory clock pin" }
  return [lrange $best 1 end]
}

# Note the target of every memory clock pin before any gate changes the tree
set taps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set latency [dict get $::macro_latency [[$inst getMaster] getName]]
  foreach {pin_name pattern_in pattern_out} $::clock_groups {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} continue
    set partners [partner_arrival [get_cells [$inst getName]] $pattern_in $pattern_out]
    if {$partners eq ""} { error "clock: [$inst getName]/$pin_name talks to no flop" }
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    lappend taps [list $inst $iterm $gate $latency [list $pattern_in $pattern_out] {*}$partners]
  }
}

# Place the gate at its point on the tree, so that the tree sees one short
# stub, and its tap buffer on the way to the memory pin
proc place_tap {gate buffer candidate pin_x pin_y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $candidate net time x y
  $gate setLocation [expr {$x + round(1.0 * $dbu)}] $y
  $gate setPlacementStatus PLACED
  set span [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
  set lead [expr {[tap_lead [expr {$span / double($dbu)}]] * $dbu}]
  set buffer_x [expr {$x + round(1.0 * $dbu) + [[$gate getMaster] getWidth]}]
  set buffer_y $y
  if {$span > 0} {
    set buffer_x [expr {$buffer_x + round($lead * ($pin_x - $x) / $span)}]
    set buffer_y [expr {$buffer_y + round($lead * ($pin_y - $y) / $span)}]
  }
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
}

# Put a tap buffer behind each gate and hang the gate on its point
set gate_delay [expr {$::env(MACRO_GATE_DELAY) + $::env(MACRO_TAP_DELAY)}]
set tap_index 0
set placed {}
foreach tap $taps {
  lassign $tap inst iterm gate latency patterns flop_time flop_count
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set target [expr {$flop_time - $latency}]
  set candidate [choose_tap $candidates $target $pin_x $pin_y $gate_delay]

  set gated_net [$iterm getNet]
  set buffer [odb::dbInst_create $block $tap_master macro_tap_$tap_index]
  set stub [odb::dbNet_create $block macro_clock_$tap_index]
  $stub setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $stub
  $iterm connect $stub
  place_tap $gate $buffer $candidate $pin_x $pin_y
  connect_tap $gate [lindex $candidate 0]
  lappend placed [list $gate $buffer $inst $iterm $latency $patterns $pin_x $pin_y]
  incr tap_index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Distance from a tap buffer to its memory pin
proc tap_distance {buffer pin_x pin_y} {
  set box [$buffer getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Move each gate with the flops' arrivals and the gate's and buffer's delays
# as they stand, and the wire's resistance fitted to the wires from the tap
# buffers to their pins. The gates load the tree, so the flops' arrivals move
# between passes.
for {set pass 2} {$pass <= $::env(MACRO_TAP_PASSES)} {incr pass} {
  set fits {}
  foreach entry $placed {
    lassign $entry gate buffer inst iterm latency patterns pin_x pin_y
    set distance [tap_distance $buffer $pin_x $pin_y]
    set wire [expr {[clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] \
      - [clock_arrival [get_pins [$buffer getName]/Y]]}]
    if {$distance > 5} { lappend fits [expr {$wire / [wire_shape $distance]}] }
  }
  if {![llength $fits]} { error "clock: no tap wire to fit" }
  set ::tap_wire_res [lindex [lsort -real $fits] [expr {[llength $fits] / 2}]]
  puts [format "clock: pass %d, tap wires fitted at %.4f kohm/um" $pass $::tap_wire_res]

  set candidates [tree_candidates $block]
  foreach entry $placed {
    lassign $entry gate buffer inst iterm latency patterns pin_x pin_y
    set target [expr {[lindex [partner_arrival [get_cells [$inst getName]] {*}$patterns] 0] - $latency}]
    set delay [expr {[clock_arrival [get_pins [$buffer getName]/Y]] - [clock_arrival [get_pins [$gate getName]/CLK]]}]
    set old_net [[$gate findITerm CLK] getNet]
    set candidate [choose_tap $candidates $target $pin_x $pin_y $delay]
    set tap_net [lindex $candidate 0]
    if {$tap_net ne $old_net} {
      disconnect_tap $gate
      connect_tap $gate $tap_net
    }
    place_tap $gate $buffer $candidate $pin_x $pin_y
  }
  detailed_placement
  estimate_parasitics -placement
}

# Write each memory's gate, tap buffer and arrival at both corners
set report [open $::env(REPORTS_DIR)/macro_taps.txt w]
puts $report [format "%-56s %-4s %7s %7s %5s %7s %7s %7s %7s  %s" memory pin latency flops count target pin offset "ff off" "tap, gate, buffer"]
foreach entry $placed {
  lassign $entry gate buffer inst iterm latency patterns pin_x pin_y
  lassign [partner_arrival [get_cells [$inst getName]] {*}$patterns] flop_time flop_count
  set target [expr {$flop_time - $latency}]
  set pin_name [[$iterm getMTerm] getName]
  set pin [get_pins [$inst getName]/$pin_name]
  set arrival [clock_arrival $pin]
  set tap_net [[$gate findITerm CLK] getNet]
  set fast_offset "-"
  if {![catch {
    set fast [clock_arrival $pin fast]
    set fast_flops [lindex [partner_arrival [get_cells [$inst getName]] {*}$patterns fast] 0]
    set fast_latency [dict get $::macro_latency_fast [[$inst getMaster] getName]]
  }] && $fast ne "" && $fast_flops ne ""} {
    set fast_offset [format %.1f [expr {$fast + $fast_latency - $fast_flops}]]
  }
  puts $report [format "%-56s %-4s %7.1f %7.1f %5d %7.1f %7.1f %7.1f %7s  %s (gate %.1f ps, %.0f um to the pin) %s %s" \
    [$inst getName] $pin_name $latency $flop_time $flop_count $target $arrival [expr {$arrival + $latency - $flop_time}] \
    $fast_offset [$tap_net getName] [clock_arrival [get_pins [$gate getName]/CLK]] [tap_distance $buffer $pin_x $pin_y] \
    [$gate getName] [$buffer getName]]
}
close $report
puts "clock: hung $tap_index memory clock gates on the tree"
set_dont_touch [get_cells macro_tap_*]
set_dont_touch [get_cells [dict keys $::memory_gates]]

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
