# ldpc_decoder build

DESIGN := ldpc_decoder
FILELIST ?= rtl/files.f
BUILD := build
PYTHON ?= python3

# Layouts: release 2.0's, built at 0.833 ns for both grades, and the compact
# derivative's, built at 1.0 ns in the narrower slot. Each has its own
# synthesis, outline, flow settings and sign-off configurations.
LAYOUT ?= release
ifeq ($(LAYOUT),release)
LAYOUT_SUFFIX :=
SYNTH_SDC := constraints/func_1200.sdc
FLOW_SDC := constraints/flow.sdc
LAYOUT_CONFIG := flow/config.mk
OUTLINE := flow/outline.json
# Starting utilization band of the floorplan check: 0.53 within 0.015
FLOORPLAN_UTILIZATION := 0.515 0.545
PLAN ?= spread
SIGNOFF_CONFIGS := signoff/$(DESIGN).toml signoff/$(DESIGN)_1200.toml
# Hand-off: cell name, grades with their functional constraints, and the
# sign-off report of each grade that the views are read against
HANDOFF_CELL := $(DESIGN)
HANDOFF_GRADES := 1000:func.sdc 1200:func_1200.sdc
SIGNOFF_REPORTS ?= 1000=$(BUILD)/signoff/$(DESIGN)/report.json 1200=$(BUILD)/signoff/$(DESIGN)_1200/report.json
else ifeq ($(LAYOUT),compact)
LAYOUT_SUFFIX := _compact
SYNTH_SDC := constraints/func.sdc
FLOW_SDC := constraints/flow_compact.sdc
LAYOUT_CONFIG := flow/config_compact.mk
OUTLINE := flow/outline_compact.json
# The slot is planned at 0.65; the outline is fixed, so a netlist a little
# smaller than planned gives a little less
FLOORPLAN_UTILIZATION := 0.60 0.665
PLAN ?= checks-west
SIGNOFF_CONFIGS := signoff/$(DESIGN)_compact.toml
# The views carry a cell name of their own, so that a top can hold both
# layouts; the RTL and the layout keep ldpc_decoder
HANDOFF_CELL := $(DESIGN)_compact
HANDOFF_GRADES := 1000:func.sdc
SIGNOFF_REPORTS ?= 1000=$(BUILD)/signoff/$(DESIGN)_compact/report.json
else
$(error LAYOUT is release or compact, not $(LAYOUT))
endif
SYNTH_DIR := $(BUILD)/synth$(LAYOUT_SUFFIX)
STAMPS := $(BUILD)/stamps$(LAYOUT_SUFFIX)
LAYOUT_DIR := $(abspath $(BUILD)/layout$(LAYOUT_SUFFIX))
RESULTS := $(LAYOUT_DIR)/results/asap7/$(DESIGN)/base
LAYOUT_STAMPS := $(LAYOUT_DIR)/stamps

include tools/tools.mk

RTL_FILES := $(foreach file,$(shell sed -e 's@//.*@@' -e 's@#.*@@' $(FILELIST) 2>/dev/null),\
  $(if $(wildcard $(file)),$(file),$(dir $(FILELIST))$(file)))
MEMORY_LEFS := $(foreach memory,fakeregfile_64x64 fakeram_256x64 fakeram7_2048x39,$(PLATFORM_DIR)/lef/$(memory).lef)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: all synth floorplan place cts grt route final gds clock-report stage-report check-cells \
  check-cells-bad check-final-floorplan clock-report-bad signoff place-timing compare-floorplan ci-flow equivalence equivalence-keep equivalence-bad early check-floorplan \
  check-floorplan-bad picture clean-layout scan-hold-report FORCE
all: place

# A stamp holds the checksums of a step's inputs and changes only with their
# content, so a step reruns when an input changes and not when it is touched.
define update_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

# Synthesis
synth: $(SYNTH_DIR)/$(DESIGN).v

$(STAMPS)/synth.sha: $(FILELIST) $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk FORCE
	$(call update_stamp)

$(SYNTH_DIR)/$(DESIGN).v: $(STAMPS)/synth.sha
	@echo "synthesis: $(words $(RTL_FILES)) files from $(FILELIST)"
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true
	$(PYTHON) scripts/unit_area.py --netlist $@ --lef $(CELL_LEFS) $(MEMORY_LEFS) > $(SYNTH_DIR)/reports/units.txt
	$(PYTHON) scripts/unit_area.py --depth 2 --netlist $@ --lef $(CELL_LEFS) $(MEMORY_LEFS) > $(SYNTH_DIR)/reports/units_2.txt
	@cat $(SYNTH_DIR)/reports/units.txt

