# Verification targets

BENCH_MODELS := $(wildcard rtl/models/*.v) tb/models/ICGx2_ASAP7_75t_L.v
BENCH_FILES := $(BENCH_MODELS) tb/ldpc_decoder_tb.sv
BENCH_DIR := $(BUILD)/bench
BENCH_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('design.json'))['bench']['plusargs']))")
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: model-test cases bench xcheck xcheck-bad signoff-rtl clock-report-ungated

# Reference model
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# Testbench on the RTL, every run of design.json
$(BENCH_DIR)/obj/bench: $(RTL_FILES) $(BENCH_FILES) $(FILELIST)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(DESIGN)_tb -j $(THREADS) \
	  --Mdir $(BENCH_DIR)/obj -o bench -f $(FILELIST) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -30 $(BENCH_DIR)/build.log; exit 1)

# Run and log names leave out a case folder that the runs name
bench: $(BENCH_DIR)/obj/bench
	@failed=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$args | sed 's/ +case_dir=[^ ]*//'); \
	  log=$(BENCH_DIR)/$$(echo $$name | tr -d '+' | tr ' =' '__').log; \
	  $(BENCH_DIR)/obj/bench $$args +period_ns=1 > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "pass  $$name"; else echo "FAIL  $$name: $$last"; failed=1; fi; \
	done; exit $$failed

# Four-state run: no control output unknown after reset
XCHECK_RUN ?= +test=reset
XCHECK_BAD_PATCH := tests/cases/xcheck_unreset_output.patch

xcheck:
	@mkdir -p $(BUILD)/xcheck
	@echo "four-state run $(XCHECK_RUN) on the RTL"
	@$(FOUR_STATE_SIM) -f $(FILELIST) $(BENCH_FILES) --top $(DESIGN)_tb $(XCHECK_RUN) +period_ns=1 \
	  > $(BUILD)/xcheck/run.log 2>&1; status=$$?; tail -n 3 $(BUILD)/xcheck/run.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(BUILD)/xcheck/run.log)" = "BENCH PASS" ]

# The same run on a copy of the RTL with one output register left without reset must fail
xcheck-bad:
	@rm -rf $(BUILD)/xcheck-bad && mkdir -p $(BUILD)/xcheck-bad
	@cp -r rtl $(BUILD)/xcheck-bad/rtl
	@patch -s -d $(BUILD)/xcheck-bad -p1 < $(XCHECK_BAD_PATCH)
	@sed 's@^rtl/@$(BUILD)/xcheck-bad/rtl/@' $(FILELIST) > $(BUILD)/xcheck-bad/files.f
	@if $(MAKE) --no-print-directory xcheck FILELIST=$(BUILD)/xcheck-bad/files.f BUILD=$(BUILD)/xcheck-bad \
	  BENCH_MODELS="$(BENCH_MODELS)" > $(BUILD)/xcheck-bad/make.log 2>&1; then \
	  echo "FAIL  the four-state run passed on $(XCHECK_BAD_PATCH)"; exit 1; \
	else echo "pass  the four-state run fails on $(XCHECK_BAD_PATCH)"; fi

# Sign-off checks that need only the sources
signoff-rtl:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff-rtl

# The 1.2 GHz grade's bench runs at its own period, on the same sources
SIGNOFF_CONFIG_1200 := signoff/$(DESIGN)_1200.toml
CI_SIGNOFF_CHECKS_1200 ?= lock,design,bench

.PHONY: signoff-rtl-1200 bench-bad

signoff-rtl-1200:
	signoff run $(SIGNOFF_CONFIG_1200) --only $(CI_SIGNOFF_CHECKS_1200) --out $(BUILD)/signoff-rtl-1200

# The compact derivative runs the 1.0 GHz grade's bench on the same sources,
# so its configuration and lock are what it adds
SIGNOFF_CONFIG_COMPACT := signoff/$(DESIGN)_compact.toml
CI_SIGNOFF_CHECKS_COMPACT ?= lock,design

.PHONY: signoff-rtl-compact

signoff-rtl-compact:
	signoff run $(SIGNOFF_CONFIG_COMPACT) --only $(CI_SIGNOFF_CHECKS_COMPACT) --out $(BUILD)/signoff-rtl-compact

# Each deliberately wrong design must fail its run of the bench, with an error
# of the kind that the design breaks, not a crash or a time-out. A bad design
# is a patch to the RTL, the run that must catch it and the error's pattern:
# the weight queue run on a weight; the back-pressure run, whose frames of
# weight 286 and 288 leave from both output registers, on a high-error flag;
# the length run, whose case ends with hard-read frames, on a frame's data or
# status. The design's own assertions are left off, so that what catches the
# design is the bench.
BAD_DESIGNS := \
  tests/cases/single_weight.patch:+test=weight_queue:weight \
  tests/cases/held_weight.patch:+test=weight_queue:weight \
  tests/cases/uncleared_weight.patch:+test=weight_queue:weight \
  tests/cases/flag_stuck.patch:+test=backpressure:flag \
  tests/cases/flag_290.patch:+test=backpressure:flag \
  tests/cases/flag_held_side.patch:+test=backpressure:flag \
  tests/cases/zero_sum_decides_0.patch:+test=length:frame

