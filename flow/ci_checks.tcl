# Checks on the globally placed design
set failures {}
proc fail {text} {
  global failures
  puts "FAIL: $text"
  lappend failures $text
}

# Read the slow corner and the design
source [file join [file dirname [info script]] libraries.tcl]
read_corner_libraries SS
read_db $::env(ODB)
set block [ord::get_db_block]

# Record every pattern of the constraints that finds nothing
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::ci_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::ci_COMMAND {*}$args]
    set options [lrange $args 0 end-1]
    if {[lsearch -regexp $options {^-(of_objects|filter)}] < 0} {
      foreach pattern [lindex $args end] {
        if {[llength [::ci_COMMAND -quiet {*}$options $pattern]] == 0} { lappend ::empty_queries "COMMAND $pattern" }
      }
    } elseif {[llength $found] == 0} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}
puts "checks: reading $::env(SDC)"
read_sdc $::env(SDC)
foreach query $::empty_queries {
  fail "constraint matches nothing: $query"
}

# Unconstrained endpoints
puts "checks: timing endpoints"
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
puts $text
if {[regexp -nocase {unconstrained} $text]} {
  fail "unconstrained endpoints"
}

# Memories: fixed, inside the core, on the grid, apart
puts "checks: memories"
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend memories $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { fail "$name lies outside the core" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "$name is off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 R180 MX MY}} { fail "$name is turned ([$inst getOrient])" }
}
if {[llength $memories] != 22} { fail "found [llength $memories] memories, not 22" }
for {set first 0} {$first < [llength $memories]} {incr first} {
  set a [[lindex $memories $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $memories]} {incr second} {
    set b [[lindex $memories $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $memories $first] getName] overlaps [[lindex $memories $second] getName]"
    }
  }
}

# Supplies: every supply pin on its net, and each grid whole
puts "checks: supplies"
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 5} { puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
if {$open_pins} { fail "$open_pins supply pins unconnected" }
# M8 and M9 carry no resistance in the platform; give them the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "$net grid: $message" }
}

if {[llength $failures]} {
  puts "checks: [llength $failures] failed"
  exit 1
}
puts "checks: all passed"
