# CELL MODELS
# Zero-delay models of every kit cell. The generator also writes a bench for the flops and clock gates, which must
# pass on both simulators before any netlist uses the models.
CELLS_DIR := build/cells
CELL_MODELS := $(CELLS_DIR)/asap7_cells.v
CELL_BENCH_JOBS := $(shell echo $$(( $(THREADS) < 4 ? $(THREADS) : 4 )))

.PHONY: cell_models test_cell_models scan_shift test_scan_shift

define run_cell_bench
	iverilog -g2012 -s asap7_cells_check -o $(2)/check.vvp $(CELLS_DIR)/asap7_cells_check.v $(1) \
	  > $(2)/check_icarus.log 2>&1 || (cat $(2)/check_icarus.log; exit 1)
	timeout 60 vvp -n $(2)/check.vvp >> $(2)/check_icarus.log 2>&1
	verilator --binary --timing -j $(CELL_BENCH_JOBS) -Mdir $(2)/verilator --top-module asap7_cells_check \
	  $(CELLS_DIR)/asap7_cells_check.v $(1) > $(2)/check_verilator.log 2>&1 || (tail -20 $(2)/check_verilator.log; exit 1)
	timeout 60 $(2)/verilator/Vasap7_cells_check >> $(2)/check_verilator.log 2>&1
	grep -h '^CELL CHECK' $(2)/check_icarus.log $(2)/check_verilator.log
endef

cell_models: $(CELL_MODELS)

$(CELL_MODELS): scripts/cell_models.tcl flow/kit.tcl
	mkdir -p $(CELLS_DIR)
	yosys -q -l $(CELLS_DIR)/cell_models.log -c scripts/cell_models.tcl
	$(call run_cell_bench,$@,$(CELLS_DIR))
	grep -q '^CELL CHECK PASS' $(CELLS_DIR)/check_icarus.log
	grep -q '^CELL CHECK PASS' $(CELLS_DIR)/check_verilator.log

CELL_CASES ?= $(CELLS_DIR)/cases

# The bench must reject models whose clock gates ignore the test pin, on both simulators.
test_cell_models: $(CELL_MODELS)
	rm -rf $(CELL_CASES)
	mkdir -p $(CELL_CASES)
	sed -f tests/cases/scan_cells_gate_without_test_pin.sed $(CELL_MODELS) > $(CELL_CASES)/asap7_cells.v
	! cmp -s $(CELL_MODELS) $(CELL_CASES)/asap7_cells.v
	$(call run_cell_bench,$(CELL_CASES)/asap7_cells.v,$(CELL_CASES))
	grep -q '^CELL CHECK FAIL' $(CELL_CASES)/check_icarus.log
	grep -q '^CELL CHECK FAIL' $(CELL_CASES)/check_verilator.log
	grep -q '^CELL FAIL ICGx1_ASAP7_75t_L is 0, expected 1 (CLK 1 D . SE 1 SI . ENA 0' $(CELL_CASES)/check_icarus.log
	grep -q '^CELL FAIL ICGx1_ASAP7_75t_L is 0, expected 1 (CLK 1 D . SE 1 SI . ENA 0' $(CELL_CASES)/check_verilator.log
	@echo "cell model check rejects scan_cells_gate_without_test_pin"

# SCAN SHIFT
# The chains are traced in the netlist, then shifted with scan_en and test_mode high and both clocks at 10 ns.
GATELEVEL_DIR ?= build/gatelevel
SCAN_SHIFT_SIMULATOR ?= verilator
SCAN_SHIFT_JOBS := $(shell echo $$(( $(THREADS) < 4 ? $(THREADS) : 4 )))
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --cells $(CELL_MODELS) --bench tests/scan_shift_tb.sv \
  --models $(sort $(wildcard $(MODELS_DIR)/*.sv)) --simulator $(SCAN_SHIFT_SIMULATOR) --jobs $(SCAN_SHIFT_JOBS)

scan_shift: $(CELL_MODELS)
	mkdir -p $(GATELEVEL_DIR)/$(notdir $(FINAL))
	$(SCAN_SHIFT) --netlist $(FINAL).v --work $(GATELEVEL_DIR)/$(notdir $(FINAL)) \
	  | tee $(GATELEVEL_DIR)/$(notdir $(FINAL))/scan_shift.txt

# The check must reject a copy of the netlist with one SI pin tied low, in the trace, and one with one SE pin tied
# low, in the simulation. Only the check's own failure counts, with exit status 1.
SCAN_CASES := $(GATELEVEL_DIR)/cases

test_scan_shift: $(CELL_MODELS)
	mkdir -p $(SCAN_CASES)
	bash tests/cases/scan_si_tied_low.sh $(FINAL).v $(SCAN_CASES)/scan_si_tied_low.v
	$(SCAN_SHIFT) --netlist $(SCAN_CASES)/scan_si_tied_low.v --work $(SCAN_CASES)/scan_si_tied_low \
	  > $(SCAN_CASES)/scan_si_tied_low.txt; status=$$?; grep '^SCAN_SHIFT' $(SCAN_CASES)/scan_si_tied_low.txt; \
	  test $$status -eq 1
	grep -q "^SCAN_SHIFT FAIL chain trace: chain [0-7]: SI of .* is tied to a constant (1'b0)" \
	  $(SCAN_CASES)/scan_si_tied_low.txt
	bash tests/cases/scan_se_tied_low.sh $(FINAL).v $(SCAN_CASES)/scan_se_tied_low.v
	$(SCAN_SHIFT) --netlist $(SCAN_CASES)/scan_se_tied_low.v --work $(SCAN_CASES)/scan_se_tied_low \
	  > $(SCAN_CASES)/scan_se_tied_low.txt; status=$$?; grep '^chain\|^SCAN_SHIFT' $(SCAN_CASES)/scan_se_tied_low.txt; \
	  test $$status -eq 1
	grep -c '^chain [0-7] .* FAIL .* bits after the flush differ' $(SCAN_CASES)/scan_se_tied_low.txt | grep -qx 1
	grep -qx 'SCAN_SHIFT FAIL 1 of 8 chains' $(SCAN_CASES)/scan_se_tied_low.txt
	@echo "scan_shift rejects scan_si_tied_low and scan_se_tied_low"
