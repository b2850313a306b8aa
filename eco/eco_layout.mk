# Release 3.2's metal-only ECO: not included in the build since release 3.3
# (see eco/README.rst); the Makefile of commit 30ef2c3 includes it.
#
# Metal-only ECO on the routed layout's spare cells: synthesis of the patched
# sources for the comparison, then the scripted stage on the routed database,
# the final report and the GDS. The ECO's sign-off configurations are
# signoff/$(DESIGN)_eco.toml and $(DESIGN)_1200_eco.toml on the release
# layout and $(DESIGN)_compact_eco.toml on the compact one.

include tools/eco_tools.mk

ECO_SYNTH_DIR := $(ECO_DIR)/synth$(LAYOUT_SUFFIX)
ECO_LAYOUT_DIR := $(abspath $(ECO_DIR)/layout$(LAYOUT_SUFFIX))
ECO_RESULTS := $(ECO_LAYOUT_DIR)/results/asap7/$(DESIGN)/base
ECO_STAGE := $(ECO_LAYOUT_DIR)/stage
ECO_RECORD := $(ECO_STAGE)/spares.json
ECO_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(STD_LEFS) $(MEMORY_LEFS)
ECO_ROUTING_LAYERS := $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER,\
  $(name)=$(shell sed -n 's/^export $(name) = //p' flow/config.mk))

.PHONY: eco eco-synth eco-stage

eco: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds

# Synthesis of the patched sources, which sign-off compares the ECO's netlist with
eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN).v

