# Hand-off views of the routed layout at its speed grades

HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_CLOCK_REPORT ?= $(CLOCK_DIR)/clock_6_final.txt
HANDOFF_SPARE_RECORD ?=
HANDOFF_DIR := $(BUILD)/handoff$(LAYOUT_SUFFIX)
HANDOFF_CORNERS := slow:SS fast:FF
HANDOFF_SDC := $(addprefix constraints/,$(sort $(foreach entry,$(HANDOFF_GRADES),$(lastword $(subst :, ,$(entry))))) \
  shift.sdc interface.sdc)
HANDOFF_SPEFS = $(foreach entry,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_CELL)_$(firstword $(subst :, ,$(entry))).spef)

.PHONY: handoff

# One layout, so one GDS, LEF, netlist and SPEF per corner serve every grade
# on it, and each grade gets its own Liberty views and constraint folder
# sdc_GRADE.
# Each Liberty view is written in a session of its own, since with both
# corners loaded the fast view would get the slow clock-to-output delays.
# They are timed with scan_en free, so that they carry its arcs for the
# top's shift mode beside the functional ones, and without the ports'
# driving cells, which the top replaces with its own. The first grade's
# sessions extract the SPEF of each corner and the second grade's read it.
# Every view carries the cell name HANDOFF_CELL: the Liberty views get it
# from the timing model's writer, and the GDS, LEF, netlist and SPEF, which
# name the layout's own cell, are renamed once the sessions are done.
handoff: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_CLOCK_REPORT) flow/handoff.tcl \
    flow/libraries.tcl scripts/spare_map.py $(HANDOFF_SDC)
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@for entry in $(HANDOFF_GRADES); do \
	  folder=$(HANDOFF_DIR)/sdc_$${entry%%:*}; func=constraints/$${entry##*:}; \
	  mkdir -p $$folder && cp constraints/shift.sdc constraints/interface.sdc $$folder/ && cp $$func $$folder/func.sdc; \
	  { grep -v -e '^source .*interface.sdc' -e '^#' -e set_case_analysis $$func; \
	    grep -v set_driving_cell constraints/interface.sdc; } > $$folder/views.sdc; \
	done
	@extract=1; layout=1; for entry in $(HANDOFF_GRADES); do \
	  grade=$${entry%%:*}; \
	  for corner_entry in $(HANDOFF_CORNERS); do \
	    view=$${corner_entry%%:*}; corner=$${corner_entry##*:}; \
	    echo "hand-off views of the $$grade MHz grade at the $$view corner"; \
	    env ODB=$(abspath $<) SDC=$(abspath $(HANDOFF_DIR))/sdc_$$grade/views.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	      CORNER=$$corner VIEW_NAME=$(HANDOFF_CELL)_$${grade}_$$view CELL=$(HANDOFF_CELL) OUT=$(abspath $(HANDOFF_DIR)) \
	      SPEF=$(abspath $(HANDOFF_DIR))/$(HANDOFF_CELL)_$$view.spef EXTRACT=$$extract LAYOUT_VIEWS=$$layout \
	      $(LAYOUT_SCRIPT) -threads $(THREADS) flow/handoff.tcl > $(HANDOFF_DIR)/$${grade}_$$view.log 2>&1 \
	      || { tail -20 $(HANDOFF_DIR)/$${grade}_$$view.log; exit 1; }; \
	    layout=0; \
	  done; \
	  extract=0; \
	done
	@$(PYTHON) scripts/rename_cell.py --old $(DESIGN) --new $(HANDOFF_CELL) \
	  --gds $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/$(HANDOFF_CELL).gds \
	  $(addprefix $(HANDOFF_DIR)/$(HANDOFF_CELL),.lef .v) $(HANDOFF_SPEFS)
	@cp $(HANDOFF_CLOCK_REPORT) $(HANDOFF_DIR)/clock_report.txt
	@$(PYTHON) scripts/spare_map.py --def $(HANDOFF_RESULTS)/6_final.def --lef $(STD_LEFS) \
	  $(if $(HANDOFF_SPARE_RECORD),--record $(HANDOFF_SPARE_RECORD)) --csv $(HANDOFF_DIR)/spare_map.csv
	@ls -lR $(HANDOFF_DIR)

# Views read as the top level reads them, in the layout's own slot and under
# its cell name, each grade against sign-off's port slack of its own
# configuration on the same layout
CHECK_VIEWS = $(PYTHON) scripts/check_views.py --cell $(HANDOFF_CELL) --outline $(OUTLINE) --grades $(HANDOFF_GRADES)
CHECK_VIEWS_BAD := $(BUILD)/check_views_bad$(LAYOUT_SUFFIX)

.PHONY: check-views check-views-bad

check-views:
	$(CHECK_VIEWS) --views $(HANDOFF_DIR) $(patsubst %,--signoff %,$(SIGNOFF_REPORTS))

ifeq ($(LAYOUT),release)
# The check must fail on the bad case, for each reason that the case holds:
# the 1.0 GHz grade is missing, and the 1.2 GHz grade has the 1.0 GHz
# constraints and a slow view of the 1.0 GHz grade
check-views-bad:
	@rm -rf $(CHECK_VIEWS_BAD) && mkdir -p $(CHECK_VIEWS_BAD)/views/sdc_1200
	@cp tests/cases/bad_views.lef $(CHECK_VIEWS_BAD)/views/$(DESIGN).lef
	@cp tests/cases/bad_views_slow.lib $(CHECK_VIEWS_BAD)/views/$(DESIGN)_1200_slow.lib
	@cp constraints/func.sdc constraints/shift.sdc constraints/interface.sdc $(CHECK_VIEWS_BAD)/views/sdc_1200/
	$(CHECK_VIEWS) --views $(CHECK_VIEWS_BAD)/views > $(CHECK_VIEWS_BAD)/report.txt; test $$? -eq 1
	@cat $(CHECK_VIEWS_BAD)/report.txt
	@for reason in "lef pins: in_valid on east" "lef frozen pins: .*out_valid M4" "lef obstructions: .*M3 0.0%" \
	  "1200 slow lib arcs: .*in_valid hold" "1200 slow lib grade: library ldpc_decoder_1000_slow" \
	  "1200 slow lib period: .*above" "1200 fast lib: unreadable" "1200 sdc period: 1000 ps" \
	  "1000 sdc func.sdc: missing" "1000 slow lib: unreadable" "netlist: unreadable" "clock report: unreadable"; do \
	  grep -q "^FAIL $$reason" $(CHECK_VIEWS_BAD)/report.txt || { echo "missed: $$reason"; exit 1; }; done
	@echo "check-views-bad: the check failed on the bad case, as it must"

else ifeq ($(LAYOUT),compact)
# The check must fail on the derivative's bad case, for each reason that the
# case holds: a LEF of the release's size with its east pins at the
# release's x and the layout's own cell in FOREIGN, a slow view whose cell
# and a fast view whose library keep the release's names, a netlist, SPEF
# and GDS of the layout's own cell name, a plain flop in the netlist that is
# not a spare, and a view of the release's name
check-views-bad:
	@rm -rf $(CHECK_VIEWS_BAD) && mkdir -p $(CHECK_VIEWS_BAD)/views
	@cp tests/cases/bad_views_compact.lef $(CHECK_VIEWS_BAD)/views/$(HANDOFF_CELL).lef
	@cp tests/cases/bad_views_compact_slow.lib $(CHECK_VIEWS_BAD)/views/$(HANDOFF_CELL)_1000_slow.lib
	@cp tests/cases/bad_views_compact_fast.lib $(CHECK_VIEWS_BAD)/views/$(HANDOFF_CELL)_1000_fast.lib
	@cp tests/cases/bad_views_compact.v $(CHECK_VIEWS_BAD)/views/$(HANDOFF_CELL).v
	@cp tests/cases/bad_views_compact_slow.spef $(CHECK_VIEWS_BAD)/views/$(HANDOFF_CELL)_slow.spef
	@cp tests/cases/bad_views.lef $(CHECK_VIEWS_BAD)/views/$(DESIGN).lef
	$(PYTHON) tests/cases/bad_views_compact_gds.py $(CHECK_VIEWS_BAD)/views/$(HANDOFF_CELL).gds
	$(CHECK_VIEWS) --views $(CHECK_VIEWS_BAD)/views > $(CHECK_VIEWS_BAD)/report.txt; test $$? -eq 1
	@cat $(CHECK_VIEWS_BAD)/report.txt
	@for reason in "lef cell: MACRO ldpc_decoder_compact, FOREIGN ldpc_decoder " \
	  "lef size: 195.48 x 293.22 um (wanted the frozen 160.92 x 293.22)" "lef frozen pins: .*out_valid M4 at 195.396" \
	  "netlist module: ldpc_decoder, wanted" "netlist scan flops: .* 1 without scan, 1 spare flops" \
	  "gds cell: top cell ldpc_decoder, wanted" \
	  "slow spef design: \*DESIGN ldpc_decoder, wanted" "fast spef: unreadable" "views named: .* ldpc_decoder.lef" \
	  "1000 slow lib: unreadable: no cell ldpc_decoder_compact (cells: ldpc_decoder)" \
	  "1000 fast lib grade: library ldpc_decoder_1000_fast, wanted ldpc_decoder_compact_1000_fast"; do \
	  grep -q "^FAIL $$reason" $(CHECK_VIEWS_BAD)/report.txt || { echo "missed: $$reason"; exit 1; }; done
	@echo "check-views-bad: the check failed on the compact layout's bad case, as it must"
endif
