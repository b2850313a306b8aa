# Metal-only ECO on the spare cells
read_db $::env(START_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find a register by its RTL name; the database keeps the name with its
# brackets escaped and the register's type appended
proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [string map [list "\\" ""] [$inst getName]]] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: [llength $found] registers match $name" }
  return [lindex $found 0]
}

# Return the net on a register's QN pin
proc register_qn {name} {
  set net [[[find_register $name] findITerm QN] getNet]
  if {$net eq "NULL"} { error "eco: $name drives nothing" }
  return $net
}

# Return the instances in the fan-in of a pin, a few levels deep
proc fan_in {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} { return $found }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    lappend found $inst
    if {[string match *DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend found {*}[fan_in $input [expr {$depth - 1}]] }
    }
  }
  return $found
}

# Status bit 31's beat term: the AND-OR gate of the column beat multiplexer
# that both registers of bit 31 read on their new-beat side. Its output is
# low while a data beat with bit 31 set is pushed, and high on every status
# beat of release 3.1.
foreach name {u_output.skid_data[31] u_output.out_data[31]} {
  dict set bit31 $name [find_register $name]
}
set common {}
foreach inst [lsort -unique [fan_in [[dict get $bit31 u_output.skid_data[31]] findITerm D] 4]] {
  if {[string match AO32* [[$inst getMaster] getName]]} { lappend common $inst }
}
set beat_gate ""
foreach inst [lsort -unique [fan_in [[dict get $bit31 u_output.out_data[31]] findITerm D] 4]] {
  if {[lsearch -exact $common $inst] >= 0} { lappend beat_gate $inst }
}
if {[llength $beat_gate] != 1} { error "eco: [llength $beat_gate] beat gates common to both registers of bit 31" }
set beat_net [[$beat_gate findITerm Y] getNet]
puts "eco: beat term [$beat_net getName] from [$beat_gate getName] ([[$beat_gate getMaster] getName])"

# Nets that the change reads
set signals [dict create]
foreach bit {5 6 7 8 9 10 11} {
  dict set signals weight_${bit}_n [register_qn u_output.queue_weight\[$bit\]]
}
foreach bit {0 1 2} {
  dict set signals state_${bit}_n [register_qn u_output.state\[$bit\]]
}
dict set signals skid_valid_n [register_qn u_output.skid_valid]
dict set signals beat_n $beat_net

# Gates of the change: the flag is weight >= 288, put on the status beat's
# bit 31 by masking the beat term while a status beat is pushed, that is in
# state STATUS (4) with the skid empty. The state is decoded whole, because
# equivalence compares the next state from every state, reachable or not.
set gates {
  eco_weight_low     NAND3x1 {A weight_7_n B weight_6_n C weight_5_n} {Y weight_low}
  eco_weight_8       INVx2   {A weight_8_n} {Y weight_8}
  eco_weight_high    NAND3x1 {A weight_11_n B weight_10_n C weight_9_n} {Y weight_high}
  eco_flag           AOI22x1 {A1 weight_8 A2 weight_low B1 weight_high B2 weight_high} {Y flag_n}
  eco_skid_valid     INVx2   {A skid_valid_n} {Y skid_valid}
  eco_status_high    NOR3x1  {A state_2_n B skid_valid C flag_n} {Y status_high}
  eco_status_flag    NAND3x1 {A status_high B state_1_n C state_0_n} {Y status_flag_n}
  eco_flagged_beat   NAND2x1 {A beat_n B status_flag_n} {Y flagged_beat}
  eco_flagged_beat_n INVx2   {A flagged_beat} {Y flagged_beat_n}
}

# The gates of the beat path pick their spares first
set pick_order {eco_flagged_beat eco_flagged_beat_n}
set gate_types [dict create]
foreach {gate type inputs outputs} $gates {
  dict set gate_types $gate $type
  if {[lsearch -exact $pick_order $gate] < 0} { lappend pick_order $gate }
}

# Take the sinks of the beat term now, before it gains the new gate
set beat_sinks {}
foreach iterm [$beat_net getITerms] {
  if {[$iterm isInputSignal]} { lappend beat_sinks $iterm }
}

# Find the centre of the cells that the change joins
set anchors {}
foreach net [dict values $signals] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend anchors [center [$iterm getInst]] }
  }
}
foreach iterm $beat_sinks { lappend anchors [center [$iterm getInst]] }
set anchor_x [expr {round([::tcl::mathop::+ {*}[lmap point $anchors {lindex $point 0}]] / double([llength $anchors]))}]
set anchor_y [expr {round([::tcl::mathop::+ {*}[lmap point $anchors {lindex $point 1}]] / double([llength $anchors]))}]
puts [format "eco: the change joins cells around (%.1f, %.1f) um" [expr {$anchor_x / double($dbu)}] \
  [expr {$anchor_y / double($dbu)}]]

