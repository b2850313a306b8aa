# Hold buffers on scan paths
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc is_hold {inst} { regexp {hold\d+$} [$inst getName] }

# Name the clock leaf of a flop: the cell that drives its clock pin
proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "port" }
  return [[$driver getInst] getName]
}

# Follow hold buffers forward to the pins that a net finally feeds
proc final_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_hold $inst]} {
      lappend loads {*}[final_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] { lappend loads $bterm }
  return $loads
}

# Follow hold buffers back to the source of a net
proc source_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [list port [[lindex $ports 0] getName]] }
    return [list none ""]
  }
  set inst [$driver getInst]
  if {[is_hold $inst]} { return [source_of [[$inst findITerm A] getNet]] }
  if {[string match SDFH* [[$inst getMaster] getName]]} { return [list flop $inst] }
  return [list cell $inst]
}

# A load is a scan load when it is a scan input or a scan output port path
proc scan_load {load} {
  if {[string match *dbBTerm* $load]} { return [string match scan_out* [$load getName]] }
  set inst [$load getInst]
  set pin [[$load getMTerm] getName]
  if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} { return 1 }
  return [string match scan_out_buffer_* [$inst getName]]
}

# Classify every hold buffer by the path it sits on
set counts [dict create]
set areas [dict create]
set scan_links [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set loads [final_loads [[$inst findITerm Y] getNet]]
  set scan 1
  foreach load $loads { if {![scan_load $load]} { set scan 0 } }
  if {!$scan} {
    set class functional
  } else {
    lassign [source_of [[$inst findITerm A] getNet]] kind source
    if {$kind eq "port"} {
      set class "scan, from scan_in"
    } elseif {$kind eq "flop"} {
      set same 1
      foreach load $loads {
        if {[string match *dbBTerm* $load]} continue
        set sink [$load getInst]
        if {[string match scan_out_buffer_* [$sink getName]]} continue
        if {[leaf_of $sink] ne [leaf_of $source]} { set same 0 }
      }
      set class [expr {$same ? "scan, same clock leaf" : "scan, different clock leaves"}]
    } else {
      set class "scan, from other logic"
    }
  }
  dict incr counts $class
  dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] + $area : $area}]
}

# Classify every chain link, with or without buffers
set links [dict create]
set buffered [dict create]
set scan_length 0
set link_length 0.0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} continue
  lassign [source_of $net] kind source
  if {$kind eq "flop"} {
    set class [expr {[leaf_of $inst] eq [leaf_of $source] ? "same clock leaf" : "different clock leaves"}]
  } else {
    set class "from $kind"
  }
  dict incr links $class
  if {$kind eq "flop"} {
    set here [$inst getBBox]
    set there [$source getBBox]
    set link_length [expr {$link_length + (abs([$here xMin] - [$there xMin]) + abs([$here yMin] - [$there yMin])) / double($dbu)}]
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} { dict incr buffered $class }
}

# Add up the wire of nets that only carry scan data
foreach net [$block getNets] {
  set loads [$net getITerms]
  set only_scan 1
  set any 0
  foreach iterm $loads {
    if {![$iterm isInputSignal]} continue
    set any 1
    set inst [$iterm getInst]
    if {[is_hold $inst] || [scan_load $iterm]} continue
    set only_scan 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} { set only_scan 0 }
  }
  if {!$any && ![llength [$net getBTerms]]} continue
  if {!$only_scan} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set scan_length [expr {$scan_length + [$wire getLength] / double($dbu)}]
  }
}

# Report
set total 0
set total_area 0.0
puts "scan hold report of [file tail $::env(ODB)]"
puts [format "%-32s %8s %10s" "hold buffers" count "area um2"]
foreach class [lsort [dict keys $counts]] {
  puts [format "%-32s %8d %10.2f" $class [dict get $counts $class] [dict get $areas $class]]
  incr total [dict get $counts $class]
  set total_area [expr {$total_area + [dict get $areas $class]}]
}
puts [format "%-32s %8d %10.2f" total $total $total_area]
puts ""
puts [format "%-32s %8s %10s" "chain links" count buffered]
foreach class [lsort [dict keys $links]] {
  set count_buffered [expr {[dict exists $buffered $class] ? [dict get $buffered $class] : 0}]
  puts [format "%-32s %8d %10d" $class [dict get $links $class] $count_buffered]
}
puts ""
puts [format "flop to flop distance along the chains: %.1f um" $link_length]
puts [format "routed wire of nets that carry only scan data: %.1f um" $scan_length]
