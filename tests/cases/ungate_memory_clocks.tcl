# Memory clocks taken around their gates
read_db $::env(ODB)
set block [ord::get_db_block]

# Feed each tap buffer from its gate's tree net, as release 2.1's taps were fed
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match macro_tap_* [$inst getName]]} continue
  set input [$inst findITerm A]
  set gate [[[$input getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} { error "[$inst getName] is not behind a clock gate" }
  set tree_net [[$gate findITerm CLK] getNet]
  $inst setDoNotTouch 0
  $tree_net setDoNotTouch 0
  $input disconnect
  $input connect $tree_net
  incr bypassed
}
puts "ungate: $bypassed tap buffers fed from the tree around their gates"
write_db $::env(OUT)