# Floorplan: outline and memories from the generator, then grid and taps
floorplan: $(RESULTS)/2_floorplan.odb

$(LAYOUT_DIR)/floorplan/floorplan.tcl: $(SYNTH_DIR)/$(DESIGN).v flow/floorplan.py $(OUTLINE) FORCE
	@mkdir -p $(dir $@)
	$(PYTHON) flow/floorplan.py --netlist $< --plan $(PLAN) --lef $(CELL_LEFS) $(MEMORY_LEFS) --outline $(OUTLINE) \
	  --tcl $@ --make $(dir $@)floorplan.mk --summary $(dir $@)floorplan.json

$(LAYOUT_STAMPS)/floorplan.sha: $(SYNTH_DIR)/$(DESIGN).v $(LAYOUT_DIR)/floorplan/floorplan.tcl $(LAYOUT_CONFIG) \
    flow/post_floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(FLOW_SDC) constraints/flow_scan.sdc tools/tools.mk FORCE
	$(call update_stamp,$(LAYOUT_DIR)/floorplan/floorplan.mk)

$(RESULTS)/2_floorplan.odb: $(LAYOUT_STAMPS)/floorplan.sha
	@echo "floorplan: plan $(PLAN)"
	rm -rf $(RESULTS)/[12]_* $(RESULTS)/2_*.tcl
	@mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/$(DESIGN).v $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(FLOW_SDC))" > $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc floorplan

# Placement: global placement, scan stitching, repair, detailed placement
place: $(RESULTS)/3_place.odb

