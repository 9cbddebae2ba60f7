# FINAL LAYOUT CHECKS
# Each check reads the views under $(FINAL) and fails when one is missing, so nothing here rebuilds the layout.
FINAL_CHECKS_DIR ?= build/final_checks
CASES_DIR := $(FINAL_CHECKS_DIR)/cases
HANDOFF_DIR := build/handoff
QUIET_LOG := grep -v '^\[\(INFO\|WARNING\)'

.PHONY: check_skew check_cells test_check_skew test_check_cells handoff test_pin_order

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
# Rev A is the base level and rev B the level with both ECOs. For each, GDS and netlist are the final views as
# written, and the SPEF of the one RC corner goes out once for each library corner. The abstract, the SDC of each
# mode, one Liberty model per corner and the pin order come from sessions of their own. The models are timed from
# a copy of the functional SDC without its set_driving_cell line.
ECO2_FINAL ?= build/mesite_tlm_eco2/9_vt
HANDOFF_WORK := $(FINAL_CHECKS_DIR)/handoff
HANDOFF_REVISIONS := rev_a=$(FINAL) rev_b=$(ECO2_FINAL)
HANDOFF_VIEWS := $(DESIGN).gds $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN).v $(DESIGN)_slow.spef \
  $(DESIGN)_fast.spef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc $(DESIGN)_pins.csv

# $(1) is the revision, $(2) the stem of its final views.
define handoff_revision
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	for step in func shift slow fast; do \
	  HANDOFF_STEP=$$step HANDOFF_STEM=$(2) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_SDC=$(HANDOFF_WORK)/func_model.sdc \
	    BUILD_DIR=$(HANDOFF_WORK)/$(1) $(TIMED) openroad -no_splash -exit scripts/handoff.tcl \
	    > $(HANDOFF_WORK)/$(1)/$$step.log 2>&1 || { $(QUIET_LOG) $(HANDOFF_WORK)/$(1)/$$step.log | tail -20; exit 1; }; \
	  echo "$(1) $$step: $$(tail -1 $(HANDOFF_WORK)/$(1)/$$step.log)"; \
	done
	PIN_ORDER_ODB=$(2).odb PIN_ORDER_CSV=$(HANDOFF_DIR)/$(1)/$(DESIGN)_pins.csv \
	  openroad -no_splash -exit scripts/pin_order.tcl > $(HANDOFF_WORK)/$(1)/pins.log 2>&1; \
	  status=$$?; echo "$(1) pins: $$(tail -1 $(HANDOFF_WORK)/$(1)/pins.log)"; test $$status -eq 0
	cp $(2).gds $(HANDOFF_DIR)/$(1)/$(DESIGN).gds
	cp $(2).v $(HANDOFF_DIR)/$(1)/$(DESIGN).v
	cp $(2).spef $(HANDOFF_DIR)/$(1)/$(DESIGN)_slow.spef
	cp $(2).spef $(HANDOFF_DIR)/$(1)/$(DESIGN)_fast.spef
	for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$(1)/$$view || { echo "handoff: $(1) $$view is missing or empty"; exit 1; }; \
	done
	ls -l $(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_VIEWS))
endef

# Both revisions' views are looked for before anything is written, so a missing one stops the target at once.
handoff:
	for revision in $(HANDOFF_REVISIONS); do \
	  for view in odb gds v spef; do \
	    test -s $${revision#*=}.$$view || { echo "handoff: $${revision%%=*} has no $${revision#*=}.$$view"; exit 1; }; \
	  done; \
	done
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK)
	grep -v '^set_driving_cell ' constraints/func.sdc > $(HANDOFF_WORK)/func_model.sdc
	! grep -q 'set_driving_cell' $(HANDOFF_WORK)/func_model.sdc
	$(call handoff_revision,rev_a,$(FINAL))
	$(call handoff_revision,rev_b,$(ECO2_FINAL))

# PIN ORDER FAILING CASE
# A copy of the final database with one pin moved in from the die edge must fail, and no order may be written.
test_pin_order:
	mkdir -p $(CASES_DIR)
	CASE_SOURCE=$(FINAL).odb CASE_OUTPUT=$(CASES_DIR)/pin_off_edge.odb \
	  openroad -no_splash -exit tests/cases/pin_off_edge.tcl > $(CASES_DIR)/pin_off_edge_case.log 2>&1
	rm -f $(CASES_DIR)/pin_off_edge.csv
	PIN_ORDER_ODB=$(CASES_DIR)/pin_off_edge.odb PIN_ORDER_CSV=$(CASES_DIR)/pin_off_edge.csv \
	  openroad -no_splash -exit scripts/pin_order.tcl > $(CASES_DIR)/pin_off_edge.log 2>&1; \
	  status=$$?; tail -1 $(CASES_DIR)/pin_off_edge.log; test $$status -eq 1
	tail -1 $(CASES_DIR)/pin_off_edge.log | grep -Eqx 'PIN_ORDER FAIL mgmt_out_tdata\[5\] lies off the die edge, at [0-9.]+ [0-9.]+'
	test ! -e $(CASES_DIR)/pin_off_edge.csv
	@echo "pin_order rejects pin_off_edge"
