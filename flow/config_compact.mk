# Layout settings of the compact derivative: release 2.0's, with these changes
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Netlist and constraints of the 1.0 GHz grade
export SDC_FILE = $(abspath $(FLOW_SOURCE)/../constraints/func.sdc)
export LAYOUT_SDC = $(abspath $(FLOW_SOURCE)/../constraints/flow_compact.sdc)

# Placement. The cells fill about half of the free area outside the halos
# and the pin-channel keep-outs, so the target density leaves them room to
# spread in the loop band without filling its gaps.
export PLACE_DENSITY = 0.64
