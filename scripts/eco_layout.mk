# ECO LAYOUT
# Each level's synthesized netlist is transplanted into the routed database of the level before it: rev A's
# post-route database for the first, the first level's for the second. Each script reads its base's extraction,
# which the final stage's script makes in a session of its own. The report holds the cells added, moved and
# removed and the script's time.
ECO_ROOT ?= build
ECO_LAYOUT_SCRIPTS := flow/eco_transplant.tcl flow/eco_edit.tcl $(OPENROAD_SCRIPTS)
ECO1_DIR := $(ECO_ROOT)/mesite_tlm_eco1
ECO2_DIR := $(ECO_ROOT)/mesite_tlm_eco2

.PHONY: eco_layout eco1_layout eco2_layout

eco_layout: eco1_layout eco2_layout

eco1_layout: $(ECO1_DIR)/8_eco.odb
eco2_layout: $(ECO2_DIR)/8_eco.odb

define eco_layout_run
	mkdir -p $(1)/logs $(1)/reports
	BUILD_DIR=$(1) ECO_BASE=$(2) ECO_NETLIST=$(1)/1_synth.v $(TIMED) openroad -no_splash -exit $(3) \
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
