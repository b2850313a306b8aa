# Scan chain order by clock leaf
#
# The chains are first stitched by location at global placement, before the
# tree exists, so neighbours often sit under different leaf drivers and see
# the skew between them as hold. Once the tree is built, each chain is
# restitched so that consecutive flops share a leaf: the leaf groups are cut
# into eight bands of equal counts from south to north and visited from west
# to east, and the flops of a group are visited nearest first.
set block [ord::get_db_block]
set chain_count 8
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Group the scan flops by the cell that drives their clock pin
set groups [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} { error "scan: [$inst getName] has no clock driver" }
  dict lappend groups [[$driver getInst] getName] [list $inst {*}[centre $inst]]
  incr total
}

# Cut the groups, by the height of their centres, into bands of equal counts
set placed_groups {}
dict for {leaf members} $groups {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  set count [llength $members]
  lappend placed_groups [list $leaf [expr {$x / $count}] [expr {$y / $count}] $members]
}
set bands {}
set band {}
set filled 0
set chain 0
foreach group [lsort -real -index 2 $placed_groups] {
  lappend band $group
  incr filled [llength [lindex $group 3]]
  if {$chain < $chain_count - 1 && $filled >= ($chain + 1) * $total / double($chain_count)} {
    lappend bands $band
    set band {}
    incr chain
  }
}
lappend bands $band
if {[llength $bands] != $chain_count} { error "scan: [llength $bands] bands for $chain_count chains" }

# Visit a group's flops nearest first from a starting point
proc nearest_path {members x y} {
  set path {}
  while {[llength $members]} {
    set best 0
    set best_distance ""
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend path [lindex $member 0]
    lassign [lrange $member 1 2] x y
  }
  return [list $path $x $y]
}

source $::env(FLOW_SOURCE)/scan_common.tcl

# Note each chain's head net and tail buffer before any pin moves
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set buffer [$block findInst "scan_out_buffer_$chain"]
  if {$input eq "NULL" || $buffer eq "NULL"} { error "scan: chain $chain has no port or port buffer" }
  lappend heads [$input getNet]
  lappend tails $buffer
}
# A slew buffer of placement's repair may drive a scan input beside the
# flop's functional loads; take it off with the link, and remove it if the
# link was all that it drove.
set repair_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set scan_input [$inst findITerm SI]
  set driver [[$scan_input getNet] getFirstOutput]
  if {$driver ne "NULL" && ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "scan: [$inst getName] takes its scan input from [[$driver getInst] getName], not from a flop, buffer or port"
    }
    lappend repair_buffers [$driver getInst]
  }
  $scan_input disconnect
}
foreach buffer [lsort -unique $repair_buffers] {
  set net [[$buffer findITerm Y] getNet]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
  puts "scan: removed [$buffer getName], which drove only a scan link"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Restitch each band from its scan input to its output buffer
set report [open $::env(REPORTS_DIR)/scan_order.txt w]
set links_within 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
  set port_box [$port getBBox]
  set x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0}]
  set y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0}]
  set net [lindex $heads $chain]
  set length 0
  set groups_in_chain 0
  foreach group [lsort -real -index 1 [lindex $bands $chain]] {
    lassign [nearest_path [lindex $group 3] $x $y] path x y
    foreach inst $path {
      [$inst findITerm SI] connect $net
      set net [pin_net [$inst findITerm QN] "[$inst getName]_scan"]
    }
    incr length [llength $path]
    incr links_within [expr {[llength $path] - 1}]
    incr groups_in_chain
  }
  set buffer [lindex $tails $chain]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  set last [[lindex $path end] getBBox]
  $buffer setLocation [$last xMin] [$last yMin]
  $buffer setPlacementStatus PLACED
  puts $report "chain $chain length $length leaf groups $groups_in_chain"
  puts "scan: chain $chain has $length flops under $groups_in_chain clock leaves"
}
puts $report "links within a leaf group: $links_within of $total"
close $report
