# Syndrome weight ECO on the release 1.0 layout

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources

# Patched copy of the sources, the bench and the cases
eco-sources: $(ECO_SRC)/files.f

$(ECO_STAMPS)/sources.sha: $(ECO_PATCHES) $(FILELIST) $(RTL_FILES) $(wildcard rtl/models/*.v tb/*.sv tb/models/*.v) \
    $(shell find tests/cases -type f 2>/dev/null) FORCE
	$(call update_stamp)

$(ECO_SRC)/files.f: $(ECO_STAMPS)/sources.sha
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do echo "patch $$patch"; patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	sed 's@^rtl/@$(ECO_SRC)/rtl/@' $(FILELIST) > $@

# Bench runs of the ECO design on the patched RTL, bench and cases
ECO_DESIGN := eco/design.json
ECO_CASES := $(ECO_SRC)/tests/cases
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_FILES := $(BENCH_MODELS) $(ECO_SRC)/tb/$(DESIGN)_tb.sv
ECO_BENCH_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('$(ECO_DESIGN)'))['bench']['plusargs']))")

.PHONY: eco-bench eco-xcheck eco-bench-bad

# The release's bench targets, on the patched sources, bench and cases. They
# take a copy of the file list, since the list of the patched copy has a rule
# of its own, which the inner make would run with the wrong list.
ECO_BENCH_MAKE = $(MAKE) --no-print-directory BENCH_FILES="$(ECO_BENCH_FILES)"

eco-bench: $(ECO_SRC)/files.f
	@mkdir -p $(ECO_BENCH_DIR)
	@cp -p $(ECO_SRC)/files.f $(ECO_BENCH_DIR)/files.f
	@$(ECO_BENCH_MAKE) bench FILELIST=$(ECO_BENCH_DIR)/files.f BENCH_DIR=$(ECO_BENCH_DIR) BENCH_RUNS="$(ECO_BENCH_RUNS)"

# Four-state reset run on the patched RTL
eco-xcheck: $(ECO_SRC)/files.f
	@$(MAKE) --no-print-directory xcheck FILELIST=$(ECO_SRC)/files.f BUILD=$(ECO_DIR) \
	  BENCH_FILES="$(ECO_BENCH_FILES)" XCHECK_RUN="+test=reset +case_dir=$(ECO_CASES)"

# The weight queue run must fail, on a weight, on each deliberately wrong design
ECO_BAD_PATCHES := tests/cases/eco_single_weight.patch tests/cases/eco_held_weight.patch \
  tests/cases/eco_uncleared_weight.patch
ECO_BAD_RUN := +test=weight_queue +case_dir=$(ECO_CASES)

eco-bench-bad: $(ECO_SRC)/files.f
	@failed=0; for bad in $(ECO_BAD_PATCHES); do \
	  dir=$(ECO_DIR)/bad/$$(basename $$bad .patch); \
	  rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/rtl; \
	  patch -s -d $$dir -p1 < eco/rtl.patch && patch -s -d $$dir -p1 < $$bad || exit 1; \
	  sed "s@^rtl/@$$dir/rtl/@" $(FILELIST) > $$dir/files.f; \
	  echo "build the bench on eco/rtl.patch and $$bad"; \
	  $(ECO_BENCH_MAKE) $$dir/obj/bench FILELIST=$$dir/files.f BENCH_DIR=$$dir || exit 1; \
	  $$dir/obj/bench $(ECO_BAD_RUN) +period_ns=1 > $$dir/run.log 2>&1; \
	  last=$$(grep -v '^- ' $$dir/run.log | tail -n 1); \
	  caught=$$(grep -m 1 -E '^ERROR .*frame [0-9]+ weight [0-9]+, expected' $$dir/run.log); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "FAIL  the weight queue run passed on $$bad"; failed=1; \
	  elif [ -z "$$caught" ]; then echo "FAIL  the weight queue run failed on $$bad, but not on a weight: $$last"; failed=1; \
	  else echo "pass  the weight queue run fails on $$bad: $$caught"; fi; \
	done; exit $$failed
