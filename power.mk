# Idle power

# The routed layout of LAYOUT, or the results folder of another build
IDLE_RESULTS ?= $(RESULTS)
IDLE_DIR ?= $(BUILD)/idle_power$(LAYOUT_SUFFIX)
IDLE_NETLIST := $(IDLE_DIR)/6_final.v
IDLE_BENCH := scripts/idle_power_tb.sv
IDLE_VCD := $(IDLE_DIR)/window.vcd
IDLE_CYCLES ?= 2000
IDLE_LIMIT_MW ?= 30
IDLE_PERIOD_NS ?= 1.0
IDLE_THREADS ?= 4

.PHONY: idle-power

# Write the final netlist on every run, from whichever results folder is named
$(IDLE_NETLIST): FORCE
	@mkdir -p $(dir $@)
	@test -f $(IDLE_RESULTS)/6_final.odb || { echo "idle-power: no 6_final.odb in $(IDLE_RESULTS)"; exit 1; }
	@echo "idle-power: writing the netlist of $(IDLE_RESULTS)/6_final.odb"
	@env ODB=$(IDLE_RESULTS)/6_final.odb NETLIST=$(abspath $@).new \
	  $(LAYOUT_SCRIPT) flow/write_netlist.tcl > $(IDLE_DIR)/write_netlist.log 2>&1 \
	  && mv $@.new $@ || { tail -5 $(IDLE_DIR)/write_netlist.log; exit 1; }

# Simulate reset, one configuration packet and the planner, then dump the idle
# window alone; the power engine reads that window with the final parasitics
idle-power: $(IDLE_NETLIST) $(SCAN_CELLS) $(IDLE_BENCH) flow/idle_power.tcl flow/libraries.tcl
	@for file in 6_final.def 6_final.spef; do \
	  test -f $(IDLE_RESULTS)/$$file || { echo "idle-power: no $$file in $(IDLE_RESULTS)"; exit 1; }; done
	@rm -f $(IDLE_VCD) $(IDLE_DIR)/power.txt
	@printf '%s\n' $(SCAN_CELLS) $(SCAN_MEMORIES) $(IDLE_NETLIST) $(IDLE_BENCH) > $(IDLE_DIR)/sim.f
	@echo "idle-power: simulating the netlist through a configuration packet and $(IDLE_CYCLES) idle cycles"
	@$(GATE_SIM) -f $(IDLE_DIR)/sim.f --top idle_power_tb +vcd=$(abspath $(IDLE_VCD)) +idle_cycles=$(IDLE_CYCLES) +period_ns=$(IDLE_PERIOD_NS) \
	  > $(IDLE_DIR)/sim.log 2>&1; status=$$?; \
	  grep -E "^(planner done|window|BENCH)" $(IDLE_DIR)/sim.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(IDLE_DIR)/sim.log)" = "BENCH PASS" ] && [ -s $(IDLE_VCD) ] \
	  || { tail -n 20 $(IDLE_DIR)/sim.log; echo "idle-power: FAIL, the simulation did not finish its window"; exit 1; }
	@echo "idle-power: power of the window"
	@env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SOURCE=$(abspath flow) RESULTS_DIR=$(abspath $(IDLE_RESULTS)) \
	  VCD=$(abspath $(IDLE_VCD)) VCD_SCOPE=idle_power_tb/dut REPORT=$(abspath $(IDLE_DIR)/power.txt) \
	  CYCLES=$(IDLE_CYCLES) PERIOD_NS=$(IDLE_PERIOD_NS) LIMIT_MW=$(IDLE_LIMIT_MW) \
	  openroad -exit -no_splash -threads $(IDLE_THREADS) flow/idle_power.tcl > $(IDLE_DIR)/power.log 2>&1; \
	  status=$$?; \
	  if [ -s $(IDLE_DIR)/power.txt ]; then cat $(IDLE_DIR)/power.txt; else tail -n 20 $(IDLE_DIR)/power.log; fi; \
	  [ $$status -eq 0 ] && tail -n 1 $(IDLE_DIR)/power.txt | grep -q "^idle power: PASS" \
	  || { echo "idle-power: FAIL (exit $$status), see $(IDLE_DIR)/power.log"; exit 1; }
