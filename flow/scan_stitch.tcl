# Scan chain stitching by location
set block [ord::get_db_block]
set chain_count 8
set strip_width 5.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set total [llength $flops]
if {$total < $chain_count} { error "scan: only $total scan flops" }

# Split into eight bands of equal counts from south to north, one a chain,
# so that each chain runs from the scan inputs on the west edge to the
# outputs on the east edge
proc split_even {items parts} {
  set groups {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend groups [lrange $items $first $last]
  }
  return $groups
}
set regions [split_even [lsort -real -index 2 $flops] $chain_count]

# Order a band in columns from west to east, alternating direction
proc serpentine {flops strip_width} {
  set strips {}
  foreach flop $flops {
    dict lappend strips [expr {int([lindex $flop 1] / $strip_width)}] $flop
  }
  set ordered {}
  set upward 1
  foreach key [lsort -integer [dict keys $strips]] {
    set strip [lsort -real -index 2 [dict get $strips $key]]
    if {!$upward} { set strip [lreverse $strip] }
    lappend ordered {*}$strip
    set upward [expr {!$upward}]
  }
  return $ordered
}

source $::env(FLOW_SOURCE)/scan_common.tcl

# Remove the logic that only drove a net which nothing reads any more
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { remove_dead_driver $input }
}

# Stitch scan_in[k] through the region to scan_out[k]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach region $regions {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} { error "scan: no ports for chain $chain" }

  set ordered [serpentine $region $strip_width]

  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach flop $ordered {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [pin_net [$inst findITerm QN] "[$inst getName]_scan"]
  }

  # Hand the last flop's output to the port through a buffer, since its QN
  # may also feed logic, and drop what drove the port before
  set tied [$output getNet]
  $output disconnect
  if {$tied ne "NULL"} { remove_dead_driver $tied }
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $output connect $port_net
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  set last [[lindex $ordered end 0] getBBox]
  $buffer setLocation [$last xMin] [$last yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  puts $report "chain $chain length [llength $ordered]"
  puts "scan: chain $chain has [llength $ordered] flops"
  incr chain
}
close $report

# Tie the port buffers to the supplies
global_connect
