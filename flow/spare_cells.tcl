# Spare cell groups
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]

# Find the core from the rows
set rows {}
set core_x0 ""
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  if {$core_x0 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] core_x0 core_y0 core_x1 core_y1
  }
  set core_x0 [expr {min($core_x0, [$box xMin])}]
  set core_y0 [expr {min($core_y0, [$box yMin])}]
  set core_x1 [expr {max($core_x1, [$box xMax])}]
  set core_y1 [expr {max($core_y1, [$box yMax])}]
}
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 2]}]

# List the group's cells, widest first
set group_cells {
  DFFHQNx1 1 XOR2x1 1 NAND3x1 1 NOR3x1 1 AOI22x1 1 OAI22x1 1
  NAND2x1 2 NOR2x1 2 BUFx2 2 INVx2 2 TIELOx1 1
}
set group_width 0
foreach {cell count} $group_cells {
  set master [$db findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} { error "spares: no master ${cell}_ASAP7_75t_L" }
  set group_width [expr {$group_width + $count * [$master getWidth]}]
}
set group_rows 3
set half_span [expr {$group_width / $group_rows / 2 + round(0.5 * $dbu)}]

# Cut the rows' free spans out of the keep-outs
proc subtract_span {spans low high} {
  set result {}
  foreach span $spans {
    lassign $span a b
    if {$high <= $a || $low >= $b} {
      lappend result $span
      continue
    }
    if {$low > $a} { lappend result [list $a $low] }
    if {$high < $b} { lappend result [list $high $b] }
  }
  return $result
}
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set free {}
set open_spans {}
foreach row $rows {
  lassign $row x0 x1 y0 y1
  set spans [list [list $x0 $x1]]
  foreach keepout $keepouts {
    lassign $keepout kx0 kx1 ky0 ky1
    if {$ky1 <= $y0 || $ky0 >= $y1} continue
    set spans [subtract_span $spans $kx0 $kx1]
  }
  foreach span $spans {
    lassign $span a b
    lappend open_spans [list $a $b $y0]
    if {$b - $a >= 2 * $half_span} { lappend free [list [expr {$a + $half_span}] [expr {$b - $half_span}] $y0] }
  }
}

# Move a point to the nearest free row, Manhattan
proc nearest_free {x y free} {
  set best ""
  foreach span $free {
    lassign $span a b row_y
    set px [expr {min(max($x, $a), $b)}]
    set distance [expr {abs($px - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $row_y] }
  }
  return $best
}

# Walk the checkerboard lattice one pitch past the core's far edges, so that
# the edges are served too, keeping the points that serve a free site within
# the pitch. A point over a memory or a pin channel with no free row
# within reach serves nothing, since only repair buffers stand in a channel.
proc free_distance {x y spans} {
  set best ""
  foreach span $spans {
    lassign $span x0 x1 y0
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set distance [expr {$dx + abs($y - $y0)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}
set points {}
for {set j 0} {$core_y0 + $j * $pitch < $core_y1 + $pitch} {incr j} {
  for {set i 0} {$core_x0 + $i * $pitch < $core_x1 + $pitch} {incr i} {
    if {($i + $j) % 2} continue
    set x [expr {$core_x0 + $i * $pitch}]
    set y [expr {$core_y0 + $j * $pitch}]
    if {[free_distance $x $y $open_spans] >= $pitch} continue
    lappend points [list $x $y]
  }
}

# Place a group at each point, in three rows
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report [format "%-5s %9s %9s %9s %9s %7s" group lattice_x lattice_y x y moved]
set spare_insts {}
set group 0
set largest_move 0.0
foreach point $points {
  lassign $point x y
  lassign [nearest_free $x $y $free] distance gx gy
  set move [expr {$distance / double($dbu)}]
  set largest_move [expr {max($largest_move, $move)}]
  set name [format "spare_%02d" $group]
  puts $report [format "%-5s %9.3f %9.3f %9.3f %9.3f %7.3f" $name [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}] $move]

  set tie_net [odb::dbNet_create $block ${name}_tie]
  set cursor [list [expr {$gx - $half_span}] [expr {$gx - $half_span}] [expr {$gx - $half_span}]]
  set line 0
  set inputs {}
  foreach {cell count} $group_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${name}_${cell}_$k]
      set row_y [expr {$gy + ($line - 1) * $row_height}]
      $inst setLocation [lindex $cursor $line] $row_y
      $inst setPlacementStatus PLACED
      lset cursor $line [expr {[lindex $cursor $line] + [$master getWidth]}]
      set line [expr {($line + 1) % $group_rows}]
      lappend spare_insts $inst
      foreach iterm [$inst getITerms] {
        if {[lsearch -exact {SIGNAL CLOCK} [[$iterm getMTerm] getSigType]] < 0} continue
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        } elseif {$cell eq "TIELOx1"} {
          $iterm connect $tie_net
        }
      }
    }
  }
  $tie_net setDoNotTouch 1
  incr group
}
close $report
global_connect

# Keep the spares from repair; the flop stays free, since a kept flop stops
# the tree builder
foreach inst $spare_insts {
  if {![string match DFF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
puts [format "spares: %d groups of %d cells on a %.0f um lattice, largest move %.2f um" $group \
  [expr {[llength $spare_insts] / $group}] $::env(SPARE_PITCH) $largest_move]
