# ECO LAYOUT
# Each level's synthesized netlist is transplanted into the routed database of the level before it: rev A's
# post-route database for the first, the first level's for the second. Each script reads its base's extraction,
# which the final stage's script makes in a session of its own. The report holds the cells added, moved and
# removed and the script's time.
ECO_ROOT ?= build
ECO_LAYOUT_SCRIPTS := flow/eco_transplant.tcl flow/eco_edit.tcl flow/eco_pins.tcl flow/eco_clock.tcl flow/eco_ndr.tcl $(OPENROAD_SCRIPTS)
ECO1_DIR := $(ECO_ROOT)/mesite_tlm_eco1
ECO2_DIR := $(ECO_ROOT)/mesite_tlm_eco2

.PHONY: eco_layout eco1_layout eco2_layout eco_plan eco1_plan eco2_plan

eco_layout: eco1_layout eco2_layout

eco1_layout: $(ECO1_DIR)/8_eco.odb
eco2_layout: $(ECO2_DIR)/8_eco.odb

define eco_layout_run
	mkdir -p $(1)/logs $(1)/reports
	BUILD_DIR=$(1) ECO_BASE=$(2) ECO_NETLIST=$(1)/1_synth.v THREADS=$(ROUTE_THREADS) $(TIMED) openroad -no_splash -exit $(3) \
	  > $(1)/logs/8_eco.log 2>&1 || (tail -20 $(1)/logs/8_eco.log; exit 1)
	tail -1 $(1)/logs/8_eco.log >> $(1)/reports/8_eco.txt
	cat $(1)/reports/8_eco.txt
endef

$(ECO1_DIR)/layout.sum: $(ECO1_DIR)/1_synth.v FORCE
	$(call stamp,eco/eco1.tcl $(ECO_LAYOUT_SCRIPTS))

$(ECO1_DIR)/8_eco.odb: $(FINAL).odb $(FINAL).spef $(ECO1_DIR)/1_synth.v $(ECO1_DIR)/layout.sum
	$(call eco_layout_run,$(ECO1_DIR),$(FINAL).odb,eco/eco1.tcl)

$(ECO2_DIR)/layout.sum: $(ECO2_DIR)/1_synth.v FORCE
	$(call stamp,eco/eco2.tcl $(ECO_LAYOUT_SCRIPTS))

$(ECO2_DIR)/8_eco.odb: $(ECO1_DIR)/8_eco.odb $(ECO1_DIR)/8_eco.spef $(ECO2_DIR)/1_synth.v $(ECO2_DIR)/layout.sum
	$(call eco_layout_run,$(ECO2_DIR),$(ECO1_DIR)/8_eco.odb,eco/eco2.tcl)

$(ECO1_DIR)/8_eco.def $(ECO1_DIR)/8_eco.v: $(ECO1_DIR)/8_eco.odb
	test -s $@

$(ECO2_DIR)/8_eco.def $(ECO2_DIR)/8_eco.v: $(ECO2_DIR)/8_eco.odb
	test -s $@

$(ECO1_DIR)/8_eco.spef $(ECO2_DIR)/8_eco.spef: %/8_eco.spef: %/8_eco.odb flow/final.tcl flow/extract.tcl
	BUILD_DIR=$* FINAL=$*/8_eco $(TIMED) openroad -no_splash -exit flow/final.tcl > $*/logs/8_eco_final.log 2>&1 \
	  || (tail -20 $*/logs/8_eco_final.log; exit 1)
	tail -1 $*/logs/8_eco_final.log

# STREAM OUT
# Each level's GDS from its DEF, as the base's is made. The base's gds target must not be given a level's stem as
# FINAL: the level's layout rule would then take the level's own database as its base and run the edit again.
.PHONY: eco1_gds eco2_gds
eco1_gds: $(ECO1_DIR)/8_eco.gds
eco2_gds: $(ECO2_DIR)/9_vt.gds

$(ECO1_DIR)/8_eco.gds $(ECO2_DIR)/8_eco.gds: %/8_eco.gds: %/8_eco.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $*/klayout.lyt --lef-files $(KIT_LEF) --reference-dir $*/
	GDS_ALLOW_EMPTY='fake.*' $(TIMED) klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$*/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $*/logs/8_eco_gds.log 2>&1 || (tail -20 $*/logs/8_eco_gds.log; exit 1)
	! grep -q '^\[ERROR' $*/logs/8_eco_gds.log
	tail -1 $*/logs/8_eco_gds.log

$(ECO2_DIR)/9_vt.gds: $(ECO2_DIR)/9_vt.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(ECO2_DIR)/klayout.lyt --lef-files $(KIT_LEF) --reference-dir $(ECO2_DIR)/
	GDS_ALLOW_EMPTY='fake.*' $(TIMED) klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO2_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO2_DIR)/logs/9_vt_gds.log 2>&1 || (tail -20 $(ECO2_DIR)/logs/9_vt_gds.log; exit 1)
	! grep -q '^\[ERROR' $(ECO2_DIR)/logs/9_vt_gds.log
	tail -1 $(ECO2_DIR)/logs/9_vt_gds.log

# REV B'S THRESHOLD-VOLTAGE SWAPS
# ECO 2's route leaves its new read-data paths longer than the placement estimate that its repair timed them on (on
# the release run's ECO 1 database, its 8_eco read -44.4 ps of setup at SS in the final report, at four response
# flops). Rev B's last stage is therefore the data-path part of rev A's last stage: cells change threshold-voltage
# flavour only, on the routed database and its extraction, and the clock tree stays as ECO 1 left it. 9_vt is rev B's
# final database.
.PHONY: eco2_vt
eco2_vt: $(ECO2_DIR)/9_vt.odb

