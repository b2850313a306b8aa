# Layout settings of ldpc_decoder
export DESIGN_NAME = ldpc_decoder
export DESIGN_NICKNAME = ldpc_decoder
export PLATFORM = asap7

export FLOW_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LAYOUT_BUILD ?= $(abspath $(FLOW_SOURCE)/../build/layout)

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(abspath $(FLOW_SOURCE)/../build/synth/ldpc_decoder.v)
export SDC_FILE = $(abspath $(FLOW_SOURCE)/../constraints/func_1200.sdc)

# Libraries: LVT first, SLVT for repair, RVT only for the port driver
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
MEMORIES = fakeregfile_64x64 fakeram_256x64 fakeram7_2048x39
MEMORY_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(MEMORY_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $(MEMORY_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan: outline from the generator, memories, pins and scan flops in the hook
-include $(LAYOUT_BUILD)/floorplan/floorplan.mk
export FLOORPLAN_TCL = $(LAYOUT_BUILD)/floorplan/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SOURCE)/post_floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SOURCE)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SOURCE)/scan_stitch.tcl

# Spare cell groups, after scan stitching, ahead of repair and legalization
export PRE_RESIZE_TCL = $(FLOW_SOURCE)/spare_cells.tcl
export SPARE_PITCH = 21
export TNS_END_PERCENT = 100

# Cells kept out of repair. The platform sets this list after the design
# settings, so override it: DFFHQx4 has no scan twin, RVT serves only as the
# constraints' port driver, and flops stay LVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R \
  *DFF*_ASAP7_75t_SL

# Clock tree: own trunk to the loop band, tree below it, each memory's clock
# gate hung on it afterwards with a tap buffer behind it, then timing repair
# against the port budgets of the tree
export PRE_CTS_TCL = $(FLOW_SOURCE)/cts_trunk.tcl
export POST_CTS_TCL = $(FLOW_SOURCE)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_SL
export CLOCK_TRUNK_STEP = 90
export CLOCK_ROOT_CLEARANCE = 15
export CLOCK_TREE_CELLS = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CLOCK_TREE_SKEW = 40
export MACRO_TAP_CELL = BUFx12f_ASAP7_75t_SL
export MACRO_TAP_REACH = 80
export MACRO_TAP_DELAY = 25
export MACRO_GATE_DELAY = 25
export MACRO_TAP_BUSY_COST = 2
export MACRO_TAP_PASSES = 3
export MACRO_TAP_LEAD = 8
export MACRO_TAP_WIRE_RES = 0.036
export MACRO_TAP_WIRE_CAP = 0.172
export MACRO_TAP_PIN_CAP = 25
export MACRO_LATENCY_TCL = $(LAYOUT_BUILD)/clock/macro_latency.tcl
export LAYOUT_SDC = $(abspath $(FLOW_SOURCE)/../constraints/flow.sdc)
export HOLD_SLACK_MARGIN = 13

# Routing: signals up to M7, the grid alone on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SOURCE)/final_rc.tcl