$(ECO_STAMPS)/synth$(LAYOUT_SUFFIX).sha: $(ECO_STAMPS)/sources.sha $(ECO_SRC)/files.f $(wildcard constraints/*.sdc) \
    tools/synth.tcl tools/eco_tools.mk FORCE
	$(call update_stamp)

$(ECO_SYNTH_DIR)/$(DESIGN).v: $(ECO_STAMPS)/synth$(LAYOUT_SUFFIX).sha
	@mkdir -p $(ECO_SYNTH_DIR)
	$(ECO_SYNTH_COMMAND) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)

# The routed layout's final views come with its DEF
$(RESULTS)/6_final.v $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc: $(RESULTS)/6_final.def

# The stage: the change on the spares, the changed nets routed alone in a
# scratch session, and their wiring spliced into the routed layout's DEF
eco-stage: $(ECO_STAGE)/eco.def

$(ECO_STAMPS)/stage$(LAYOUT_SUFFIX).sha: $(RESULTS)/6_final.def $(RESULTS)/6_final.odb flow/eco_spares.tcl \
    flow/eco_route.tcl scripts/eco_splice.py flow/config.mk FORCE
	$(call update_stamp)

$(ECO_STAGE)/eco.def: $(ECO_STAMPS)/stage$(LAYOUT_SUFFIX).sha
	rm -rf $(ECO_STAGE) && mkdir -p $(ECO_STAGE)
	env START_ODB=$(RESULTS)/6_final.odb RECORD=$(ECO_RECORD) CHANGED_NETS=$(ECO_STAGE)/changed_nets.txt \
	  OUT_DEF=$(ECO_STAGE)/edit.def $(LAYOUT_SCRIPT) flow/eco_spares.tcl > $(ECO_STAGE)/edit.log 2>&1 \
	  || (tail -20 $(ECO_STAGE)/edit.log; exit 1)
	@grep "^eco:" $(ECO_STAGE)/edit.log
	env LEFS="$(ECO_LEFS)" EDIT_DEF=$(ECO_STAGE)/edit.def CHANGED_NETS=$(ECO_STAGE)/changed_nets.txt \
	  $(ECO_ROUTING_LAYERS) REPORT_DIR=$(ECO_STAGE) ROUTED_DEF=$(ECO_STAGE)/routed.def \
	  $(LAYOUT_SCRIPT) -threads $(THREADS) flow/eco_route.tcl > $(ECO_STAGE)/route.log 2>&1 \
	  || (tail -20 $(ECO_STAGE)/route.log; exit 1)
	@grep -E "^eco route:|DRT-0199|ANT-000[12]" $(ECO_STAGE)/route.log | sort -u
	$(PYTHON) scripts/eco_splice.py --start $(RESULTS)/6_final.def --edited $(ECO_STAGE)/edit.def \
	  --routed $(ECO_STAGE)/routed.def --changed $(ECO_STAGE)/changed_nets.txt --out $@.new
	mv $@.new $@

# Database of the ECO's layout, then the final report, DEF, netlist and
# parasitics, and the GDS, as the routed layout has them
$(ECO_RESULTS)/5_route.odb: $(ECO_STAGE)/eco.def flow/eco_load.tcl
	rm -rf $(ECO_RESULTS) $(ECO_LAYOUT_DIR)/logs $(ECO_LAYOUT_DIR)/reports
	@mkdir -p $(ECO_RESULTS)
	env LEFS="$(ECO_LEFS)" ECO_DEF=$< OUT_ODB=$@ $(LAYOUT_SCRIPT) flow/eco_load.tcl > $(ECO_STAGE)/load.log 2>&1 \
	  || (tail -20 $(ECO_STAGE)/load.log; exit 1)
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_route.odb
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_FLOW) do-finish > $(ECO_LAYOUT_DIR)/finish.log 2>&1 || (tail -20 $(ECO_LAYOUT_DIR)/finish.log; exit 1)
	$(PYTHON) scripts/eco_splice.py --start $(RESULTS)/6_final.def --final $@ --changed $(ECO_STAGE)/changed_nets.txt

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.def

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) do-gds > $(ECO_LAYOUT_DIR)/gds.log 2>&1 || (tail -20 $(ECO_LAYOUT_DIR)/gds.log; exit 1)

# The splice check must fail when a changed net is missing from the list
eco-splice-bad: $(ECO_RESULTS)/6_final.def
	@mkdir -p $(ECO_DIR)/splice_bad$(LAYOUT_SUFFIX)
	sed 1d $(ECO_STAGE)/changed_nets.txt > $(ECO_DIR)/splice_bad$(LAYOUT_SUFFIX)/changed_nets.txt
	! $(PYTHON) scripts/eco_splice.py --start $(RESULTS)/6_final.def --final $< \
	  --changed $(ECO_DIR)/splice_bad$(LAYOUT_SUFFIX)/changed_nets.txt > $(ECO_DIR)/splice_bad$(LAYOUT_SUFFIX)/check.txt
	@grep -q "^FAIL  $$(head -n 1 $(ECO_STAGE)/changed_nets.txt | cut -d' ' -f1): not on the list" \
	  $(ECO_DIR)/splice_bad$(LAYOUT_SUFFIX)/check.txt || { echo "missed: a changed net left off the list"; exit 1; }
	@echo "eco-splice-bad: the splice check failed with a changed net left off its list, as it must"

# Layers of the ECO's GDS that differ from the routed layout's, which must
# be metal and via layers up to M7 alone
ECO_XOR := $(ECO_LAYOUT_DIR)/gds_xor

eco-gds-xor: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_XOR)
	$(PYTHON) scripts/gds_xor.py --before $(RESULTS)/6_final.gds --after $< --threads $(THREADS) \
	  --csv $(ECO_XOR)/layers.csv > $(ECO_XOR)/xor.txt; status=$$?; cat $(ECO_XOR)/xor.txt; exit $$status

# The XOR must fail on the routed layout's GDS with a box added on the gate layer
eco-gds-xor-bad: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_XOR)
	$(PYTHON) tests/cases/gds_add_shape.py --gds $(RESULTS)/6_final.gds --out $(ECO_XOR)/bad.gds
	! $(PYTHON) scripts/gds_xor.py --before $(RESULTS)/6_final.gds --after $(ECO_XOR)/bad.gds \
	  --threads $(THREADS) > $(ECO_XOR)/bad.txt
	@grep -q "^FAIL  layers outside the metal and via layers up to M7 differ: 7/0 (gate)" $(ECO_XOR)/bad.txt \
	  || { echo "missed: the box on the gate layer"; exit 1; }
	@echo "eco-gds-xor-bad: the XOR failed on a box added to the gate layer, as it must"

# Hand-off views of the ECO layout, with its spare map and the record of
# the spares it used
eco-handoff: $(ECO_RESULTS)/6_final.odb $(ECO_CLOCK_DIR)/clock_6_final.txt
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=$(ECO_RESULTS) \
	  HANDOFF_CLOCK_REPORT=$(ECO_CLOCK_DIR)/clock_6_final.txt HANDOFF_SPARE_RECORD=$(ECO_RECORD)
	cp $(ECO_RECORD) $(BUILD)/handoff$(LAYOUT_SUFFIX)/eco_spares.json

# Equivalence of the ECO layout's netlist to the patched sources, as for the
# placed netlist: the kept certificate, else a search; keeping a passing
# search's certificate; and the replay's failing case on the netlist with
# its first two-input AND gate turned into an OR gate
ECO_EQUIV_DIR := $(ECO_DIR)/equivalence$(LAYOUT_SUFFIX)
ECO_EQUIV_BAD_DIR := $(ECO_DIR)/equivalence_bad$(LAYOUT_SUFFIX)

.PHONY: eco-equivalence eco-equivalence-keep eco-equivalence-bad

eco-equivalence: $(ECO_RESULTS)/6_final.v $(ECO_SYNTH_DIR)/$(DESIGN).v
	$(ECO_EQUIV_CHECK) $< $(ECO_SYNTH_DIR)/stages $(ECO_EQUIV_DIR)

eco-equivalence-keep:
	test -f $(ECO_EQUIV_DIR)/certificate.tar.xz
	cp $(ECO_EQUIV_DIR)/certificate.tar.xz $(ECO_EQUIV_KEPT)
	cp $(ECO_EQUIV_DIR)/certificate.md5 $(basename $(basename $(ECO_EQUIV_KEPT))).md5

eco-equivalence-bad: $(ECO_RESULTS)/6_final.v $(ECO_SYNTH_DIR)/$(DESIGN).v
	test -f $(ECO_EQUIV_KEPT)
	@rm -rf $(ECO_EQUIV_BAD_DIR) && mkdir -p $(ECO_EQUIV_BAD_DIR)
	sed '0,/AND2x2_ASAP7_75t_L /s//OR2x2_ASAP7_75t_L /' $< > $(ECO_EQUIV_BAD_DIR)/net.v
	! cmp -s $< $(ECO_EQUIV_BAD_DIR)/net.v
	env EQUIV_SEARCH=0 $(ECO_EQUIV_CHECK) $(ECO_EQUIV_BAD_DIR)/net.v $(ECO_SYNTH_DIR)/stages $(ECO_EQUIV_BAD_DIR)/work \
	  > $(ECO_EQUIV_BAD_DIR)/report.txt 2>&1; test $$? -ne 0
	grep -q "the kept certificate was not accepted (exit 2)" $(ECO_EQUIV_BAD_DIR)/report.txt
	@echo "eco-equivalence-bad: the kept certificate did not pass the changed netlist, as it must"

# Picture of the ECO layout, with the spares that it used
eco-picture: $(ECO_RESULTS)/6_final.def scripts/floorplan_picture.py
	$(PYTHON) scripts/floorplan_picture.py --def $< --lef $(CELL_LEFS) $(MEMORY_LEFS) --run $(PICTURE_RUN) \
	  --title $(HANDOFF_CELL) --record $(ECO_RECORD) --png $(PICTURE)

# The ECO layout's views read against the ECO configurations' sign-off
eco-check-views:
	$(MAKE) --no-print-directory check-views \
	  SIGNOFF_REPORTS="$(foreach entry,$(SIGNOFF_REPORTS),$(subst /report.json,_eco/report.json,$(entry)))"

# Own checks on the ECO layout, as on the routed layout, with the spares
# held to the ECO's record
ECO_CLOCK_DIR := $(ECO_LAYOUT_DIR)/clock
ECO_CONFIGS := $(patsubst signoff/%.toml,signoff/%_eco.toml,$(SIGNOFF_CONFIGS))

.PHONY: eco-check-cells eco-check-floorplan eco-clock-report eco-scan-sim eco-idle-power eco-check-spares \
  eco-check-spares-bad eco-signoff eco-splice-bad eco-gds-xor eco-gds-xor-bad eco-handoff eco-check-views eco-picture eco-equivalence eco-equivalence-bad \
  eco-equivalence-keep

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
	$(MAKE) --no-print-directory scan-sim RESULTS=$(ECO_RESULTS) SCAN_DIR=$(ECO_DIR)/scan_sim$(LAYOUT_SUFFIX) \
	  SCAN_STAGE=6_final

eco-idle-power: $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory idle-power IDLE_RESULTS=$(ECO_RESULTS) IDLE_DIR=$(ECO_DIR)/idle$(LAYOUT_SUFFIX)

eco-check-spares: $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory check-spares SPARE_DEF=$< SPARE_RECORD=$(ECO_RECORD)

# The spare check must fail on the ECO layout with one used spare left out of
# the record
eco-check-spares-bad: $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory check-spares-record-bad SPARE_DEF=$< SPARE_RECORD=$(ECO_RECORD) \
	  SPARE_RECORD_BAD=$(ECO_DIR)/check_spares_record_bad$(LAYOUT_SUFFIX)

# Sign-off of the ECO layout's configurations, then the project's own checks on it
eco-signoff: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(ECO_SYNTH_DIR)/$(DESIGN).v
	@status=0; \
	for config in $(ECO_CONFIGS); do \
	  signoff run $$config -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	for check in eco-equivalence eco-equivalence-bad eco-check-cells eco-check-floorplan eco-clock-report eco-scan-sim \
	    eco-idle-power eco-check-spares eco-check-spares-bad eco-splice-bad eco-gds-xor eco-gds-xor-bad; do \
	  if $(MAKE) --no-print-directory $$check; then echo "PASS  $$check ($(LAYOUT))"; \
	  else echo "FAIL  $$check ($(LAYOUT))"; status=1; fi; \
	done; \
	exit $$status
