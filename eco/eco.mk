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

# layout
# The revision is made on the base revision's final database, read with its
# extracted parasitics. ECO_START and ECO_VIEWS may name another routed run,
# and ECO_OUT the folder that the layout stages write.
ECO_START ?= $(BUILD_DIR)/6_final.odb
ECO_VIEWS ?= $(BUILD_DIR)/views
ECO_OUT ?= $(ECO_DIR)
ECO_ENV = ECO_START=$(ECO_START) ECO_VIEWS=$(ECO_VIEWS) ECO_OUT=$(ECO_OUT) BUILD_DIR=$(ECO_OUT)
ECO_TIME = /usr/bin/time -f "$(notdir $@) %e s %M kB" -a -o $(ECO_OUT)/logs/times.txt

.PHONY: eco8 eco-final eco-gds eco-views check-eco signoff-eco

# As in the base flow, a stage reruns when the content of its inputs
# changes, not their dates.
define eco_inputs
$(ECO_OUT)/inputs/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

eco8: $(ECO_OUT)/6_eco8.odb
$(ECO_VIEWS)/kpsd_slow.spef: $(ECO_START) ;
$(eval $(call eco_inputs,eco8,$(ECO_START) $(ECO_VIEWS)/kpsd_slow.spef flow/eco8.tcl $(ROUTE_SCRIPTS) $(CONSTRAINTS)))
$(eval $(call eco_inputs,final,$(ECO_OUT)/6_eco8.odb flow/final.tcl flow/route_picture.tcl flow/timing_report.tcl flow/timing_summary.tcl))
$(eval $(call eco_inputs,views,$(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final.gds flow/views.tcl flow/sdc_view.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS)))
$(ECO_OUT)/6_eco8.odb: $(ECO_OUT)/inputs/eco8.sha256
	@mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	$(ECO_ENV) $(ECO_TIME) $(OPENROAD) -log $(ECO_OUT)/logs/6_eco8.log flow/eco8.tcl

# final layout, netlist, parasitics and views of the revision, by the base
# revision's scripts in its own folder
eco-final: $(ECO_OUT)/6_final.odb
$(ECO_OUT)/6_final.odb: $(ECO_OUT)/inputs/final.sha256
	BUILD_DIR=$(ECO_OUT) FINAL_SOURCE=6_eco8.odb $(ECO_TIME) $(OPENROAD) -log $(ECO_OUT)/logs/6_final.log flow/final.tcl
	for mode in func shift; do \
	    REPORT_DB=$@ REPORT_STAGE=route REPORT_MODE=$$mode REPORT_SPEF='$(ECO_OUT)/views/kpsd_{corner}.spef' BUILD_DIR=$(ECO_OUT) \
	        $(OPENROAD) -log $(ECO_OUT)/logs/6_final_$$mode.log flow/timing_report.tcl || exit 1; \
	done
$(ECO_OUT)/6_final.def $(ECO_OUT)/6_final.v: $(ECO_OUT)/6_final.odb ;

$(ECO_OUT)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(ECO_OUT) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map

eco-gds: $(ECO_OUT)/6_final.gds
$(ECO_OUT)/6_final.gds: $(ECO_OUT)/6_final.def $(ECO_OUT)/klayout.lyt
	$(ECO_TIME) klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$$(realpath $(ECO_OUT)/6_final.def) \
	    -rd in_files="$(GDS_FILES) $(SRAM_GDS)" -rd seal_file= -rd out_file=$@ \
	    -rd tech_file=$$(realpath $(ECO_OUT)/klayout.lyt) -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_OUT)/logs/6_gds.log 2>&1
	! grep -i "warning" $(ECO_OUT)/logs/6_gds.log | grep -v "GDS_ALLOW_EMPTY\|purpose 'BLOCKAGE'"

eco-views: $(ECO_OUT)/views/kpsd.lef
$(ECO_OUT)/views/kpsd.lef: $(ECO_OUT)/inputs/views.sha256
	for corner in slow typ fast; do \
	    VIEW_CORNER=$$corner BUILD_DIR=$(ECO_OUT) $(OPENROAD) -log $(ECO_OUT)/logs/views_$$corner.log flow/views.tcl || exit 1; \
	done
	for mode in func shift; do \
	    VIEW_MODE=$$mode BUILD_DIR=$(ECO_OUT) $(OPENROAD) -log $(ECO_OUT)/logs/views_$$mode.log flow/sdc_view.tcl || exit 1; \
	done
	cp $(ECO_OUT)/6_final.v $(ECO_OUT)/views/kpsd.v
	cp $(ECO_OUT)/6_final.gds $(ECO_OUT)/views/kpsd.gds

# cells added and moved, and outline, pins, macros and clock tree against
# the start; ECO_CHECK_DB may name another database, such as a damaged copy
ECO_CHECK_DB ?= $(ECO_OUT)/6_final.odb
check-eco: $(ECO_CHECK_DB) $(ECO_START)
	@mkdir -p $(ECO_OUT)/logs
	ECO_START=$(ECO_START) ECO_DB=$(ECO_CHECK_DB) $(OPENROAD) -log $(ECO_OUT)/logs/check_eco.log checks/check_eco.tcl

# sign-off of the revision
# Sign-off with the revision's configuration, then the project's own
# checks on the revision: four-state simulation of the patched RTL, scan
# shift on its netlist, TopMetal2, the ECO's cell count and frozen
# objects, the floorplan targets, and the macro lead and the clock tree on
# its final database with extracted wires. The logs go to build/eco/checks.
ECO_CHECKS = CHECKS_DIR=$(ECO_OUT)/checks
signoff-eco: $(ECO_OUT)/6_final.gds $(ECO_OUT)/views/kpsd.lef $(ECO_DIR)/1_synth.v eco-sources
	signoff run signoff/kpsd.toml -D variant=eco --out build/signoff_eco $(SIGNOFF_FLAGS); verdict=$$?; \
	$(MAKE) checks-eco; checks=$$?; \
	test $$verdict -eq 0 -a $$checks -eq 0

# The patched sources go to the four-state simulation alone: given to the
# other checks, they would reach the base revision's synthesis stamp, which
# the floorplan check depends on, and synthesize the base again from them.
# the flip-flops that the patch adds, each spliced into its nearest chain
ECO_NEW_FLOPS = 7
.PHONY: checks-eco
checks-eco: eco-sources
	$(MAKE) check-xprop $(ECO_CHECKS) VERILOG_FILES="$(abspath $(ECO_VERILOG_FILES))"; xprop=$$?; \
	$(MAKE) -k check-scan check-tm2 check-eco check-floorplan $(ECO_CHECKS) SCAN_NETLIST=$(ECO_OUT)/6_final.v \
	    TM2_GDS=$(ECO_OUT)/6_final.gds CHECK_DB=$(ECO_OUT)/6_final.odb SCAN_ADDED=$(ECO_NEW_FLOPS); checks=$$?; \
	$(MAKE) check-lead $(ECO_CHECKS) LEAD_DB=$(ECO_OUT)/6_final.odb LEAD_SPEF='$(ECO_OUT)/views/kpsd_{corner}.spef'; lead=$$?; \
	$(MAKE) check-clock $(ECO_CHECKS) CLOCK_DB=$(ECO_OUT)/6_final.odb CLOCK_SPEF='$(ECO_OUT)/views/kpsd_{corner}.spef'; clock=$$?; \
	test $$xprop -eq 0 -a $$checks -eq 0 -a $$lead -eq 0 -a $$clock -eq 0
