# Hand-off views of the final layout at one corner and speed grade
set corner $::env(CORNER)
set name $::env(VIEW_NAME)
set cell $::env(CELL)
set out $::env(OUT)
set spef $::env(SPEF)

# Read the corner's cells and the memories' typical views
source [file join [file dirname [info script]] libraries.tcl]
read_corner_libraries $corner
read_db $::env(ODB)

# Constraints as after the clock tree, without the ports' driving cells
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Extract the corner's parasitics in the first grade's session only
if {$::env(EXTRACT)} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}

# Write the grade's timing view with the corner's parasitics
read_spef $spef
write_timing_model -library_name $name -cell_name $cell $out/${name}.lib
report_wns -digits 1
report_worst_slack -min -digits 1

# Write the layout views once, under the hand-off's file names. Neither
# writer takes a cell name, so they name the layout's own cell and the
# hand-off renames it after the last session.
if {$::env(LAYOUT_VIEWS)} {
  write_abstract_lef -bloat_occupied_layers $out/${cell}.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/${cell}.v
}
