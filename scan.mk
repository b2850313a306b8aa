# Scan shift simulation

SCAN_STAGE ?= $(if $(wildcard $(RESULTS)/6_final.odb),6_final,3_place)
SCAN_DIR := $(BUILD)/scan_sim$(LAYOUT_SUFFIX)
SCAN_NETLIST := $(SCAN_DIR)/$(SCAN_STAGE).v
SCAN_BENCH := tb/scan_shift_tb.sv
SCAN_MEMORIES := $(wildcard rtl/models/*.v)
SCAN_BAD_DIR := $(SCAN_DIR)/bad
SCAN_BAD_CHAIN := 3

.PHONY: scan-sim scan-sim-bad

# The kit ships its cell models for RVT only, so a renamed copy serves each
# other threshold voltage. The copies stay in the build folder.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
SCAN_CELLS := $(foreach vt,R L SL,$(SCAN_DIR)/cells/cells_$(vt).v)

$(SCAN_DIR)/cells/cells_%.v: $(CELL_MODELS)
	@test -n "$(CELL_MODELS)" || { echo "scan-sim: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CELL_MODELS) > $@

# Write the stage's netlist on every run. The database is no prerequisite,
# so that this target never starts a layout stage.
$(SCAN_NETLIST): FORCE
	@mkdir -p $(dir $@)
	@test -f $(RESULTS)/$(SCAN_STAGE).odb || { echo "scan-sim: no $(SCAN_STAGE).odb in $(RESULTS)"; exit 1; }
	@echo "scan-sim: writing the $(SCAN_STAGE) netlist"
	@env ODB=$(RESULTS)/$(SCAN_STAGE).odb NETLIST=$(abspath $@).new \
	  $(LAYOUT_SCRIPT) flow/write_netlist.tcl > $(SCAN_DIR)/write_$(SCAN_STAGE).log 2>&1 \
	  && mv $@.new $@ || { tail -5 $(SCAN_DIR)/write_$(SCAN_STAGE).log; exit 1; }

# Trace the chains of a netlist: $(1) netlist, $(2) output prefix
define trace_chains
	$(PYTHON) scripts/scan_chains.py --netlist $(1) --json $(2).json --plusargs $(2).args
endef

# Shift through every chain: $(1) netlist, $(2) chain plusargs, $(3) log
define shift_chains
	@printf '%s\n' $(SCAN_CELLS) $(SCAN_MEMORIES) $(1) $(SCAN_BENCH) > $(3:.log=.f)
	@echo "scan-sim: shifting through the chains of $(1)"
	@$(GATE_SIM) -f $(3:.log=.f) --top scan_shift_tb -f $(2) > $(3) 2>&1; echo $$? > $(3:.log=.status)
	@grep -E "^(chain [0-9]+: [0-9]+ flops|BENCH)" $(3) || tail -n 20 $(3)
endef

# Chains of the stage's netlist, each shifted and checked
scan-sim: $(SCAN_NETLIST) $(SCAN_CELLS) $(SCAN_BENCH) scripts/scan_chains.py
	$(call trace_chains,$(SCAN_NETLIST),$(SCAN_DIR)/chains)
	$(call shift_chains,$(SCAN_NETLIST),$(SCAN_DIR)/chains.args,$(SCAN_DIR)/run.log)
	@[ "$$(cat $(SCAN_DIR)/run.status)" = 0 ] && [ "$$(tail -n 1 $(SCAN_DIR)/run.log)" = "BENCH PASS" ]

# A copy with two scan inputs of one chain swapped, run against the chains
# of the intact netlist, must fail on that chain alone
scan-sim-bad: $(SCAN_NETLIST) $(SCAN_CELLS) $(SCAN_BENCH) scripts/scan_chains.py tests/cases/break_scan_chain.py
	@mkdir -p $(SCAN_BAD_DIR)
	$(call trace_chains,$(SCAN_NETLIST),$(SCAN_BAD_DIR)/intact) > $(SCAN_BAD_DIR)/intact.txt
	$(PYTHON) tests/cases/break_scan_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_BAD_DIR)/intact.json \
	  --chain $(SCAN_BAD_CHAIN) --out $(SCAN_BAD_DIR)/broken.v
	$(call shift_chains,$(SCAN_BAD_DIR)/broken.v,$(SCAN_BAD_DIR)/intact.args,$(SCAN_BAD_DIR)/run.log)
	@[ "$$(tail -n 1 $(SCAN_BAD_DIR)/run.log)" = "BENCH FAIL" ] || { echo "scan-sim-bad: the shift did not fail"; exit 1; }
	@[ "$$(grep -c ': FAIL$$' $(SCAN_BAD_DIR)/run.log)" = 1 ] && grep -q "^chain $(SCAN_BAD_CHAIN): .*: FAIL$$" $(SCAN_BAD_DIR)/run.log \
	  || { echo "scan-sim-bad: chain $(SCAN_BAD_CHAIN) alone should fail"; exit 1; }
	@echo "scan-sim-bad: the shift failed on the broken chain $(SCAN_BAD_CHAIN), as it must"
	@$(call trace_chains,$(SCAN_BAD_DIR)/broken.v,$(SCAN_BAD_DIR)/broken) > $(SCAN_BAD_DIR)/broken.txt; \
	  status=$$?; grep -E "^FAIL" $(SCAN_BAD_DIR)/broken.txt; [ $$status -eq 1 ] \
	  || { echo "scan-sim-bad: the trace passed on the broken copy"; exit 1; }
	@echo "scan-sim-bad: the trace fails on it too"