# List the free spares by type, from the group nearest that centre outward,
# so that the change takes as few groups as it can
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_TIELOx1_0$} [$inst getName] -> group]} continue
  lassign [center $inst] x y
  lappend groups [list $group [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]]
}
set group_order [lmap entry [lsort -real -index 1 $groups] {lindex $entry 0}]
set free_spares {}
foreach group $group_order {
  foreach inst [$block getInsts] {
    if {![regexp "^spare_${group}_(\\w+)_(\\d+)\$" [$inst getName] -> type index]} continue
    if {$type eq "TIELOx1"} continue
    dict lappend free_spares $type [list $inst $group {*}[center $inst]]
  }
}

# Give each gate the first free spare of its type
set used {}
set chosen [dict create]
foreach gate $pick_order {
  set type [dict get $gate_types $gate]
  set best ""
  foreach candidate [dict get $free_spares $type] {
    lassign $candidate inst group
    if {[lsearch -exact $used $inst] < 0} {
      set best [list $inst $group]
      break
    }
  }
  if {$best eq ""} { error "eco: no free $type for $gate" }
  lappend used [lindex $best 0]
  dict set chosen $gate $best
}

# Wire each spare, and note how far it stands from the cells whose nets it reads
set changed [dict create]
set record {}
foreach {gate type inputs outputs} $gates {
  lassign [dict get $chosen $gate] spare group
  set points {}
  foreach {pin signal} $inputs {
    if {![dict exists $signals $signal]} { error "eco: $gate reads $signal before it is made" }
    foreach iterm [[dict get $signals $signal] getITerms] {
      if {[$iterm isOutputSignal]} { lappend points [center [$iterm getInst]] }
    }
  }
  if {$gate eq "eco_flagged_beat_n"} {
    foreach iterm $beat_sinks { lappend points [center [$iterm getInst]] }
  }
  lassign [center $spare] cx cy
  set distance 0
  foreach point $points {
    set distance [expr {max($distance, abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy))}]
  }
  puts [format "eco: %-18s %-8s on %-22s group %s, %.1f um from the farthest cell it joins" $gate $type \
    [$spare getName] $group [expr {$distance / double($dbu)}]]

  # Move the spare's inputs from the tie to their nets and connect its output
  set tie [[$spare findITerm [lindex $inputs 0]] getNet]
  $tie setDoNotTouch 0
  $spare setDoNotTouch 0
  dict set changed [$tie getName] tie
  set pins {}
  foreach {pin signal} $inputs {
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    $iterm connect [dict get $signals $signal]
    dict set pins $pin [[dict get $signals $signal] getName]
    if {![dict exists $changed [[dict get $signals $signal] getName]]} {
      dict set changed [[dict get $signals $signal] getName] read
    }
  }
  foreach {pin signal} $outputs {
    set net [odb::dbNet_create $block eco_$signal]
    [$spare findITerm $pin] connect $net
    dict set signals $signal $net
    dict set pins $pin [$net getName]
    dict set changed [$net getName] new
  }
  $spare setDoNotTouch 1
  $tie setDoNotTouch 1
  lappend record [list $gate [$spare getName] [[$spare getMaster] getName] $group $pins \
    [expr {$distance / double($dbu)}]]
}

# Hand the beat term's sinks to the flagged beat term
set masked [dict get $signals flagged_beat_n]
foreach iterm $beat_sinks {
  $iterm disconnect
  $iterm connect $masked
  puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] now reads [$masked getName]"
}

# Take the wiring off every changed net, so that only they are routed again
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Write the record, the list of changed nets and the edited layout
set out [open $::env(RECORD) w]
puts $out "{\n  \"beat_term\": \"[$beat_net getName]\",\n  \"spares\": \["
set entries {}
foreach entry $record {
  lassign $entry gate name master group pins distance
  set pin_text [join [lmap {pin net} $pins {format {"%s": "%s"} $pin $net}] ", "]
  lappend entries [format {    {"gate": "%s", "instance": "%s", "cell": "%s", "group": "%s", "distance_um": %.2f, "pins": {%s}}} \
    $gate $name $master $group $distance $pin_text]
}
puts $out [join $entries ",\n"]
puts $out "  \]\n}"
close $out

set out [open $::env(CHANGED_NETS) w]
foreach name [lsort [dict keys $changed]] {
  puts $out "$name [dict get $changed $name]"
}
close $out
puts "eco: [llength $used] spares used, [dict size $changed] nets changed"
write_def $::env(OUT_DEF)
