# Clock arrivals shared by the tree stage and the clock report

# Early and late arrival of the rising clock at a pin
proc clock_window {pin {scene slow}} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { return {} }
  return [list $early $late]
}

# Midway between the two, as the port budgets count it
proc clock_arrival {pin {scene slow}} {
  set window [clock_window $pin $scene]
  if {$window eq ""} { return "" }
  return [expr {([lindex $window 0] + [lindex $window 1]) / 2.0}]
}

# Memory clock pins and the data pins that each one times
set ::clock_groups {
  clk  {.*/(addr_in|wd_in|we_in|ce_in).*}  {.*/rd_out.*}
  rclk {.*/(raddr_in|ren_in).*}            {.*/rdata_out.*}
  wclk {.*/(waddr_in|wdata_in|wmask_in|wen_in).*} {^$}
}

# Flops that launch into the input pins or capture from the output pins
proc partner_flops {inst pattern_in pattern_out} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $inst] {
    set name [get_full_name $pin]
    if {[regexp $pattern_in $name]} { lappend inputs $pin }
    if {[regexp $pattern_out $name]} { lappend outputs $pin }
  }
  set ends {}
  if {[llength $inputs]} { lappend ends {*}[get_fanin -to $inputs -startpoints_only] }
  if {[llength $outputs]} { lappend ends {*}[get_fanout -from $outputs -endpoints_only] }
  set flops {}
  foreach pin $ends {
    if {[catch {$pin instance} cell]} continue
    if {[string match SDFH* [get_name [$cell cell]]]} { lappend flops [get_full_name $cell] }
  }
  return [lsort -unique $flops]
}
