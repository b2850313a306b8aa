# Release 3.2's metal-only ECO: not included in the build since release 3.3
# (see eco/README.rst); the Makefile of commit 30ef2c3 includes it.
#
# Functional ECO on the routed layout: patched sources

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_MODEL_FILES := $(wildcard model/*.py)
ECO_DOC_FILES := $(wildcard doc/*.rst)

.PHONY: eco-sources

# Patched copy of the sources, the bench, the cases, the model and the
# documents, from the patches in eco/. The model and the documents are copied
# too, since the ECO changes the status word that they describe, and the
# patched model's tests read the patched cases beside them.
eco-sources: $(ECO_SRC)/files.f

$(ECO_STAMPS)/sources.sha: $(ECO_PATCHES) $(FILELIST) $(RTL_FILES) $(wildcard rtl/models/*.v tb/*.sv tb/models/*.v) \
    $(ECO_MODEL_FILES) $(ECO_DOC_FILES) $(shell find tests/cases -type f 2>/dev/null) FORCE
	$(call update_stamp)

$(ECO_SRC)/files.f: $(ECO_STAMPS)/sources.sha
	@test -n "$(ECO_PATCHES)" || { echo "eco-sources: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests $(ECO_SRC)/model $(ECO_SRC)/doc
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	cp $(ECO_MODEL_FILES) $(ECO_SRC)/model/
	cp $(ECO_DOC_FILES) $(ECO_SRC)/doc/
	@for patch in $(ECO_PATCHES); do echo "patch $$patch"; patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	sed 's@^rtl/@$(ECO_SRC)/rtl/@' $(FILELIST) > $@

# Model tests on the patched model and cases, and the case patch against the
# generator as eco/model.patch changes it
.PHONY: eco-model-test eco-cases-check

eco-model-test: $(ECO_SRC)/files.f
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SRC)/model/test_model.py

eco-cases-check:
	PYTHON=$(PYTHON) sh eco/make_cases_patch.sh --check

# Bench runs of the ECO design on the patched RTL, bench and cases
ECO_DESIGN := eco/design.json
ECO_CASES := $(ECO_SRC)/tests/cases
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_FILES := $(BENCH_MODELS) $(ECO_SRC)/tb/$(DESIGN)_tb.sv
ECO_BENCH_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('$(ECO_DESIGN)'))['bench']['plusargs']))" 2>/dev/null)

.PHONY: eco-bench eco-bench-bad

# The release's bench targets, on the patched sources, bench and cases. They
# take a copy of the file list, since the list of the patched copy has a rule
# of its own, which the inner make would run with the wrong list.
ECO_BENCH_MAKE = $(MAKE) --no-print-directory BENCH_FILES="$(ECO_BENCH_FILES)"

eco-bench: $(ECO_SRC)/files.f
	@test -n "$(ECO_BENCH_RUNS)" || { echo "FAIL  no bench run in $(ECO_DESIGN)"; exit 1; }
	@mkdir -p $(ECO_BENCH_DIR)
	@cp -p $(ECO_SRC)/files.f $(ECO_BENCH_DIR)/files.f
	@$(ECO_BENCH_MAKE) bench FILELIST=$(ECO_BENCH_DIR)/files.f BENCH_DIR=$(ECO_BENCH_DIR) BENCH_RUNS="$(ECO_BENCH_RUNS)"

# Every run of the ECO design on each deliberately wrong design, which some run
# must fail. The runs leave the design's own assertions off, so that what
# catches the design is the bench. Then the back-pressure run on the workload
# case, whose weights are all below 288, must fail for want of a flagged status
# beat pushed while out_ready was low.
ECO_BAD_PATCHES := tests/cases/eco_flag_stuck.patch tests/cases/eco_flag_290.patch \
  tests/cases/eco_flag_held_side.patch
ECO_UNFLAGGED_RUN := +test=backpressure +case=workload +case_dir=$(ECO_CASES)

eco-bench-bad: $(ECO_SRC)/files.f
	@test -n "$(ECO_BENCH_RUNS)" || { echo "FAIL  no bench run in $(ECO_DESIGN)"; exit 1; }
	@failed=0; for bad in $(ECO_BAD_PATCHES); do \
	  dir=$(ECO_DIR)/bad/$$(basename $$bad .patch); \
	  rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/rtl; \
	  patch -s -d $$dir -p1 < eco/rtl.patch && patch -s -d $$dir -p1 < $$bad || exit 1; \
	  sed "s@^rtl/@$$dir/rtl/@" $(FILELIST) > $$dir/files.f; \
	  echo "build the bench on eco/rtl.patch and $$bad"; \
	  $(ECO_BENCH_MAKE) $$dir/obj/bench FILELIST=$$dir/files.f BENCH_DIR=$$dir || exit 1; \
	  caught=""; first=""; \
	  for run in $(ECO_BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    name=$$(echo $$args | sed 's/ +case_dir=[^ ]*//'); \
	    log=$$dir/$$(echo $$name | tr -d '+' | tr ' =' '__').log; \
	    $$dir/obj/bench $$args +period_ns=1 +verilator+noassert > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	      caught="$$caught$${caught:+; }$$name"; \
	      [ -n "$$first" ] || first="$$name: $$(grep -m 1 -E '^ERROR|^BENCH FAIL|%Error' $$log || tail -n 1 $$log)"; \
	    fi; \
	  done; \
	  if [ -z "$$caught" ]; then echo "FAIL  every run passed on $$bad"; failed=1; \
	  else echo "pass  $$bad fails in $$caught"; echo "      $$first"; fi; \
	done; \
	mkdir -p $(ECO_BENCH_DIR) && cp -p $(ECO_SRC)/files.f $(ECO_BENCH_DIR)/files.f; \
	$(ECO_BENCH_MAKE) $(ECO_BENCH_DIR)/obj/bench FILELIST=$(ECO_BENCH_DIR)/files.f BENCH_DIR=$(ECO_BENCH_DIR) || exit 1; \
	log=$(ECO_DIR)/bad/unflagged_backpressure.log; \
	$(ECO_BENCH_DIR)/obj/bench $(ECO_UNFLAGGED_RUN) +period_ns=1 > $$log 2>&1; \
	caught=$$(grep -m 1 'no status beat with the high-error flag' $$log); \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "FAIL  the back-pressure run passed on the workload case"; failed=1; \
	elif [ -z "$$caught" ]; then \
	  echo "FAIL  the back-pressure run failed on the workload case, but not on its skid count: $$(tail -n 1 $$log)"; \
	  failed=1; \
	else echo "pass  the back-pressure run fails on the workload case: $$caught"; fi; \
	exit $$failed
