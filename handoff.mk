# Hand-off views of the final layout: release 1.1, the syndrome weight ECO

HANDOFF_RESULTS ?= $(ECO_RESULTS)
HANDOFF_CLOCK_REPORT ?= $(ECO_CLOCK_DIR)/clock_6_final.txt
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow:SS fast:FF

.PHONY: handoff

# Each corner's views are written in a session of its own, since with both
# corners loaded the fast view would get the slow clock-to-output delays.
# They are timed with scan_en free, so that they carry its arcs for the
# top's shift mode beside the functional ones, and without the ports'
# driving cells, which the top replaces with its own.
handoff: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_CLOCK_REPORT) flow/handoff.tcl \
    flow/libraries.tcl
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@cp constraints/func.sdc constraints/shift.sdc constraints/interface.sdc $(HANDOFF_DIR)/
	@{ grep -v -e '^source .*interface.sdc' -e '^#' -e set_case_analysis constraints/func.sdc; \
	  grep -v set_driving_cell constraints/interface.sdc; } > $(HANDOFF_DIR)/views.sdc
	@first=1; for entry in $(HANDOFF_CORNERS); do \
	  view=$${entry%%:*}; corner=$${entry##*:}; \
	  echo "hand-off views at the $$view corner"; \
	  env ODB=$(abspath $<) SDC=$(abspath $(HANDOFF_DIR))/views.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    CORNER=$$corner VIEW_NAME=ldpc_decoder_$$view OUT=$(abspath $(HANDOFF_DIR)) LAYOUT_VIEWS=$$first \
	    $(LAYOUT_SCRIPT) -threads $(THREADS) flow/handoff.tcl > $(HANDOFF_DIR)/$$view.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$$view.log; exit 1; }; \
	  first=0; \
	done
	@cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/ldpc_decoder.gds
	@cp $(HANDOFF_CLOCK_REPORT) $(HANDOFF_DIR)/clock_report.txt
	@ls -l $(HANDOFF_DIR)

# Views read as the top level reads them, against sign-off's port slack on the same layout
SIGNOFF_REPORT ?= $(BUILD)/signoff/$(DESIGN)_eco/report.json
CHECK_VIEWS_BAD := $(BUILD)/check_views_bad

.PHONY: check-views check-views-bad

check-views:
	$(PYTHON) scripts/check_views.py --views $(HANDOFF_DIR) --signoff $(SIGNOFF_REPORT)

# The check must fail on the bad case, for each reason that the case holds
check-views-bad:
	@rm -rf $(CHECK_VIEWS_BAD) && mkdir -p $(CHECK_VIEWS_BAD)/views
	@cp tests/cases/bad_views.lef $(CHECK_VIEWS_BAD)/views/$(DESIGN).lef
	@cp tests/cases/bad_views_slow.lib $(CHECK_VIEWS_BAD)/views/$(DESIGN)_slow.lib
	$(PYTHON) scripts/check_views.py --views $(CHECK_VIEWS_BAD)/views > $(CHECK_VIEWS_BAD)/report.txt; test $$? -eq 1
	@cat $(CHECK_VIEWS_BAD)/report.txt
	@for reason in "lef pins: in_valid on east" "lef obstructions: .*M3 0.0%" "slow lib arcs: .*in_valid hold" \
	  "fast lib: unreadable" "netlist: unreadable" "clock report: unreadable" "sdc func.sdc: missing"; do \
	  grep -q "^FAIL $$reason" $(CHECK_VIEWS_BAD)/report.txt || { echo "missed: $$reason"; exit 1; }; done
	@echo "check-views-bad: the check failed on the bad case, as it must"