$(ECO2_DIR)/vt.sum: FORCE
	@mkdir -p $(ECO2_DIR)/logs
	@md5sum flow/eco_level_vt.tcl flow/eco_vt.tcl $(OPENROAD_SCRIPTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_DIR)/9_vt.odb: $(ECO2_DIR)/8_eco.odb $(ECO2_DIR)/8_eco.spef $(ECO2_DIR)/vt.sum
	BUILD_DIR=$(ECO2_DIR) VT_BASE=$(ECO2_DIR)/8_eco VT_OUT=$(ECO2_DIR)/9_vt THREADS=$(VT_THREADS) $(TIMED) \
	  openroad -no_splash -exit flow/eco_level_vt.tcl > $(ECO2_DIR)/logs/9_vt.log 2>&1 \
	  || (tail -20 $(ECO2_DIR)/logs/9_vt.log; exit 1)
	tail -1 $(ECO2_DIR)/logs/9_vt.log

$(ECO2_DIR)/9_vt.def $(ECO2_DIR)/9_vt.v: $(ECO2_DIR)/9_vt.odb
	test -s $@

$(ECO2_DIR)/9_vt.spef: $(ECO2_DIR)/9_vt.odb flow/final.tcl flow/extract.tcl
	BUILD_DIR=$(ECO2_DIR) FINAL=$(ECO2_DIR)/9_vt $(TIMED) openroad -no_splash -exit flow/final.tcl \
	  > $(ECO2_DIR)/logs/9_vt_final.log 2>&1 || (tail -20 $(ECO2_DIR)/logs/9_vt_final.log; exit 1)
	tail -1 $(ECO2_DIR)/logs/9_vt_final.log

# PLAN ONLY
# The same scripts with ECO_PLAN_ONLY set stop before the detailed route and write 8_eco_plan.odb with the list of
# cells added, removed, moved and resized. The second level's plan starts from the first level's, which has no
# extraction, so it reads the base's.
eco_plan: eco1_plan eco2_plan

eco1_plan: $(ECO1_DIR)/8_eco_plan.odb
eco2_plan: $(ECO2_DIR)/8_eco_plan.odb

define eco_plan_run
	mkdir -p $(1)/logs $(1)/reports
	BUILD_DIR=$(1) ECO_BASE=$(2) ECO_SPEF=$(3) ECO_NETLIST=$(1)/1_synth.v ECO_PLAN_ONLY=1 \
	  $(TIMED) openroad -no_splash -exit $(4) > $(1)/logs/8_eco_plan.log 2>&1 || (tail -20 $(1)/logs/8_eco_plan.log; exit 1)
	tail -1 $(1)/logs/8_eco_plan.log >> $(1)/reports/8_eco_plan.txt
	cat $(1)/reports/8_eco_plan.txt
endef

$(ECO1_DIR)/8_eco_plan.odb: $(FINAL).odb $(FINAL).spef $(ECO1_DIR)/1_synth.v $(ECO1_DIR)/layout.sum
	$(call eco_plan_run,$(ECO1_DIR),$(FINAL).odb,$(FINAL).spef,eco/eco1.tcl)

$(ECO2_DIR)/8_eco_plan.odb: $(ECO1_DIR)/8_eco_plan.odb $(FINAL).spef $(ECO2_DIR)/1_synth.v $(ECO2_DIR)/layout.sum
	$(call eco_plan_run,$(ECO2_DIR),$(ECO1_DIR)/8_eco_plan.odb,$(FINAL).spef,eco/eco2.tcl)

# REGISTER NAMES FAILING CASE
# The first level's netlist with one link-status group's pre-counter flops numbered per counter, as a resynthesis
# can number them, must stop the edit before it changes anything, naming the 570 flops whose names differ.
ECO_NAMES_CASE := $(ECO1_DIR)/cases/register_names

.PHONY: test_eco_register_names

test_eco_register_names: $(FINAL).odb $(ECO1_DIR)/1_synth.v
	rm -rf $(ECO_NAMES_CASE)
	mkdir -p $(ECO_NAMES_CASE)
	perl -pe 's/u_ls2\.count\[(\d+)\]\[(\d+)\]/"u_ls2.count[" . ($$1 * 32 + int($$2 \/ 6)) . "][" . ($$2 % 6) . "]"/ge' \
	  $(ECO1_DIR)/1_synth.v > $(ECO_NAMES_CASE)/1_synth.v
	! cmp -s $(ECO1_DIR)/1_synth.v $(ECO_NAMES_CASE)/1_synth.v
	! BUILD_DIR=$(ECO_NAMES_CASE) ECO_BASE=$(FINAL).odb ECO_NETLIST=$(ECO_NAMES_CASE)/1_synth.v \
	  openroad -no_splash -exit eco/register_names_case.tcl > $(ECO_NAMES_CASE)/check.log 2>&1
	grep -q '570 flops of the database carry other names' $(ECO_NAMES_CASE)/check.log
	grep -qx 'flops named otherwise 570' $(ECO_NAMES_CASE)/reports/8_eco_register_names.txt
	@echo "the ECO layout stops on a netlist whose u_ls2.count flops are numbered per counter"
