# Layout settings of ldpc_decoder
export DESIGN_NAME = ldpc_decoder
export DESIGN_NICKNAME = ldpc_decoder
export PLATFORM = asap7

export FLOW_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LAYOUT_BUILD ?= $(abspath $(FLOW_SOURCE)/../build/layout)

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(abspath $(FLOW_SOURCE)/../build/synth/ldpc_decoder.v)
export SDC_FILE = $(abspath $(FLOW_SOURCE)/../constraints/func.sdc)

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
export TNS_END_PERCENT = 100

# Cells kept out of repair. The platform sets this list after the design
# settings, so override it: DFFHQx4 has no scan twin, RVT serves only as the
# constraints' port driver, and flops stay LVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R \
  *DFF*_ASAP7_75t_SL

# Routing: signals up to M7, the grid alone on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
