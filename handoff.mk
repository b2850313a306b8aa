# Hand-off views of the final layout

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow:SS fast:FF

.PHONY: handoff

# Each corner's views are written in a session of its own, since with both
# corners loaded the fast view would get the slow clock-to-output delays.
handoff: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(CLOCK_DIR)/clock_6_final.txt flow/handoff.tcl flow/libraries.tcl
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@cp constraints/func.sdc constraints/shift.sdc constraints/interface.sdc $(HANDOFF_DIR)/
	@{ grep -v '^source .*interface.sdc' constraints/func.sdc; grep -v set_driving_cell constraints/interface.sdc; } \
	  > $(HANDOFF_DIR)/func_views.sdc
	@first=1; for entry in $(HANDOFF_CORNERS); do \
	  view=$${entry%%:*}; corner=$${entry##*:}; \
	  echo "hand-off views at the $$view corner"; \
	  env ODB=$(abspath $<) SDC=$(abspath $(HANDOFF_DIR))/func_views.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    CORNER=$$corner VIEW_NAME=ldpc_decoder_$$view OUT=$(abspath $(HANDOFF_DIR)) LAYOUT_VIEWS=$$first \
	    $(LAYOUT_SCRIPT) -threads $(THREADS) flow/handoff.tcl > $(HANDOFF_DIR)/$$view.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$$view.log; exit 1; }; \
	  first=0; \
	done
	@cp $(RESULTS)/6_final.gds $(HANDOFF_DIR)/ldpc_decoder.gds
	@cp $(CLOCK_DIR)/clock_6_final.txt $(HANDOFF_DIR)/clock_report.txt
	@ls -l $(HANDOFF_DIR)