# Then the back-pressure run on the workload case, whose weights are all below
# 288, must fail on the correct design for want of a flagged status beat
# pushed while out_ready was low.
UNFLAGGED_RUN := +test=backpressure +case=workload

bench-bad: $(BENCH_DIR)/obj/bench
	@failed=0; for entry in $(BAD_DESIGNS); do \
	  bad=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; kind=$${rest#*:}; \
	  case $$kind in \
	    weight) pattern='frame [0-9]+ weight [0-9]+, expected';; \
	    flag) pattern='frame [0-9]+ high-error flag [01], expected';; \
	    *) pattern='frame [0-9]+ (status|data beat)';; \
	  esac; \
	  dir=$(BUILD)/bench-bad/$$(basename $$bad .patch); \
	  rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/rtl; \
	  patch -s -d $$dir -p1 < $$bad || exit 1; \
	  sed "s@^rtl/@$$dir/rtl/@" $(FILELIST) > $$dir/files.f; \
	  echo "build the bench on $$bad"; \
	  $(MAKE) --no-print-directory $$dir/obj/bench FILELIST=$$dir/files.f BENCH_DIR=$$dir || exit 1; \
	  $$dir/obj/bench $$run +period_ns=1 +verilator+noassert > $$dir/run.log 2>&1; \
	  last=$$(grep -v '^- ' $$dir/run.log | tail -n 1); \
	  caught=$$(grep -m 1 -E "^ERROR cycle [0-9]+: $$pattern" $$dir/run.log); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "FAIL  $$run passed on $$bad"; failed=1; \
	  elif [ -z "$$caught" ]; then echo "FAIL  $$run failed on $$bad, but not as it must: $$last"; failed=1; \
	  else echo "pass  $$run fails on $$bad: $$caught"; fi; \
	done; \
	log=$(BUILD)/bench-bad/unflagged_backpressure.log; \
	$(BENCH_DIR)/obj/bench $(UNFLAGGED_RUN) +period_ns=1 > $$log 2>&1; \
	caught=$$(grep -m 1 'no status beat with the high-error flag' $$log); \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "FAIL  the back-pressure run passed on the workload case"; failed=1; \
	elif [ -z "$$caught" ]; then \
	  echo "FAIL  the back-pressure run failed on the workload case, but not on its skid count: $$(tail -n 1 $$log)"; \
	  failed=1; \
	else echo "pass  the back-pressure run fails on the workload case: $$caught"; fi; \
	exit $$failed

# Scan shift simulation on the layout netlist
include scan.mk

# The clock report must fail with memory latencies far from the model's
clock-report-bad: $(RESULTS)/6_final.odb flow/clock_report.tcl flow/clock_common.tcl
	@mkdir -p $(BUILD)/clock-report-bad
	@if env ODB=$< SDC=$(abspath $(FLOW_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(BUILD)/clock-report-bad/report.txt \
	  FLOW_SOURCE=$(abspath flow) PARASITICS=placement MACRO_LATENCY_TCL=$(abspath tests/cases/bad_macro_latency.tcl) \
	  $(LAYOUT_SCRIPT) -threads $(THREADS) flow/clock_report.tcl > $(BUILD)/clock-report-bad/run.log 2>&1; then \
	  echo "FAIL  the clock report passed with tests/cases/bad_macro_latency.tcl"; exit 1; \
	else grep -c FAIL $(BUILD)/clock-report-bad/report.txt | sed 's/^/pass  the clock report fails on the bad latencies: /'; fi

# The clock report must fail on memory clock pins that bypass their gates: a
# copy of the layout with each tap buffer fed from its gate's tree net
clock-report-ungated: $(RESULTS)/6_final.odb flow/clock_report.tcl tests/cases/ungate_memory_clocks.tcl
	@mkdir -p $(BUILD)/clock-report-ungated
	@env ODB=$< OUT=$(abspath $(BUILD)/clock-report-ungated/ungated.odb) \
	  $(LAYOUT_SCRIPT) tests/cases/ungate_memory_clocks.tcl > $(BUILD)/clock-report-ungated/ungate.log 2>&1 \
	  || { tail -5 $(BUILD)/clock-report-ungated/ungate.log; exit 1; }
	@grep "^ungate:" $(BUILD)/clock-report-ungated/ungate.log
	@if env ODB=$(abspath $(BUILD)/clock-report-ungated/ungated.odb) SDC=$(abspath $(FLOW_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT=$(BUILD)/clock-report-ungated/report.txt FLOW_SOURCE=$(abspath flow) PARASITICS=placement \
	  MACRO_LATENCY_TCL=$(CLOCK_DIR)/macro_latency.tcl \
	  $(LAYOUT_SCRIPT) -threads $(THREADS) flow/clock_report.tcl > $(BUILD)/clock-report-ungated/run.log 2>&1; then \
	  echo "FAIL  the clock report passed with the memory clocks around their gates"; exit 1; fi
	@failed=$$(sed -n '/^Memory clock gates/,/^Each memory/p' $(BUILD)/clock-report-ungated/report.txt | grep -c 'FAIL$$'); \
	  [ "$$failed" = 34 ] || { echo "FAIL  the gate table failed $$failed memory pins, not 34"; exit 1; }; \
	  echo "pass  the clock report fails all 34 memory clock pins around their gates"
