# Timing repair of the ECO stage
#
# Without -few_cells, the router's repair sizes cells over the whole die
# before detailed routing, and it moves cells for wire length and off
# sagging rails unless told not to; on the routed release that touched
# 18,763 nets. These options keep it to the failing paths and move no cell.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -few_cells -skip_cell_moves -skip_placing_again -skip_pin_swap \
  -skip_gate_cloning -skip_remap -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -skip_cell_moves -skip_placing_again
