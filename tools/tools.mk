# Tool commands of the flow

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

# Synthesis: gatesyn runs tools/synth.tcl
SYNTH_COMMAND = env PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(DESIGN) SYNTH_THREADS=$(THREADS) \
  SYNTH_FILELIST=$(FILELIST) SYNTH_SDC=$(SYNTH_SDC) SYNTH_OUT=$(SYNTH_DIR) gatesyn tools/synth.tcl

# Layout: the stock flow on laypnr, and laypnr for the project's own scripts
LAYPNR = /usr/local/bin/laypnr
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYPNR) \
  DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) WORK_HOME=$(LAYOUT_DIR) LAYOUT_BUILD=$(LAYOUT_DIR) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/$(DESIGN).v) NUM_CORES=$(THREADS)
LAYOUT_SCRIPT = $(LAYPNR) -exit -no_splash

# Equivalence: gatesyn writes the reference, eqcheck proves the netlist against it,
# first by replaying the layout's kept certificate, else by a search
EQUIV_KEPT = tools/equivalence/$(LAYOUT).tar.xz
EQUIV_CHECK = env DESIGN=$(DESIGN) FILELIST=$(FILELIST) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  KEPT_CERT=$(abspath $(EQUIV_KEPT)) sh tools/eqcheck.sh

# Four-state simulation: poppy compiles and runs the bench at once
FOUR_STATE_SIM = poppy sim --threads 4

# Gate-level simulation: poppy on a netlist with the kit's cell models, specify blocks off
GATE_SIM = poppy sim --threads 4 -nospecify
