# BENCH ASSERTIONS ON BROKEN COPIES
# Each case patches a copy of the RTL, builds the self-checking bench with tb/mesite_tlm_assertions.sv under
# Verilator and runs one test. The case passes only when that run fails through the named assertion, so a
# build error, a crash or a time-out fails the target too.
BENCH_CHECKS_DIR ?= build/bench_checks
BENCH_CHECK_JOBS := $(shell echo $$(( $(THREADS) < 4 ? $(THREADS) : 4 )))
BENCH_CHECK_FILES := tests/icg_model.sv $(sort $(wildcard $(MODELS_DIR)/*.sv)) $(TB_DIR)/tlm_ref_model.sv \
  $(TB_DIR)/mesite_tlm_tb.sv $(TB_DIR)/mesite_tlm_assertions.sv

# $(1) case name, $(2) patch under tests/cases, $(3) plusargs, $(4) assertion expected in the log. Verilator stops at
# the first failed assertion unless the plusargs raise its error limit.
define bench_check_case
	rm -rf $(BENCH_CHECKS_DIR)/$(1)
	mkdir -p $(BENCH_CHECKS_DIR)/$(1)
	cp -r $(RTL_DIR) $(BENCH_CHECKS_DIR)/$(1)/
	patch -p1 -s -d $(BENCH_CHECKS_DIR)/$(1) < tests/cases/$(2)
	verilator --binary --timing -j $(BENCH_CHECK_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --timescale 1ns/1ps --top-module mesite_tlm_tb -I$(TB_DIR) -Mdir $(BENCH_CHECKS_DIR)/$(1)/obj -o bench \
	  $(addprefix $(BENCH_CHECKS_DIR)/$(1)/,$(RTL_NAMES)) $(BENCH_CHECK_FILES) \
	  > $(BENCH_CHECKS_DIR)/$(1)/build.log 2>&1 || (tail -20 $(BENCH_CHECKS_DIR)/$(1)/build.log; exit 1)
	timeout 120 $(BENCH_CHECKS_DIR)/$(1)/obj/bench $(3) +period_ns=0.8889 > $(BENCH_CHECKS_DIR)/$(1)/run.log 2>&1; \
	  status=$$?; grep -m 3 '$(4)' $(BENCH_CHECKS_DIR)/$(1)/run.log; test $$status -ne 0 -a $$status -ne 124
	grep -q '$(4)' $(BENCH_CHECKS_DIR)/$(1)/run.log
	@echo "$(4) rejects $(2)"
endef

# Every run of the bench, with the assertions, on the RTL as it stands. Sign-off runs the assertions only in
# its coverage and mutant checks, through the extra bench, because its own bench may not bind into the design.
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))' | tr ' ' ',')

.PHONY: bench_assertions

bench_assertions:
	rm -rf $(BENCH_CHECKS_DIR)/clean
	mkdir -p $(BENCH_CHECKS_DIR)/clean
	verilator --binary --timing -j $(BENCH_CHECK_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --timescale 1ns/1ps --top-module mesite_tlm_tb -I$(TB_DIR) -Mdir $(BENCH_CHECKS_DIR)/clean/obj -o bench \
	  $(RTL_FILES) $(BENCH_CHECK_FILES) > $(BENCH_CHECKS_DIR)/clean/build.log 2>&1 \
	  || (tail -20 $(BENCH_CHECKS_DIR)/clean/build.log; exit 1)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_CHECKS_DIR)/clean/$$(echo $$run | tr -d '+' | tr ',=' '__').log; \
	  timeout 120 $(BENCH_CHECKS_DIR)/clean/obj/bench $$(echo $$run | tr ',' ' ') +period_ns=0.8889 > $$log 2>&1; \
	  if [ $$? -eq 0 ] && tail -5 $$log | grep -qx 'BENCH PASS' && ! grep -q '%Error\|BENCH FAIL' $$log; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAIL $$run (see $$log)"; fi; \
	done; \
	echo "bench_assertions: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

.PHONY: test_bench_checks test_gate_test_mode test_bank_read_enable test_gate_work test_read_clear_hold \
  test_bank_waits test_fourstate_qualifiers

test_bench_checks: test_gate_test_mode test_bank_read_enable test_gate_work test_read_clear_hold test_bank_waits

test_gate_test_mode:
	$(call bench_check_case,gate_test_mode,bench_gate_se_tied_low.patch,+test=test_mode,gate_open_in_test_mode)

test_bank_read_enable:
	$(call bench_check_case,bank_read_enable,bench_packet_read_enable_high.patch,+test=random +seed=1 +verilator+error+limit+40,bank_macros_read_together)
	grep -q 'macro_read_only_with_read' $(BENCH_CHECKS_DIR)/bank_read_enable/run.log

test_gate_work:
	$(call bench_check_case,gate_work,bench_gate_enable_extra_term.patch,+test=idle,gate_enable_is_work)

test_read_clear_hold:
	$(call bench_check_case,read_clear_hold,bench_read_clear_hold_removed.patch,+test=snapshot,no_read_clear_with_old_event)

# Both waits are checked only while the bench keeps the traffic rule, which the workload and the idle run do
test_bank_waits:
	$(call bench_check_case,bank_event_wait,bench_bank_event_grant_slowed.patch,+test=workload,head_granted_in_two)
	$(call bench_check_case,bank_management_wait,bench_bank_management_delayed.patch,+test=idle,management_granted_in_two)

# FOUR-STATE QUALIFIERS
# The four-state bench must reject a copy of the RTL whose histogram valid bits have lost their reset. Icarus
# reads an unknown valid bit in an if as false, so only the direct check on the qualifier can see it.
test_fourstate_qualifiers:
	rm -rf $(FOURSTATE_DIR)/qualifier
	mkdir -p $(FOURSTATE_DIR)/qualifier
	cp -r $(RTL_DIR) $(FOURSTATE_DIR)/qualifier/
	patch -p1 -s -d $(FOURSTATE_DIR)/qualifier < tests/cases/fourstate_unreset_word_valid.patch
	iverilog -g2012 -s mesite_tlm_fourstate_tb -o $(FOURSTATE_DIR)/qualifier/fourstate.vvp \
	  $(addprefix $(FOURSTATE_DIR)/qualifier/,$(RTL_NAMES)) $(FOURSTATE_BENCH) \
	  > $(FOURSTATE_DIR)/qualifier/iverilog.log 2>&1 || (cat $(FOURSTATE_DIR)/qualifier/iverilog.log; exit 1)
	timeout 120 vvp -n $(FOURSTATE_DIR)/qualifier/fourstate.vvp > $(FOURSTATE_DIR)/qualifier/fourstate.log 2>&1; \
	  status=$$?; grep '^FOURSTATE' $(FOURSTATE_DIR)/qualifier/fourstate.log; test $$status -eq 1
	grep -q '^FOURSTATE FAIL: u_hist[0-3].word_valid is unknown' $(FOURSTATE_DIR)/qualifier/fourstate.log
	@echo "fourstate rejects fourstate_unreset_word_valid"

# COPY SLOT PROOF
# k-induction on one counter bank that the copy slots are counted from grant to packet write and never
# exceed four, so a full slot queue always pops and takes no push in the same cycle. The proof reads the bank's RTL
# from COPY_SLOT_RTL.
COPY_SLOT_DIR ?= build/copy_slot_proof

.PHONY: copy_slot_proof test_copy_slot_proof

copy_slot_proof:
	mkdir -p $(COPY_SLOT_DIR)
	COPY_SLOT_RTL=$(RTL_DIR) timeout 900 sby -f -d $(COPY_SLOT_DIR)/good tests/formal/copy_slot_proof.sby > $(COPY_SLOT_DIR)/good.log 2>&1; \
	  status=$$?; grep 'summary:\|DONE' $(COPY_SLOT_DIR)/good.log; test $$status -eq 0
	grep -q 'DONE (PASS, rc=0)' $(COPY_SLOT_DIR)/good.log

# The proof must fail on a copy of the bank whose events ignore a full set of slots
test_copy_slot_proof:
	rm -rf $(COPY_SLOT_DIR)/bad
	mkdir -p $(COPY_SLOT_DIR)/bad
	cp -r $(RTL_DIR) $(COPY_SLOT_DIR)/bad/
	patch -p1 -s -d $(COPY_SLOT_DIR)/bad < tests/cases/copy_slot_event_without_slot.patch
	COPY_SLOT_RTL=$(COPY_SLOT_DIR)/bad/rtl timeout 900 sby -f -d $(COPY_SLOT_DIR)/bad/work tests/formal/copy_slot_proof.sby \
	  > $(COPY_SLOT_DIR)/bad.log 2>&1; \
	  status=$$?; grep 'failed assertion\|DONE' $(COPY_SLOT_DIR)/bad.log; test $$status -ne 0
	grep -q 'failed assertion .*slots_bounded' $(COPY_SLOT_DIR)/bad.log
	@echo "copy_slot_proof rejects copy_slot_event_without_slot"

# BANK WAIT CHECK
# Bounded check of one counter bank, fed through the event lanes and the crossbar under the traffic rule, with
# the sweeper overdue four cycles after a cut: no queue head waits more than two cycles and no management read
# more than two. A cover run shows that a forced sweep and both two-cycle waits are reached. The check reads
# the RTL from BANK_WAIT_RTL.
BANK_WAIT_DIR ?= build/bank_wait_check

.PHONY: bank_wait_check test_bank_wait_check

bank_wait_check:
	mkdir -p $(BANK_WAIT_DIR)
	BANK_WAIT_RTL=$(RTL_DIR) timeout 1800 sby -f -d $(BANK_WAIT_DIR)/check tests/formal/bank_wait_check.sby check \
	  > $(BANK_WAIT_DIR)/check.log 2>&1; status=$$?; grep 'summary:\|DONE' $(BANK_WAIT_DIR)/check.log; test $$status -eq 0
	grep -q 'DONE (PASS, rc=0)' $(BANK_WAIT_DIR)/check.log
	BANK_WAIT_RTL=$(RTL_DIR) timeout 1800 sby -f -d $(BANK_WAIT_DIR)/reach tests/formal/bank_wait_check.sby reach \
	  > $(BANK_WAIT_DIR)/reach.log 2>&1; status=$$?; grep 'summary:\|DONE' $(BANK_WAIT_DIR)/reach.log; test $$status -eq 0
	grep -q 'DONE (PASS, rc=0)' $(BANK_WAIT_DIR)/reach.log

# The check must fail on a copy of the bank whose read-clears count the returned slot as free
test_bank_wait_check:
	rm -rf $(BANK_WAIT_DIR)/bad
	mkdir -p $(BANK_WAIT_DIR)/bad
	cp -r $(RTL_DIR) $(BANK_WAIT_DIR)/bad/
	patch -p1 -s -d $(BANK_WAIT_DIR)/bad < tests/cases/bank_wait_read_clear_credit.patch
	BANK_WAIT_RTL=$(BANK_WAIT_DIR)/bad/rtl timeout 1800 sby -f -d $(BANK_WAIT_DIR)/bad/work tests/formal/bank_wait_check.sby \
	  check > $(BANK_WAIT_DIR)/bad.log 2>&1; \
	  status=$$?; grep 'summary:\|DONE' $(BANK_WAIT_DIR)/bad.log; test $$status -eq 2
	grep -q 'failed assertion .*event_wait' $(BANK_WAIT_DIR)/bad.log
	@echo "bank_wait_check rejects bank_wait_read_clear_credit"