$(LAYOUT_STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/scan_common.tcl flow/spare_cells.tcl \
    $(LAYOUT_CONFIG) FORCE
	$(call update_stamp)

$(RESULTS)/3_place.odb: $(LAYOUT_STAMPS)/place.sha
	rm -f $(RESULTS)/3_*
	$(LAYOUT_FLOW) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc place

# Clock tree: trunk, tree, memory taps, then repair against the tree
CLOCK_DIR := $(LAYOUT_DIR)/clock
cts: $(RESULTS)/4_cts.odb

$(CLOCK_DIR)/macro_latency.tcl: scripts/macro_latency.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/macro_latency.py --platform $(PLATFORM_DIR) --json $(CLOCK_DIR)/macro_latency.json --tcl $@

$(LAYOUT_STAMPS)/cts.sha: $(RESULTS)/3_place.odb $(CLOCK_DIR)/macro_latency.tcl flow/cts_trunk.tcl \
    flow/cts_finish.tcl flow/scan_order.tcl flow/scan_common.tcl flow/clock_common.tcl $(LAYOUT_CONFIG) $(FLOW_SDC) \
    constraints/interface.sdc FORCE
	$(call update_stamp)

$(RESULTS)/4_cts.odb: $(LAYOUT_STAMPS)/cts.sha
	rm -f $(RESULTS)/4_*
	$(LAYOUT_FLOW) do-cts

# Global route with repair, then detailed route, antenna repair and fill cells
grt: $(RESULTS)/5_1_grt.odb

$(LAYOUT_STAMPS)/grt.sha: $(RESULTS)/4_cts.odb $(LAYOUT_CONFIG) FORCE
	$(call update_stamp)

$(RESULTS)/5_1_grt.odb: $(LAYOUT_STAMPS)/grt.sha
	rm -f $(RESULTS)/5_1_*
	$(LAYOUT_FLOW) do-5_1_grt

route: $(RESULTS)/5_route.odb

$(LAYOUT_STAMPS)/route.sha: $(RESULTS)/5_1_grt.odb FORCE
	$(call update_stamp)

$(RESULTS)/5_route.odb: $(LAYOUT_STAMPS)/route.sha
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Metal fill, final report and the DEF for sign-off, then the GDS
final: $(RESULTS)/6_final.def

$(LAYOUT_STAMPS)/final.sha: $(RESULTS)/5_route.odb flow/final_rc.tcl FORCE
	$(call update_stamp)

$(RESULTS)/6_final.def: $(LAYOUT_STAMPS)/final.sha
	rm -f $(RESULTS)/6_*
	$(LAYOUT_FLOW) do-finish

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(LAYOUT_FLOW) do-gds

# Setup timing at the slow corner after global and after detailed placement
TIMING := $(LAYOUT_DIR)/timing
place-timing: $(TIMING)/3_3_place_gp.txt $(TIMING)/3_place.txt
	@for report in $^; do echo "== $$report"; grep -E "^(wns|tns|worst)" $$report; \
	  sed -n '/^register to register/,/^Startpoint/p' $$report | head -8; done

$(TIMING)/%.txt: $(RESULTS)/%.odb flow/report_timing.tcl flow/libraries.tcl
	@mkdir -p $(TIMING)
	env ODB=$< SDC=$(abspath $(SYNTH_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) PATHS=30 \
	  $(LAYOUT_SCRIPT) -threads $(THREADS) flow/report_timing.tcl > $@

# Floorplan figures at global placement, for the comparison of plans
compare-floorplan: $(RESULTS)/3_3_place_gp.odb
	@mkdir -p $(TIMING)
	env ODB=$< SDC=$(abspath $(SYNTH_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) CONGESTION=$(TIMING)/congestion.rpt \
	  $(LAYOUT_SCRIPT) -threads $(THREADS) flow/compare_floorplan.tcl > $(TIMING)/compare_$(PLAN).txt
	@grep -E "^figure|^Total" $(TIMING)/compare_$(PLAN).txt

# Placed design as DEF, for the checks and the picture
$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb
	env ODB=$< DEF=$@ $(LAYOUT_SCRIPT) flow/write_def.tcl

# CI: flow through global placement, with its checks
ci-flow: $(RESULTS)/3_3_place_gp.odb
	env ODB=$< SDC=$(abspath $(SYNTH_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_SCRIPT) flow/ci_checks.tcl

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/scan_common.tcl
	rm -f $(RESULTS)/3_* $(RESULTS)/[4-6]_*
	$(LAYOUT_FLOW) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc $@

# Equivalence of the placed netlist, spare cells included, to the RTL. The layout's kept
# certificate is replayed first; a search runs only where the checker does
# not accept it, and a passing search leaves a new certificate beside its
# report, which equivalence-keep takes into the repository.
EQUIV_DIR := $(BUILD)/equivalence$(LAYOUT_SUFFIX)
EQUIV_BAD_DIR := $(BUILD)/equivalence_bad$(LAYOUT_SUFFIX)

equivalence: $(RESULTS)/3_place.v
	$(EQUIV_CHECK) $< $(SYNTH_DIR)/stages $(EQUIV_DIR)

equivalence-keep:
	test -f $(EQUIV_DIR)/certificate.tar.xz
	cp $(EQUIV_DIR)/certificate.tar.xz $(EQUIV_KEPT)
	cp $(EQUIV_DIR)/certificate.md5 $(basename $(basename $(EQUIV_KEPT))).md5

# The kept certificate must not pass a changed netlist: the first two-input
# AND gate of the placed netlist becomes an OR gate, and the replay, with no
# search after it, must end without a pass and say that the checker did not
# accept the certificate, with the checker's refusal (exit 2) and not a
# crash, a refused job or a missing file
equivalence-bad: $(RESULTS)/3_place.v
	test -f $(EQUIV_KEPT)
	@rm -rf $(EQUIV_BAD_DIR) && mkdir -p $(EQUIV_BAD_DIR)
	sed '0,/AND2x2_ASAP7_75t_L /s//OR2x2_ASAP7_75t_L /' $< > $(EQUIV_BAD_DIR)/net.v
	! cmp -s $< $(EQUIV_BAD_DIR)/net.v
	env EQUIV_SEARCH=0 $(EQUIV_CHECK) $(EQUIV_BAD_DIR)/net.v $(SYNTH_DIR)/stages $(EQUIV_BAD_DIR)/work \
	  > $(EQUIV_BAD_DIR)/report.txt 2>&1; test $$? -ne 0
	grep -q "the kept certificate was not accepted (exit 2)" $(EQUIV_BAD_DIR)/report.txt
	@echo "equivalence-bad: the kept certificate did not pass the changed netlist, as it must"

$(RESULTS)/3_3_place_gp.v $(RESULTS)/3_place.v: $(RESULTS)/%.v: $(RESULTS)/%.odb
	env ODB=$< NETLIST=$@ $(LAYOUT_SCRIPT) flow/write_netlist.tcl

# Floorplan and scan targets
check-floorplan: $(RESULTS)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --summary $(LAYOUT_DIR)/floorplan/floorplan.json \
	  --config $(LAYOUT_CONFIG) --outline $(OUTLINE) --utilization $(FLOORPLAN_UTILIZATION)

# The check must fail on the layout's bad case, for every reason that the
# case holds, and on an outline of the frozen one's shape but not its size
check-floorplan-bad:
	@mkdir -p $(BUILD)
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/bad_floorplan$(LAYOUT_SUFFIX).def \
	  --summary tests/cases/bad_floorplan$(LAYOUT_SUFFIX).json --config tests/cases/bad_config$(LAYOUT_SUFFIX).mk \
	  --outline $(OUTLINE) --utilization $(FLOORPLAN_UTILIZATION) \
	  > $(BUILD)/check_floorplan_bad$(LAYOUT_SUFFIX).txt; test $$? -eq 1
	@cat $(BUILD)/check_floorplan_bad$(LAYOUT_SUFFIX).txt
	@for check in outline utilization memories halos keep-outs orientation "channel memories" "check-state memories" \
	    "pin sides" "frozen pins" "routing layers" "power-only layers" "scan flops" "scan chains"; do \
	  grep -q "^FAIL $$check:" $(BUILD)/check_floorplan_bad$(LAYOUT_SUFFIX).txt || \
	    { echo "missed: $$check"; exit 1; }; done
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/moved_outline$(LAYOUT_SUFFIX).def \
	  --summary tests/cases/bad_floorplan$(LAYOUT_SUFFIX).json --config tests/cases/bad_config$(LAYOUT_SUFFIX).mk \
	  --outline $(OUTLINE) --utilization $(FLOORPLAN_UTILIZATION) \
	  > $(BUILD)/check_floorplan_moved$(LAYOUT_SUFFIX).txt; test $$? -eq 1
	@grep "^FAIL outline:" $(BUILD)/check_floorplan_moved$(LAYOUT_SUFFIX).txt || \
	  { echo "missed: an outline of the frozen shape off its size"; exit 1; }
	@echo "check-floorplan-bad: the check failed on the $(LAYOUT) layout's bad case and moved outline, as it must"

# Sign-off's early checks on the placed design, for each configuration of the
# layout. The runs read the same DEF and write their own folders, so they run
# side by side; each log is printed whole once all have ended, and any
# failure fails the target
early: $(RESULTS)/3_place.def
	@mkdir -p $(BUILD)
	@status=0; pids=""; for config in $(SIGNOFF_CONFIGS); do \
	  signoff run $$config --early $< > $(BUILD)/early_$$(basename $$config .toml).log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(SIGNOFF_CONFIGS); do cat $(BUILD)/early_$$(basename $$config .toml).log; done; \
	exit $$status

clean-layout:
	rm -rf $(LAYOUT_DIR)

# Timing, area and cell mix of the clock tree stage and the routed design
stage-report: $(TIMING)/4_cts.txt

$(TIMING)/4_cts.txt: $(RESULTS)/4_cts.odb flow/report_stage.tcl flow/stage_corners.tcl flow/libraries.tcl
	@mkdir -p $(TIMING)
	env ODB=$< SDC=$(abspath $(FLOW_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=placement \
	  $(LAYOUT_SCRIPT) -threads $(THREADS) flow/report_stage.tcl > $@

# Hold buffers on scan paths and the clock leaves of the flops that they join
scan-hold-report: $(TIMING)/scan_hold.txt

$(TIMING)/scan_hold.txt: $(RESULTS)/6_final.odb flow/scan_hold_report.tcl
	@mkdir -p $(TIMING)
	env ODB=$< $(LAYOUT_SCRIPT) flow/scan_hold_report.tcl > $@
	@sed -n '/^scan hold report/,$$p' $@

# Clock report: arrivals at the memory clock pins, insertion, skew at the
# flops, memory pins against their flops, port registers, latencies used
clock-report: $(CLOCK_DIR)/clock_6_final.txt

$(CLOCK_DIR)/clock_%.txt: $(RESULTS)/%.odb flow/clock_report.tcl flow/stage_corners.tcl flow/libraries.tcl flow/clock_common.tcl $(CLOCK_DIR)/macro_latency.tcl
	env ODB=$< SDC=$(abspath $(FLOW_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$@ FLOW_SOURCE=$(abspath flow) \
	  PARASITICS=$(if $(filter 6_final,$*),extraction,placement) MACRO_LATENCY_TCL=$(CLOCK_DIR)/macro_latency.tcl \
	  $(LAYOUT_SCRIPT) -threads $(THREADS) flow/clock_report.tcl > $(CLOCK_DIR)/clock_$*.log

# Verification
include verify.mk

# Idle power of the routed layout
include power.mk

# Spare cell groups: their check and map
include spares.mk

# Hand-off views of the routed layout, for both grades
include handoff.mk

# Hold-buffer share and Vt mix of the final layout, and the floorplan and
# scan targets held again after routing
STD_LEFS := $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

check-cells: $(RESULTS)/6_final.def
	$(PYTHON) scripts/check_cells.py --def $< --lef $(STD_LEFS)

check-final-floorplan: $(RESULTS)/6_final.def
	$(PYTHON) scripts/check_floorplan.py --def $< --summary $(LAYOUT_DIR)/floorplan/floorplan.json \
	  --config $(LAYOUT_CONFIG) --outline $(OUTLINE) --utilization $(FLOORPLAN_UTILIZATION)

# The check must fail on the layout's bad case, for both of its reasons
check-cells-bad:
	@mkdir -p $(BUILD)
	$(PYTHON) scripts/check_cells.py --def tests/cases/bad_cells$(LAYOUT_SUFFIX).def --lef $(STD_LEFS) \
	  > $(BUILD)/check_cells_bad$(LAYOUT_SUFFIX).txt; test $$? -eq 1
	@cat $(BUILD)/check_cells_bad$(LAYOUT_SUFFIX).txt
	@for check in "hold buffers" "vt mix"; do \
	  grep -q "^FAIL $$check:" $(BUILD)/check_cells_bad$(LAYOUT_SUFFIX).txt || { echo "missed: $$check"; exit 1; }; done
	@echo "check-cells-bad: the check failed on the $(LAYOUT) layout's bad case, as it must"

# Both layouts, built side by side, to GDS, each with its log in build/.
# They run as two background jobs rather than under make -j, because the
# flow's own make file does not build its floorplan in parallel.
.PHONY: layouts layout-release layout-compact signoff-layout
layouts:
	@mkdir -p $(BUILD)
	@echo "layouts: release and compact side by side, logs in $(BUILD)/layout_release.log and layout_compact.log"
	@$(MAKE) --no-print-directory -j1 LAYOUT=release final gds > $(BUILD)/layout_release.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory -j1 LAYOUT=compact final gds > $(BUILD)/layout_compact.log 2>&1 & compact=$$!; \
	status=0; \
	wait $$release || { tail -20 $(BUILD)/layout_release.log; echo "layouts: release failed"; status=1; }; \
	wait $$compact || { tail -20 $(BUILD)/layout_compact.log; echo "layouts: compact failed"; status=1; }; \
	exit $$status

layout-release layout-compact: layout-%:
	$(MAKE) --no-print-directory -j1 LAYOUT=$* final gds

# Whole sign-off: both layouts rebuilt, each configuration signed off one at
# a time, then the project's own checks of the targets that sign-off does not
# measure, on each layout. All of them run before it fails.
# SIGNOFF_FLAGS=--release adds the release bars.
SIGNOFF_FLAGS ?=
signoff: layouts
	@status=0; \
	for layout in release compact; do \
	  $(MAKE) --no-print-directory LAYOUT=$$layout signoff-layout || status=1; \
	done; \
	exit $$status

# One layout's sign-off configurations and own checks. Those read the layout
# alone, whose clock tree and cells serve every grade on it, so they run once.
signoff-layout: $(RESULTS)/6_final.def $(RESULTS)/6_final.gds
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run $$config -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	for check in check-cells check-final-floorplan clock-report scan-sim xcheck idle-power check-spares \
	    check-spares-bad; do \
	  if $(MAKE) --no-print-directory $$check; then echo "PASS  $$check ($(LAYOUT))"; \
	  else echo "FAIL  $$check ($(LAYOUT))"; status=1; fi; \
	done; \
	exit $$status

# Cells of the routed layout coloured by unit, memories labelled by role;
# PICTURE_RUN names the run that built the layout
PICTURE_RUN ?= layout-$(shell git rev-parse --short HEAD)
PICTURE := runs/floorplan$(LAYOUT_SUFFIX).png
picture: $(PICTURE)

$(PICTURE): $(RESULTS)/6_final.def scripts/floorplan_picture.py
	$(PYTHON) scripts/floorplan_picture.py --def $< --lef $(CELL_LEFS) $(MEMORY_LEFS) --run $(PICTURE_RUN) \
	  --title $(HANDOFF_CELL) --png $@
