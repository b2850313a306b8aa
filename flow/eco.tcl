# Functional ECO on the routed database
source $::env(FLOW_SOURCE)/libraries.tcl
define_corners slow fast
read_corner_libraries SS slow
read_corner_libraries FF fast
read_db $::env(START_ODB)
read_sdc $::env(START_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set fill_masters $::env(FILL_CELLS)

proc is_fill {inst} {
  return [expr {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] >= 0}]
}

# Record every cell of the start, fill aside
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts "eco: start has [dict size $start_cells] cells besides fill"

# Take the fill out, and keep the global routes for incremental routing
remove_fillers
global_route -start_incremental

# Database edits of the patch
proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

# New registers become scan flops under their own names; the scan input
# shifts the flop's own data until the chains take them
proc eco_register {name master pins} {
  set block [ord::get_db_block]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master -> drive vt]} { error "eco: register $name is a $master" }
  set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_${vt}]

  # Store the name as the netlist reader stores the release's registers,
  # with its brackets escaped, or timing takes them for a bus index
  set inst [odb::dbInst_create $block $scan_master [string map [list {[} {\[} {]} {\]}] $name]]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
  }
  [$inst findITerm SI] connect [find_net [dict get $pins D]]
  lappend ::eco_registers $inst
}

proc eco_cell {name master output_pin output_net inputs} {
  set block [ord::get_db_block]
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} { error "eco: no master $master" }
  set inst [odb::dbInst_create $block $master_object $name]
  [$inst findITerm $output_pin] connect [find_net $output_net]
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect [find_net $net]
  }
  lappend ::eco_cells $inst
}

proc eco_sink {inst_name pin net_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net_name]
  if {$old ne "NULL"} { lappend ::eco_released $old }
  lappend ::eco_sinks $inst
}

set eco_registers {}
set eco_cells {}
set eco_sinks {}
set eco_released {}
source $::env(ECO_EDITS)
puts "eco: [llength $eco_registers] registers, [llength $eco_cells] cells, [llength $eco_sinks] inputs rewired"

# Remove the logic that no longer drives anything: a net with no load and
# no port loses its driver, unless that is a register, memory or clock gate
set removed {}
set work {}
foreach net $eco_released { lappend work [$net getName] }
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$loads} continue
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {[regexp {^(DFF|SDF|ICG|fake|DHL|DLL)} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend work [[$iterm getNet] getName] }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco: removed [llength $removed] cells that drove nothing"

# Start each new cell at the centre of the placed pins that it joins,
# repeating so that cells between new cells settle between them
set new_insts [concat $eco_registers $eco_cells]
proc pin_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
      set box [$other_inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_insts {
    set centre [pin_centre $inst]
    if {$centre eq ""} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} { error "eco: [$inst getName] joins no placed cell" }
}

# Clock: each new flop joins the nearest leaf of the ungated tree
proc clock_root_is_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}
set ungated [dict create]
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]] && [clock_root_is_port $net]} { dict set ungated [$net getName] 1 }
}
puts "eco: [dict size $ungated] leaves of the ungated tree"
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $eco_registers $inst] >= 0} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![dict exists $ungated [$clock getName]]} continue
  lappend scan_flops [list $inst {*}[centre_of $inst]]
}

# Scan: each new flop goes into its chain just ahead of the nearest scan
# flop of the ungated tree, takes that flop's leaf and scan enable, and so
# joins the chain of its band
set clock_joins {}
set stitches {}
foreach inst $eco_registers {
  lassign [centre_of $inst] x y
  set best NULL
  set best_distance 1e30
  foreach entry $scan_flops {
    lassign $entry other other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "eco: no scan flop near [$inst getName]" }
  set leaf [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  lappend clock_joins [list [$inst getName] [$leaf getName]]
  set next_si [$best findITerm SI]
  set link [$next_si getNet]
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $link
  $next_si disconnect
  $next_si connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  lappend stitches [list [$inst getName] [$best getName]]
}
puts "eco: [llength $stitches] flops stitched into the chains"

# Legalize the new cells with every start cell locked
proc lock_start_cells {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
      if {$status eq "LOCKED"} {
        $inst setPlacementStatus LOCKED
      } else {
        $inst setPlacementStatus [lindex [dict get $::start_cells [$inst getName]] 2]
      }
    }
  }
}
lock_start_cells LOCKED
detailed_placement
lock_start_cells START

# Repair the new nets, then timing at both corners; then legalize what
# repair added, with the start cells locked again
estimate_parasitics -placement
repair_design
source $::env(ECO_REPAIR_TCL)
lock_start_cells LOCKED
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
lock_start_cells START
check_placement

# Reroute the nets whose pins changed or moved
set reroute {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  set changed 1
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master location
    set changed [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
  }
  if {!$changed} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set reroute [$net getName] $net }
  }
}
foreach inst $eco_sinks {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set reroute [$net getName] $net }
  }
}
foreach net [dict values $reroute] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $reroute] nets to reroute"
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# Fill and supplies
filler_placement $fill_masters
global_connect
check_placement

# Changes against the start
set added {}
set resized {}
set moved {}
set final_cells [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  dict set final_cells $name 1
  if {![dict exists $start_cells $name]} {
    lappend added [list $name [[$inst getMaster] getName]]
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {$master ne [[$inst getMaster] getName]} { lappend resized [list $name $master [[$inst getMaster] getName]] }
  if {$location ne [$inst getLocation]} { lappend moved $name }
}
set gone {}
dict for {name record} $start_cells {
  if {![dict exists $final_cells $name]} { lappend gone [list $name [lindex $record 0]] }
}
set report [open $::env(REPORT_DIR)/eco_changes.txt w]
puts $report "cells_added [llength $added]"
puts $report "cells_removed [llength $gone]"
puts $report "cells_resized [llength $resized]"
puts $report "cells_moved [llength $moved]"
puts $report "nets_rerouted [dict size $reroute]"
puts $report "flops_added [llength $eco_registers]"
foreach entry $added { puts $report "added [lindex $entry 0] [lindex $entry 1]" }
foreach entry $gone { puts $report "removed [lindex $entry 0] [lindex $entry 1]" }
foreach entry $resized { puts $report "resized [join $entry { }]" }
foreach name $moved { puts $report "moved $name" }
foreach entry $clock_joins { puts $report "clock [join $entry { }]" }
foreach entry $stitches { puts $report "stitch [join $entry { }]" }
foreach name [lsort [dict keys $reroute]] { puts $report "rerouted $name" }
close $report
puts "eco: added [llength $added], removed [llength $gone], resized [llength $resized], moved [llength $moved],\
  rerouted [dict size $reroute] nets"

write_db $::env(OUT_ODB)
write_sdc -no_timestamp $::env(OUT_SDC)
