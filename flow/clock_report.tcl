# Clock report of a stage
source [file join [file dirname [info script]] stage_corners.tcl]
source $::env(FLOW_SOURCE)/clock_common.tcl
source $::env(MACRO_LATENCY_TCL)
set corners {slow fast}
set limits {insertion 350 skew 80 macro 80 port 30}
set out [open $::env(REPORT) w]
set failures 0
proc line {text} { global out; puts $out $text; puts $text }
proc verdict {passed} { global failures; if {!$passed} { incr failures }; return [expr {$passed ? "pass" : "FAIL"}] }

line "Clock report of [file tail $::env(ODB)], parasitics from $::env(PARASITICS), written by flow/clock_report.tcl"
line "Times in ps, rising edge at the clock pin, midway between early and late unless marked."
line ""

# Collect flop and memory clock pins
puts "clock_report: reading arrivals"
set flops {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match SDFH* [get_name [[$pin instance] cell]]]} { lappend flops $pin }
}
foreach inst [get_cells -filter "ref_name =~ fake*"] {
  foreach {pin_name pattern_in pattern_out} $::clock_groups {
    lappend macro_pins {*}[get_pins -quiet [get_full_name $inst]/$pin_name]
  }
}
foreach corner $corners {
  foreach pin [concat $flops $macro_pins] {
    set window [clock_window $pin $corner]
    if {$window eq ""} { error "no clock arrival at [get_full_name $pin]" }
    dict set arrival $corner [get_full_name $pin] $window
  }
}

# Insertion and skew at the flops
line "Flops ([llength $flops])"
line [format "%-6s %9s %9s %9s %9s %9s %9s  %s" corner earliest latest mean spread window limit verdict]
foreach corner $corners {
  set mids {}
  set earliest 1e9
  set latest -1e9
  foreach pin $flops {
    lassign [dict get $arrival $corner [get_full_name $pin]] early late
    lappend mids [expr {($early + $late) / 2.0}]
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
  }
  set low [tcl::mathfunc::min {*}$mids]
  set high [tcl::mathfunc::max {*}$mids]
  set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
  dict set flop_mean $corner $mean
  set spread [expr {$high - $low}]
  line [format "%-6s %9.1f %9.1f %9.1f %9.1f %9.1f %9d  %s" $corner $earliest $latest $mean $spread \
    [expr {$latest - $earliest}] [dict get $limits skew] [verdict [expr {$spread <= [dict get $limits skew]}]]]
}
line "earliest and latest are the early and late arrivals with derates; spread is that of the midpoints (skew),"
line "window the latest late against the earliest early arrival."
line ""

# Insertion at the slow corner, flops and memories
set latest -1e9
set earliest 1e9
foreach pin [concat $flops $macro_pins] {
  lassign [dict get $arrival slow [get_full_name $pin]] early late
  set latest [expr {max($latest, $late)}]
  set earliest [expr {min($earliest, $early)}]
}
line [format "Insertion at the slow corner, flops and memory pins: %.1f to %.1f (limit %d)  %s" \
  $earliest $latest [dict get $limits insertion] [verdict [expr {$latest <= [dict get $limits insertion]}]]]
line ""

# Memory clock pins against the flops they exchange data with
line "Memory clock pins: arrival, modeled latency and the flops that each one times"
line [format "%-56s %-4s %6s %7s %7s %7s %5s %7s %7s  %s" memory pin corner arrival latency "pin+lat" flops "mean" "worst" verdict]
foreach inst [get_cells -filter "ref_name =~ fake*"] {
  set master [get_name [$inst cell]]
  set latencies [dict create slow [dict get $::macro_latency $master] fast [dict get $::macro_latency_fast $master]]
  foreach {pin_name pattern_in pattern_out} $::clock_groups {
    set pin [get_pins -quiet [get_full_name $inst]/$pin_name]
    if {$pin eq ""} continue
    set partners [partner_flops $inst $pattern_in $pattern_out]
    foreach corner $corners {
      set latency [dict get $latencies $corner]
      lassign [dict get $arrival $corner [get_full_name $pin]] early late
      set at [expr {($early + $late) / 2.0}]
      set worst 0.0
      set sum 0.0
      foreach flop $partners {
        lassign [dict get $arrival $corner $flop/CLK] flop_early flop_late
        set gap [expr {$at + $latency - ($flop_early + $flop_late) / 2.0}]
        set sum [expr {$sum + ($flop_early + $flop_late) / 2.0}]
        if {abs($gap) > abs($worst)} { set worst $gap }
      }
      set mean [expr {$sum / max(1, [llength $partners])}]
      line [format "%-56s %-4s %6s %7.1f %7.1f %7.1f %5d %7.1f %7.1f  %s" [get_full_name $inst] $pin_name $corner \
        $at $latency [expr {$at + $latency}] [llength $partners] $mean $worst \
        [verdict [expr {[llength $partners] > 0 && abs($worst) <= [dict get $limits macro]}]]]
    }
  }
}
line "worst is the largest gap from pin plus latency to one of the flops; the limit is [dict get $limits macro]."
line ""

