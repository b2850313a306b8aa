# Route the ECO's changed nets alone
#
# The detailed router on a routed database also moves neighbouring nets and
# the clock trunks, whatever their wire type or dont_touch. This scratch
# session is read from the DEF, and every net but the changed ones becomes
# special with its shapes as special wires, so that the router sees them as
# fixed metal and routes only the changed nets.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(EDIT_DEF)
set block [ord::get_db_block]

# Read the list of changed nets
set changed [dict create]
set in [open $::env(CHANGED_NETS)]
while {[gets $in line] >= 0} {
  dict set changed [lindex $line 0] 1
}
close $in

# Turn every other net's wiring into special wiring
set converted 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr converted
}
puts "eco route: $converted nets held as special wiring, $shapes shapes"

# Route the changed nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route
detailed_route -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -verbose 0
check_antennas -report_file $::env(REPORT_DIR)/eco_antenna.rpt
write_def $::env(ROUTED_DEF)
