# 8-connectivity revision
# The frozen sources stay as they are. Each tree is copied into build/eco
# and its patch from eco/ applied there, again whenever the tree or the
# patch changes.
ECO_DIR = build/eco
ECO_TREES = rtl model tb

.PHONY: eco-sources eco-synth

define eco_tree
$(ECO_DIR)/inputs/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(1)/* $(wildcard eco/$(1).patch) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_DIR)/inputs/$(1).applied: $(ECO_DIR)/inputs/$(1).sha256
	rm -rf $(ECO_DIR)/$(1)
	cp -r $(1) $(ECO_DIR)/$(1)
	$(if $(wildcard eco/$(1).patch),patch -p1 --batch --no-backup-if-mismatch -d $(ECO_DIR) -i $(CURDIR)/eco/$(1).patch)
	touch $$@
endef

$(foreach tree,$(ECO_TREES),$(eval $(call eco_tree,$(tree))))

eco-sources: $(foreach tree,$(ECO_TREES),$(ECO_DIR)/inputs/$(tree).applied)

# synthesis of the patched copy
# The same ORFS synthesis as the base, in its own work folder. VERILOG_FILES
# on the command line overrides the list that flow/config.mk takes from
# design.json.
ECO_VERILOG_FILES := $(shell python3 -c "import json; print(*json.load(open('design_eco.json'))['files'])")
ECO_ORFS_WORK = $(abspath $(ECO_DIR))/orfs
ECO_ORFS_RESULTS = $(ECO_ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
ECO_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO_ORFS_WORK) NUM_CORES=4 \
    VERILOG_FILES="$(abspath $(ECO_VERILOG_FILES))"

eco-synth: $(ECO_DIR)/1_synth.v

$(ECO_DIR)/inputs/synth.sha256: $(ECO_DIR)/inputs/rtl.applied FORCE
	@sha256sum $(ECO_VERILOG_FILES) design_eco.json flow/config.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/inputs/synth.sha256
	@mkdir -p $(ECO_DIR)/reports
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) $(ECO_ORFS_RESULTS)/1_2_yosys.v
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ECO_ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base/synth_stat.txt $(ECO_DIR)/reports/synth_stat.txt