# Gate and tap buffer in front of each memory clock pin
line "Memory clock gates: the gate and tap buffer that drive each memory clock pin, arrival at the gate and at the pin"
line [format "%-56s %-4s %-70s %-14s %7s %7s %7s %7s  %s" memory pin gate "tap buffer" "gate ss" "pin ss" "gate ff" "pin ff" verdict]
foreach inst [get_cells -filter "ref_name =~ fake*"] {
  set db_inst [sta::sta_to_db_inst $inst]
  foreach {pin_name pattern_in pattern_out} $::clock_groups {
    set iterm [$db_inst findITerm $pin_name]
    if {$iterm eq "NULL"} continue
    set gate ""
    set buffer ""
    set driver [expr {[$iterm getNet] eq "NULL" ? "NULL" : [[$iterm getNet] getFirstOutput]}]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      set input_net [[$buffer findITerm A] getNet]
      set first [expr {$input_net eq "NULL" ? "NULL" : [$input_net getFirstOutput]}]
      if {$first ne "NULL" && [string match ICG* [[[$first getInst] getMaster] getName]]} { set gate [$first getInst] }
    }
    set pin [get_pins [get_full_name $inst]/$pin_name]
    if {$gate eq ""} {
      line [format "%-56s %-4s %-70s %-14s %7s %7s %7s %7s  %s" [get_full_name $inst] $pin_name - - - - - - [verdict 0]]
      continue
    }
    set gate_pin [get_pins [$gate getName]/CLK]
    set times {}
    foreach corner $corners {
      set gate_window [clock_window $gate_pin $corner]
      if {$gate_window eq ""} { error "no clock arrival at [get_full_name $gate_pin]" }
      lassign [dict get $arrival $corner [get_full_name $pin]] early late
      lappend times [expr {[tcl::mathop::+ {*}$gate_window] / 2.0}] [expr {($early + $late) / 2.0}]
    }
    line [format "%-56s %-4s %-70s %-14s %7.1f %7.1f %7.1f %7.1f  %s" [get_full_name $inst] $pin_name \
      [$gate getName] [$buffer getName] {*}$times [verdict 1]]
  }
}
line "Each memory clock pin must be driven by a tap buffer behind a clock gate."
line ""

# Registers on port paths against the mean arrival
set port_flops {}
foreach pin [get_fanout -from [all_inputs] -endpoints_only] {
  if {[catch {$pin instance} cell]} continue
  if {[string match SDFH* [get_name [$cell cell]]]} { lappend port_flops [get_full_name $cell] }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[catch {$pin instance} cell]} continue
  if {[string match SDFH* [get_name [$cell cell]]]} { lappend port_flops [get_full_name $cell] }
}
set port_flops [lsort -unique $port_flops]
line "Registers on port paths ([llength $port_flops]) against the mean arrival of all flops"
line [format "%-6s %9s %9s %9s  %s" corner mean "worst" limit verdict]
foreach corner $corners {
  set worst 0.0
  set worst_name ""
  foreach flop $port_flops {
    if {![dict exists $arrival $corner $flop/CLK]} continue
    lassign [dict get $arrival $corner $flop/CLK] early late
    set gap [expr {($early + $late) / 2.0 - [dict get $flop_mean $corner]}]
    if {abs($gap) > abs($worst)} { set worst $gap; set worst_name $flop }
  }
  line [format "%-6s %9.1f %9.1f %9d  %s  (%s)" $corner [dict get $flop_mean $corner] $worst \
    [dict get $limits port] [verdict [expr {abs($worst) <= [dict get $limits port]}]] $worst_name]
}
line "Port paths include rst_n and scan_en, which reach every flop; the figure is then the spread of all flops."
line ""

# Latencies used and their source
line "Modeled memory latencies (slow, fast)"
foreach {master latency} $::macro_latency {
  line [format "  %-20s %6.1f %6.1f ps" $master $latency [dict get $::macro_latency_fast $master]]
}
line "Source: $::macro_latency_source"
line ""
line "clock_report: $failures failed"
close $out
puts "clock_report: $failures failed"
exit [expr {$failures ? 1 : 0}]
