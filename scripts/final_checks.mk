# FINAL LAYOUT CHECKS
# Each check reads the views under $(FINAL) and fails when one is missing, so nothing here rebuilds the layout.
FINAL_CHECKS_DIR := build/final_checks
CASES_DIR := $(FINAL_CHECKS_DIR)/cases
HANDOFF_DIR := build/handoff
QUIET_LOG := grep -v '^\[\(INFO\|WARNING\)'

.PHONY: check_skew check_cells test_check_skew test_check_cells handoff

check_skew:
	mkdir -p $(FINAL_CHECKS_DIR)
	BUILD_DIR=$(FINAL_CHECKS_DIR) \
	  openroad -no_splash -exit scripts/check_skew.tcl > $(FINAL_CHECKS_DIR)/check_skew.log 2>&1; \
	  status=$$?; $(QUIET_LOG) $(FINAL_CHECKS_DIR)/check_skew.log; test $$status -eq 0
	tail -1 $(FINAL_CHECKS_DIR)/check_skew.log | grep -qx 'CHECK_SKEW PASS'

check_cells:
	mkdir -p $(FINAL_CHECKS_DIR)
	openroad -no_splash -exit scripts/check_cells.tcl > $(FINAL_CHECKS_DIR)/check_cells.log 2>&1; \
	  status=$$?; $(QUIET_LOG) $(FINAL_CHECKS_DIR)/check_cells.log; test $$status -eq 0
	tail -1 $(FINAL_CHECKS_DIR)/check_cells.log | grep -qx 'CHECK_CELLS PASS'

# FAILING CASES
# A damaged copy of the final database must fail with the expected message. The skew case keeps every net, so it
# shares the final SPEF.
test_check_skew:
	mkdir -p $(CASES_DIR)
	CASE_SOURCE=$(FINAL).odb CASE_OUTPUT=$(CASES_DIR)/slow_clock_leaf.odb \
	  openroad -no_splash -exit tests/cases/final_slow_clock_leaf.tcl > $(CASES_DIR)/slow_clock_leaf_case.log 2>&1
	ln -sf $(abspath $(FINAL).spef) $(CASES_DIR)/slow_clock_leaf.spef
	FINAL=$(CASES_DIR)/slow_clock_leaf BUILD_DIR=$(FINAL_CHECKS_DIR) \
	  openroad -no_splash -exit scripts/check_skew.tcl > $(CASES_DIR)/slow_clock_leaf.log 2>&1; \
	  status=$$?; tail -1 $(CASES_DIR)/slow_clock_leaf.log; test $$status -eq 1
	tail -1 $(CASES_DIR)/slow_clock_leaf.log | grep -Eqx \
	  'CHECK_SKEW FAIL core_clk spread [0-9.]+ ps at slow over 80 ps(; core_clk spread [0-9.]+ ps at fast over 80 ps)?'
	@echo "check_skew rejects final_slow_clock_leaf"

test_check_cells:
	mkdir -p $(CASES_DIR)
	for case in slvt_swap core_shrink; do \
	  CASE_SOURCE=$(FINAL).odb CASE_OUTPUT=$(CASES_DIR)/$$case.odb \
	    openroad -no_splash -exit tests/cases/final_$$case.tcl > $(CASES_DIR)/$${case}_case.log 2>&1 || exit 1; \
	  FINAL=$(CASES_DIR)/$$case openroad -no_splash -exit scripts/check_cells.tcl > $(CASES_DIR)/$$case.log 2>&1; \
	  status=$$?; tail -1 $(CASES_DIR)/$$case.log; test $$status -eq 1 || exit 1; \
	done
	tail -1 $(CASES_DIR)/slvt_swap.log | grep -Eqx 'CHECK_CELLS FAIL SLVT share [0-9.]+% over 35%'
	tail -1 $(CASES_DIR)/core_shrink.log | grep -Eq '^CHECK_CELLS FAIL (.*; )?core [0-9.]+ x [0-9.]+ um is not 2:1'
	@echo "check_cells rejects final_slvt_swap and final_core_shrink"

# HAND-OFF VIEWS
# GDS, netlist and SPEF are the final views as written. The abstract, the SDC and one Liberty model per corner come
# from sessions of their own. The models are timed from a copy of the SDC without its set_driving_cell line.
HANDOFF_WORK := $(FINAL_CHECKS_DIR)/handoff
HANDOFF_VIEWS := $(DESIGN).gds $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN).v $(DESIGN).spef \
  $(DESIGN).sdc

handoff: $(FINAL).gds $(FINAL).spef
	for view in odb gds v spef; do \
	  test -s $(FINAL).$$view || { echo "handoff: $(FINAL).$$view is missing or empty"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	grep -v '^set_driving_cell ' constraints/func.sdc > $(HANDOFF_WORK)/func_model.sdc
	! grep -q 'set_driving_cell' $(HANDOFF_WORK)/func_model.sdc
	for step in views slow fast; do \
	  HANDOFF_STEP=$$step HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_WORK)/func_model.sdc BUILD_DIR=$(HANDOFF_WORK) \
	    $(TIMED) openroad -no_splash -exit scripts/handoff.tcl > $(HANDOFF_WORK)/$$step.log 2>&1 \
	    || { $(QUIET_LOG) $(HANDOFF_WORK)/$$step.log | tail -20; exit 1; }; \
	  echo "$$step: $$(tail -1 $(HANDOFF_WORK)/$$step.log)"; \
	done
	cp $(FINAL).gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(FINAL).v $(HANDOFF_DIR)/$(DESIGN).v
	cp $(FINAL).spef $(HANDOFF_DIR)/$(DESIGN).spef
	for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	ls -l $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
