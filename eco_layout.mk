# Functional ECO: synthesis of the patched sources, then the scripted stage
# on the routed database, the final report and the GDS. The ECO's sign-off
# configuration, signoff/$(DESIGN)_eco.toml, lists its frozen exceptions.

include tools/eco_tools.mk

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_LAYOUT_DIR := $(abspath $(ECO_DIR)/layout)
ECO_RESULTS := $(ECO_LAYOUT_DIR)/results/asap7/$(DESIGN)/base
ECO_REPORTS := $(ECO_LAYOUT_DIR)/reports
include flow/eco.mk
ECO_LIBERTY = $(foreach group,SIMPLE AO OA INVBUF,$(foreach vt,LVT SLVT RVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

.PHONY: eco eco-synth

eco: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds

# Synthesis of the patched sources
eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN).v

$(ECO_STAMPS)/synth.sha: $(ECO_STAMPS)/sources.sha $(ECO_SRC)/files.f $(wildcard constraints/*.sdc) \
    tools/synth.tcl tools/eco_tools.mk FORCE
	$(call update_stamp)

$(ECO_SYNTH_DIR)/$(DESIGN).v: $(ECO_STAMPS)/synth.sha
	@mkdir -p $(ECO_SYNTH_DIR)
	$(ECO_SYNTH_COMMAND) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)

# The routed layout's final views come with its DEF
$(RESULTS)/6_final.v $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc: $(RESULTS)/6_final.def

# Database edits: the changed and new registers' cones, against the routed layout
$(ECO_STAMPS)/patch.sha: $(ECO_SYNTH_DIR)/$(DESIGN).v $(RESULTS)/6_final.v scripts/eco_patch.py FORCE
	$(call update_stamp)

$(ECO_LAYOUT_DIR)/edits.tcl: $(ECO_STAMPS)/patch.sha
	@mkdir -p $(ECO_LAYOUT_DIR)
	$(PYTHON) scripts/eco_patch.py --patched $(ECO_SYNTH_DIR)/$(DESIGN).v --routed $(RESULTS)/6_final.v \
	  --lef $(STD_LEFS) $(MEMORY_LEFS) --liberty $(ECO_LIBERTY) --tcl $@ --json $(ECO_LAYOUT_DIR)/patch.json

# The ECO stage on the routed layout: edits, placement, clock, scan, repair, routing, fill
$(ECO_STAMPS)/stage.sha: $(ECO_LAYOUT_DIR)/edits.tcl $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc flow/eco.tcl \
    flow/libraries.tcl $(LAYOUT_CONFIG) flow/eco.mk tools/eco_repair.tcl FORCE
	$(call update_stamp)

$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/stage.sha
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	env FLOW_SOURCE=$(abspath flow) PLATFORM_DIR=$(PLATFORM_DIR) START_ODB=$(RESULTS)/6_final.odb \
	  START_SDC=$(RESULTS)/6_final.sdc ECO_EDITS=$(ECO_LAYOUT_DIR)/edits.tcl OUT_ODB=$@ \
	  OUT_SDC=$(ECO_RESULTS)/5_route.sdc REPORT_DIR=$(ECO_REPORTS) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) \
	  SETUP_MARGIN=$(ECO_SETUP_MARGIN) FILL_CELLS="$(ECO_FILL_CELLS)" ECO_REPAIR_TCL=$(ECO_REPAIR_TCL) \
	  $(LAYOUT_SCRIPT) -threads $(THREADS) flow/eco.tcl > $(ECO_LAYOUT_DIR)/eco.log 2>&1 \
	  || (tail -20 $(ECO_LAYOUT_DIR)/eco.log; exit 1)
	@grep "^eco:" $(ECO_LAYOUT_DIR)/eco.log

# Final report, DEF, netlist and parasitics, then the GDS, as the layout has them
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_route.odb
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_FLOW) do-finish > $(ECO_LAYOUT_DIR)/finish.log 2>&1 || (tail -20 $(ECO_LAYOUT_DIR)/finish.log; exit 1)

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.def

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) do-gds > $(ECO_LAYOUT_DIR)/gds.log 2>&1 || (tail -20 $(ECO_LAYOUT_DIR)/gds.log; exit 1)

# Own checks on the ECO layout, as on the routed layout's
ECO_CLOCK_DIR := $(ECO_LAYOUT_DIR)/clock
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_REPORT := $(BUILD)/signoff/$(DESIGN)_eco/report.json

.PHONY: eco-check-exceptions eco-check-cells eco-check-floorplan eco-clock-report eco-scan-sim eco-signoff \
  eco-check-exceptions-bad

# The configuration's frozen exceptions against the stage's change report,
# and the stage's counts against sign-off's where it has run
eco-check-exceptions: $(ECO_RESULTS)/5_route.odb
	$(PYTHON) scripts/eco_exceptions.py --check --report $(ECO_REPORTS)/eco_changes.txt \
	  --config $(ECO_CONFIG) $(if $(wildcard $(ECO_SIGNOFF_REPORT)),--figures $(ECO_SIGNOFF_REPORT))

eco-check-cells: $(ECO_RESULTS)/6_final.def
	$(PYTHON) scripts/check_cells.py --def $< --lef $(STD_LEFS)

eco-check-floorplan: $(ECO_RESULTS)/6_final.def
	$(PYTHON) scripts/check_floorplan.py --def $< --summary $(LAYOUT_DIR)/floorplan/floorplan.json \
	  --config $(LAYOUT_CONFIG) --outline $(OUTLINE) --utilization $(FLOORPLAN_UTILIZATION)

eco-clock-report: $(ECO_CLOCK_DIR)/clock_6_final.txt

$(ECO_CLOCK_DIR)/clock_6_final.txt: $(ECO_RESULTS)/6_final.def flow/clock_report.tcl flow/stage_corners.tcl \
    flow/libraries.tcl flow/clock_common.tcl $(CLOCK_DIR)/macro_latency.tcl
	@mkdir -p $(ECO_CLOCK_DIR)
	env ODB=$(ECO_RESULTS)/6_final.odb SDC=$(abspath $(FLOW_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$@ \
	  FLOW_SOURCE=$(abspath flow) PARASITICS=extraction MACRO_LATENCY_TCL=$(CLOCK_DIR)/macro_latency.tcl \
	  $(LAYOUT_SCRIPT) -threads $(THREADS) flow/clock_report.tcl > $(ECO_CLOCK_DIR)/clock_6_final.log

eco-scan-sim: $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory scan-sim RESULTS=$(ECO_RESULTS) SCAN_DIR=$(ECO_DIR)/scan_sim SCAN_STAGE=6_final

# Sign-off of the ECO layout, then the project's own checks on it
eco-signoff: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds
	@status=0; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	for check in eco-check-exceptions eco-check-cells eco-check-floorplan eco-clock-report eco-scan-sim; do \
	  if $(MAKE) --no-print-directory $$check; then echo "PASS  $$check"; else echo "FAIL  $$check"; status=1; fi; \
	done; \
	exit $$status

# The exception check must fail on a change report with a removed cell that
# the configuration leaves out, and on sign-off figures that differ from it.
# The configuration is release 1.1's, whose list the case was cut from.
eco-check-exceptions-bad:
	@mkdir -p $(ECO_DIR)
	$(PYTHON) scripts/eco_exceptions.py --check --report tests/cases/eco_changes_unlisted.txt \
	  --config tests/cases/eco_frozen_config.toml --figures tests/cases/eco_signoff_figures_bad.json \
	  > $(ECO_DIR)/check_exceptions_bad.txt; test $$? -eq 1
	@cat $(ECO_DIR)/check_exceptions_bad.txt
	@grep -q "^FAIL exceptions: 1 changes not listed (such as \['u_output._9999_'\])" $(ECO_DIR)/check_exceptions_bad.txt \
	  || { echo "missed: the unlisted cell"; exit 1; }
	@grep -q "^FAIL figures: sign-off counts cells_removed = 84, the ECO stage 86" $(ECO_DIR)/check_exceptions_bad.txt \
	  || { echo "missed: the figures"; exit 1; }
	@echo "eco-check-exceptions-bad: the check failed on both, as it must"
