# Tool commands of the ECO

# Synthesis of the patched sources: gatesyn runs tools/synth.tcl, as for the layout
ECO_SYNTH_COMMAND = env PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(DESIGN) SYNTH_THREADS=$(THREADS) \
  SYNTH_FILELIST=$(ECO_SRC)/files.f SYNTH_SDC=$(SYNTH_SDC) SYNTH_OUT=$(ECO_SYNTH_DIR) gatesyn tools/synth.tcl

# Final report and GDS of the ECO layout: the stock flow on laypnr, in the
# ECO's own work folder, with the layout's floorplan settings
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYPNR) \
  DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) WORK_HOME=$(ECO_LAYOUT_DIR) LAYOUT_BUILD=$(LAYOUT_DIR) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_SYNTH_DIR)/$(DESIGN).v) NUM_CORES=$(THREADS)

# Equivalence of the ECO layout's netlist to the patched sources: eqcheck,
# by the ECO layout's kept certificate or else a search
ECO_EQUIV_KEPT = tools/equivalence/eco_$(LAYOUT).tar.xz
ECO_EQUIV_CHECK = env DESIGN=$(DESIGN) FILELIST=$(ECO_SRC)/files.f THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  KEPT_CERT=$(abspath $(ECO_EQUIV_KEPT)) sh tools/eqcheck.sh
