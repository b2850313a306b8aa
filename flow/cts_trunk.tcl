# Clock trunk ahead of the tree
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the memory clock gates off the clock; each is hung on the tree later
# at a net that lands its memory's array clock on the memory's flops
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "clock: [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "clock: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    [$gate findITerm CLK] disconnect
    lappend memory_gates [$gate getName]
  }
}
puts "clock: took [llength $memory_gates] memory clock gates off the clock"

# Find the flops' median position
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set root_x [median $xs]
set root_y [median $ys]

# Keep the distribution point in the loop band, below the channel memories
set band_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set band_top [expr {$band_top - round($::env(CLOCK_ROOT_CLEARANCE) * $dbu)}]
set root_y [expr {min($root_y, $band_top)}]

# Start at the clock pin
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set pin_x [expr {max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin])}]
set pin_y [expr {max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin])}]
set length [expr {(abs($root_x - $pin_x) + abs($root_y - $pin_y)) / double($dbu)}]
set segments [expr {max(1, int(ceil($length / $::env(CLOCK_TRUNK_STEP))))}]
puts [format "clock: trunk from (%.1f %.1f) to (%.1f %.1f), %.1f um in %d segments" \
  [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}] \
  [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] $length $segments]

# Note the sinks before the trunk takes the port net
set sinks [$clock_net getITerms]

# Chain the trunk buffers from the pin to the distribution point
set master [$db findMaster $::env(CLOCK_TRUNK_CELL)]
if {$master eq "NULL"} { error "no master $::env(CLOCK_TRUNK_CELL)" }
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_nets [list $clock_net]
set net $clock_net
for {set index 0} {$index <= $segments} {incr index} {
  set x [expr {$pin_x + ($root_x - $pin_x) * $index / $segments}]
  set y [expr {$pin_y + ($root_y - $pin_y) * $index / $segments}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  set buffer [odb::dbInst_create $block $master clock_trunk_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set name [expr {$index == $segments ? "clock_root" : "clock_trunk_$index"}]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  if {$index < $segments} { lappend trunk_nets $net }
}
set root_net $net

# Hand every sink to the distribution point
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root_net
}
global_connect
detailed_placement

# Route the trunk wide and spaced on M6 and M7. The layers' width table
# (0.032, 0.16, ...) has no double width, so the trunk takes the next legal
# one, with double spacing.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 *2}
set trunk_names {}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  lappend trunk_names [$net getName]
}
set_net_routing -layers M6-M7 [get_nets $trunk_names]
set_dont_touch [get_cells clock_trunk_buffer_*]
set_dont_touch [get_nets $trunk_names]

# Build the trees behind the clock gates first, so that the tree below the
# distribution point sees their delay and taps each gate early enough to
# balance its registers against the others. Built in one call, the gated
# branches come out up to 100 ps late.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[$inst getName] in $memory_gates} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend gated_nets [$gated getName] }
}
puts "clock: trees behind [llength $gated_nets] clock gates"
clock_tree_synthesis -clk_nets $gated_nets -max_skew $::env(CLOCK_TREE_SKEW) \
  -buf_list $::env(CLOCK_TREE_CELLS) -apply_ndr half
set ::env(CTS_ARGS) [list -clk_nets [$root_net getName] -max_skew $::env(CLOCK_TREE_SKEW) \
  -buf_list $::env(CLOCK_TREE_CELLS) -apply_ndr half]
