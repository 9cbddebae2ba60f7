# ECO TREES
# Each level's sources are a copy of the frozen rtl, tb, models, doc, designs and tests with the level's patches
# applied in order (mesite_tlm_eco2 takes eco1 and then eco2). A hunk that does not apply exactly fails the build.
# Moved lines are accepted, fuzz is not. The copy's design file is rewritten to name the patched files.
ECO_FROM ?= .
ECO_ROOT ?= build
ECO_OUT ?= build/signoff
ECO_SOURCES := rtl tb models doc designs tests

.PHONY: eco_src eco1_src eco2_src eco_bench eco1_bench eco2_bench eco_synth eco1_synth eco2_synth test_eco_patch

eco_src: eco1_src eco2_src

eco1_src eco2_src: eco%_src: $(ECO_ROOT)/mesite_tlm_eco%/src/designs/$(DESIGN).json

# Both are made on the way to a netlist, and make would otherwise delete them after the synthesis.
.PRECIOUS: $(ECO_ROOT)/mesite_tlm_eco%/src/designs/$(DESIGN).json $(ECO_ROOT)/mesite_tlm_eco%/synth.sum

$(ECO_ROOT)/mesite_tlm_eco%/src/designs/$(DESIGN).json: FORCE
	rm -rf $(ECO_ROOT)/mesite_tlm_eco$*/src
	mkdir -p $(ECO_ROOT)/mesite_tlm_eco$*/src
	cp -r $(addprefix $(ECO_FROM)/,$(ECO_SOURCES)) $(ECO_ROOT)/mesite_tlm_eco$*/src/
	for level in $(wordlist 1,$*,1 2); do \
	  patch -p1 -N --fuzz=0 --no-backup-if-mismatch -r - -d $(ECO_ROOT)/mesite_tlm_eco$*/src < eco/eco$$level.patch \
	    || { rm -rf $(ECO_ROOT)/mesite_tlm_eco$*/src; exit 1; }; \
	done
	sed -i -E 's#"(rtl|tb|models|doc)/#"$(ECO_ROOT)/mesite_tlm_eco$*/src/\1/#' $@
	! grep -qE '"(rtl|tb|models|doc)/' $@

# The frozen add stage with one line edited where the first patch applies: making the tree must fail.
ECO_CASES := $(ECO_ROOT)/mesite_tlm_eco1/cases

test_eco_patch:
	rm -rf $(ECO_CASES)
	mkdir -p $(ECO_CASES)/frozen
	cp -r $(ECO_SOURCES) $(ECO_CASES)/frozen/
	sed -i 's/assign byte_increment = add_bytes;/assign byte_increment = add_bytes[13:0];/' $(ECO_CASES)/frozen/rtl/tlm_counter_bank.sv
	! cmp -s rtl/tlm_counter_bank.sv $(ECO_CASES)/frozen/rtl/tlm_counter_bank.sv
	! $(MAKE) --no-print-directory eco1_src ECO_FROM=$(ECO_CASES)/frozen ECO_ROOT=$(ECO_CASES) \
	  > $(ECO_CASES)/eco1_src.txt 2>&1
	grep -q 'FAILED' $(ECO_CASES)/eco1_src.txt
	test ! -e $(ECO_CASES)/mesite_tlm_eco1/src
	@echo "eco1_src rejects a frozen tree whose add stage differs from the patch"

# ECO BENCH
# The level's bench runs through sign-off on the patched tree.
eco_bench: eco1_bench eco2_bench

eco1_bench eco2_bench: eco%_bench: $(ECO_ROOT)/mesite_tlm_eco%/src/designs/$(DESIGN).json
	signoff run signoff/$(DESIGN)_eco$*.toml --only bench -j $(THREADS) --out $(ECO_OUT)/$(DESIGN)_eco$*_bench

# ECO SYNTHESIS
# The flow's synthesis script on the patched RTL, in read order, after which flops whose array synthesis numbered
# otherwise take the base netlist's names. Its netlist is the level's files.synth.
eco_synth: eco1_synth eco2_synth

eco1_synth eco2_synth: eco%_synth: $(ECO_ROOT)/mesite_tlm_eco%/1_synth.v

$(ECO_ROOT)/mesite_tlm_eco%/synth.sum: $(ECO_ROOT)/mesite_tlm_eco%/src/designs/$(DESIGN).json $(BUILD_DIR)/1_synth.v
	md5sum eco/synth.tcl flow/synth.tcl flow/kit.tcl $(BUILD_DIR)/1_synth.v \
	  $(addprefix $(ECO_ROOT)/mesite_tlm_eco$*/src/,$(RTL_FILES)) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_ROOT)/mesite_tlm_eco%/1_synth.v: $(ECO_ROOT)/mesite_tlm_eco%/synth.sum
	mkdir -p $(ECO_ROOT)/mesite_tlm_eco$*/logs
	BUILD_DIR=$(ECO_ROOT)/mesite_tlm_eco$* RTL_FILES="$(addprefix $(ECO_ROOT)/mesite_tlm_eco$*/src/,$(RTL_FILES))" \
	  ECO_BASE_NETLIST=$(BUILD_DIR)/1_synth.v \
	  $(TIMED) yosys -q -l $(ECO_ROOT)/mesite_tlm_eco$*/logs/1_synth.log -c eco/synth.tcl 2>&1 | tail -1
	test -s $@
	tail -1 $(ECO_ROOT)/mesite_tlm_eco$*/reports/1_synth_register_names.txt
