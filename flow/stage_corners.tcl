# Stage database at both corners, with its clock tree and parasitics
source [file join [file dirname [info script]] libraries.tcl]
define_corners slow fast
read_corner_libraries SS slow
read_corner_libraries FF fast
read_db $::env(ODB)

# Constraints as the flow has them behind the tree
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# Wires extracted from a routed stage, or estimated from placement
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PARASITICS) eq "extraction"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
