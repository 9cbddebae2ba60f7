# IDLE-TO-FULL POWER RATIO
# Each bench run is simulated twice on the final netlist in zero delay, first to find its measurement window and
# then to trace that window only.
POWER_DIR ?= build/power/$(notdir $(FINAL))
POWER_CELLS ?= build/cells/asap7_cells.v
POWER_CELL_TARGET ?= cell_models
POWER_LIMIT := 15
POWER_MIN_VCD_PINS := 90
POWER_PERIOD_NS := 0.8889
POWER_RUNS := idle workload
POWER_SIM_DIR ?= $(POWER_DIR)/sim
POWER_SIM := $(POWER_SIM_DIR)/Vmesite_tlm_tb
POWER_SIM_JOBS := $(shell echo $$(( $(THREADS) < 4 ? $(THREADS) : 4 )))
POWER_BENCH := $(RTL_DIR)/tlm_pkg.sv $(sort $(wildcard $(MODELS_DIR)/*.sv)) $(TB_DIR)/tlm_ref_model.sv $(TB_DIR)/mesite_tlm_tb.sv
POWER_DRIVER := scripts/power_ratio_driver.cpp scripts/power_ratio.vlt
POWER_ANALYSIS := scripts/power_ratio.tcl flow/kit.tcl constraints/func.sdc

.PHONY: power_ratio test_power_ratio

power_ratio: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)_power.log)
	$(PYTHON) scripts/power_ratio.py judge $(POWER_DIR) --build-log $(POWER_SIM_DIR).log --limit $(POWER_LIMIT) --min-vcd-pins $(POWER_MIN_VCD_PINS) \
	  --names "$(FINAL).v with $(FINAL).spef, cells $(POWER_CELLS)" | tee $(POWER_DIR)/power_ratio.txt

# INPUT CHECKSUMS
# The final views are checked here rather than made, so this target never starts the flow. A netlist without its
# parasitics stops the check.
$(POWER_SIM_DIR).sum: FORCE | $(POWER_CELL_TARGET)
	@mkdir -p $(POWER_DIR) $(dir $(POWER_SIM_DIR))
	@for file in $(FINAL).v $(FINAL).spef $(POWER_CELLS); do \
	  test -s $$file || { echo "POWER_RATIO FAIL $$file is missing"; exit 1; }; \
	done
	@md5sum $(FINAL).v $(POWER_CELLS) $(POWER_BENCH) $(wildcard $(TB_DIR)/*.svh) $(POWER_DRIVER) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DIR)/analysis.sum: $(POWER_SIM_DIR).sum FORCE
	@md5sum $(FINAL).v $(FINAL).spef $(POWER_ANALYSIS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SIMULATION MODEL
$(POWER_SIM): $(POWER_SIM_DIR).sum
	rm -rf $(POWER_SIM_DIR)
	$(TIMED) timeout 3600 verilator --cc --exe --build -j $(POWER_SIM_JOBS) --timing --trace-vcd --trace-underscore --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --top-module mesite_tlm_tb -I$(TB_DIR) --Mdir $(POWER_SIM_DIR) -o Vmesite_tlm_tb \
	  $(POWER_DRIVER) $(filter $(RTL_DIR)/%,$(POWER_BENCH)) $(POWER_CELLS) $(filter $(MODELS_DIR)/%,$(POWER_BENCH)) $(FINAL).v \
	  $(filter $(TB_DIR)/%,$(POWER_BENCH)) > $(POWER_SIM_DIR).log 2>&1 \
	  || { tail -20 $(POWER_SIM_DIR).log; echo "POWER_RATIO FAIL simulation model did not build"; exit 1; }
	tail -1 $(POWER_SIM_DIR).log

# WINDOWS AND TRACES
$(POWER_RUNS:%=$(POWER_DIR)/%_window.log): $(POWER_DIR)/%_window.log: $(POWER_SIM)
	$(TIMED) timeout 1800 $(POWER_SIM) +test=$* +period_ns=$(POWER_PERIOD_NS) > $@ 2>&1 \
	  || { tail -20 $@; echo "POWER_RATIO FAIL $* simulation stopped"; exit 1; }

$(POWER_RUNS:%=$(POWER_DIR)/%.vcd): $(POWER_DIR)/%.vcd: $(POWER_DIR)/%_window.log
	window=$$($(PYTHON) scripts/power_ratio.py window $* $<) || { echo "$$window"; exit 1; }; \
	set -- $$window; \
	$(TIMED) timeout 1800 $(POWER_SIM) +test=$* +period_ns=$(POWER_PERIOD_NS) \
	  +power_vcd=$@ +power_start_ns=$$1 +power_end_ns=$$2 > $(POWER_DIR)/$*_trace.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/$*_trace.log; echo "POWER_RATIO FAIL $* traced simulation stopped"; exit 1; }
	test -s $@ || { echo "POWER_RATIO FAIL $* run left no trace"; exit 1; }

# ANALYSIS
$(POWER_RUNS:%=$(POWER_DIR)/%_power.log): $(POWER_DIR)/%_power.log: $(POWER_DIR)/%.vcd $(POWER_DIR)/analysis.sum
	BUILD_DIR=$(POWER_DIR) POWER_NETLIST=$(FINAL).v POWER_SPEF=$(FINAL).spef POWER_VCD=$< POWER_SCOPE=mesite_tlm_tb/dut \
	  $(TIMED) timeout 3600 sta -no_splash -exit scripts/power_ratio.tcl > $@ 2>&1 \
	  || { tail -20 $@; echo "POWER_RATIO FAIL $* analysis stopped"; exit 1; }

# FAILING CASES
# The check must stop a netlist that comes without parasitics, and must reject an idle run that carries the
# workload's activity. The second case reruns the analysis on a copy of the traces with the idle one replaced.
POWER_CASES := $(POWER_DIR)/cases

test_power_ratio: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)_power.log)
	rm -rf $(POWER_CASES)
	mkdir -p $(POWER_CASES)/no_parasitics
	ln -s $(abspath $(FINAL).v) $(POWER_CASES)/no_parasitics/final.v
	! $(MAKE) --no-print-directory power_ratio FINAL=$(POWER_CASES)/no_parasitics/final \
	  POWER_DIR=$(POWER_CASES)/no_parasitics/run > $(POWER_CASES)/no_parasitics.txt 2>&1
	grep '^POWER_RATIO' $(POWER_CASES)/no_parasitics.txt
	grep -qx 'POWER_RATIO FAIL $(POWER_CASES)/no_parasitics/final.spef is missing' $(POWER_CASES)/no_parasitics.txt
	sh tests/cases/power_idle_is_workload.sh $(POWER_DIR) $(POWER_CASES)/idle_is_workload
	! $(MAKE) --no-print-directory power_ratio POWER_DIR=$(POWER_CASES)/idle_is_workload POWER_SIM_DIR=$(POWER_SIM_DIR) \
	  > $(POWER_CASES)/idle_is_workload.txt 2>&1
	grep '^POWER_RATIO' $(POWER_CASES)/idle_is_workload.txt
	grep -qx 'POWER_RATIO FAIL ratio 100.00% exceeds $(POWER_LIMIT)%' $(POWER_CASES)/idle_is_workload.txt
	@echo "power_ratio rejects no_parasitics and idle_is_workload"
