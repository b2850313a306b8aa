# Verification targets

BENCH_MODELS := $(wildcard rtl/models/*.v) tb/models/ICGx2_ASAP7_75t_L.v
BENCH_FILES := $(BENCH_MODELS) tb/ldpc_decoder_tb.sv
BENCH_DIR := $(BUILD)/bench
BENCH_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('design.json'))['bench']['plusargs']))")
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: model-test cases bench xcheck xcheck-bad signoff-rtl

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

# The same of the ECO configuration, on the patched sources, bench and cases
ECO_CI_SIGNOFF_CHECKS ?= lock,design,bench

.PHONY: eco-signoff-rtl

eco-signoff-rtl: eco-sources
	signoff run signoff/$(DESIGN)_eco.toml --only $(ECO_CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff-eco-sources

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
