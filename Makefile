FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

include flow/config.mk
include $(PLATFORM_DIR)/config.mk

export BUILD_DIR = build/kpsd
ORFS_WORK = $(abspath $(BUILD_DIR))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) NUM_CORES=4
OPENROAD = openroad -no_init -threads 4 -exit
export QT_QPA_PLATFORM = offscreen
TIME = /usr/bin/time -f "$(notdir $@) %e s %M kB" -a -o $(BUILD_DIR)/logs/times.txt

CONSTRAINTS = flow/constraints/kpsd_func.sdc flow/constraints/kpsd_shift.sdc flow/constraints/kpsd_common.sdc
STAGE_SCRIPTS = flow/settings.tcl flow/lookup.tcl flow/kit.tcl

.PHONY: synth floorplan scan pdn place check-floorplan congestion clean FORCE
.DELETE_ON_ERROR:
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb

# A stage reruns when the content of its inputs changes: each stamp below is
# rewritten only when the hashes that it holds differ.
# The stamps name each file relative to the checkout (VERILOG_FILES are
# absolute), so a build folder taken to another checkout of the same commit
# reruns nothing.
define inputs
$(BUILD_DIR)/inputs/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D) $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@sha256sum $(patsubst $(PROJECT_DIR)/%,%,$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call inputs,synth,$(VERILOG_FILES) flow/config.mk))
$(eval $(call inputs,floorplan,$(BUILD_DIR)/1_synth.v flow/config.mk flow/floorplan.tcl flow/pins.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS)))
$(eval $(call inputs,scan,$(BUILD_DIR)/2_floorplan.odb flow/scan.tcl $(STAGE_SCRIPTS)))
$(eval $(call inputs,pdn,$(BUILD_DIR)/3_scan.odb flow/pdn.tcl $(STAGE_SCRIPTS)))
$(eval $(call inputs,place,$(BUILD_DIR)/3_pdn.odb flow/place.tcl flow/place_report.tcl flow/pins.tcl flow/chains.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS)))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/inputs/synth.sha256
	$(ORFS) clean_synth
	$(TIME) $(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base/synth_stat.txt $(BUILD_DIR)/reports/synth_stat.txt

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/inputs/floorplan.sha256
	$(TIME) $(OPENROAD) -log $(BUILD_DIR)/logs/2_floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/inputs/scan.sha256
	$(TIME) $(OPENROAD) -log $(BUILD_DIR)/logs/3_scan.log flow/scan.tcl

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/inputs/pdn.sha256
	$(TIME) $(OPENROAD) -log $(BUILD_DIR)/logs/3_pdn.log flow/pdn.tcl

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/inputs/place.sha256
	$(TIME) $(OPENROAD) -log $(BUILD_DIR)/logs/4_place.log flow/place.tcl

# The placed design against the floorplan and scan targets. CHECK_DB names
# another database, such as a scratch copy, and SCAN_ADDED the flip-flops
# that a revision splices into the chains after the base revision.
CHECK_DB ?= $(BUILD_DIR)/4_place.odb
SCAN_ADDED ?= 0
check-floorplan: $(CHECK_DB) $(BUILD_DIR)/2_floorplan.odb
	CHECK_DB=$(CHECK_DB) SCAN_ADDED=$(SCAN_ADDED) $(OPENROAD) -log $(BUILD_DIR)/logs/check_floorplan.log flow/check_floorplan.tcl

# trial global route of the placed design
congestion: $(BUILD_DIR)/4_place.odb
	$(TIME) $(OPENROAD) -log $(BUILD_DIR)/logs/congestion.log flow/congestion.tcl

# clock tree and routing
# Each report session reads one mode. The tree and the global route write
# their functional-mode report from their own session.
ROUTE_SCRIPTS = flow/clock.tcl flow/rc.tcl flow/timing_summary.tcl flow/timing_report.tcl $(STAGE_SCRIPTS)

.PHONY: cts grt route eco final gds views signoff
cts: $(BUILD_DIR)/5_cts.odb
grt: $(BUILD_DIR)/6_grt.odb
route: $(BUILD_DIR)/6_route.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

$(eval $(call inputs,cts,$(BUILD_DIR)/4_place.odb flow/cts.tcl flow/cts_picture.tcl $(ROUTE_SCRIPTS) $(CONSTRAINTS)))
$(eval $(call inputs,grt,$(BUILD_DIR)/5_cts.odb flow/grt.tcl flow/grt_repair.tcl flow/grt_picture.tcl $(ROUTE_SCRIPTS) $(CONSTRAINTS)))
$(eval $(call inputs,route,$(BUILD_DIR)/6_grt.odb flow/route.tcl flow/rc.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS)))

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/inputs/cts.sha256
	$(TIME) $(OPENROAD) -log $(BUILD_DIR)/logs/5_cts.log flow/cts.tcl
	REPORT_DB=$@ REPORT_STAGE=cts REPORT_MODE=shift $(OPENROAD) -log $(BUILD_DIR)/logs/5_cts_shift.log flow/timing_report.tcl

# The clock tree is balanced again against the global routes, and the
# repair that follows runs in a session of its own.
$(BUILD_DIR)/6_grt.odb: $(BUILD_DIR)/inputs/grt.sha256
	$(TIME) $(OPENROAD) -log $(BUILD_DIR)/logs/6_grt_clock.log flow/grt.tcl
	$(TIME) $(OPENROAD) -log $(BUILD_DIR)/logs/6_grt.log flow/grt_repair.tcl

$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/inputs/route.sha256
	$(TIME) $(OPENROAD) -log $(BUILD_DIR)/logs/6_route.log flow/route.tcl

# ECO round on the routed database
# The macro legs are set again and timing is repaired against extracted
# wires; only the cells that change move, and only their nets are routed
# again.
eco: $(BUILD_DIR)/6_eco.odb
$(eval $(call inputs,eco,$(BUILD_DIR)/6_route.odb flow/eco_fix.tcl $(ROUTE_SCRIPTS) $(CONSTRAINTS)))

$(BUILD_DIR)/6_eco.odb: $(BUILD_DIR)/inputs/eco.sha256
	$(TIME) $(OPENROAD) -log $(BUILD_DIR)/logs/6_eco.log flow/eco_fix.tcl

# final layout, netlist and parasitics
# FINAL_SOURCE is the routed database, or the ECO round's once there is one.
FINAL_SOURCE = 6_eco.odb
$(eval $(call inputs,final,$(BUILD_DIR)/$(FINAL_SOURCE) flow/final.tcl flow/route_picture.tcl flow/worst_endpoints.tcl $(ROUTE_SCRIPTS) $(CONSTRAINTS)))

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/inputs/final.sha256
	FINAL_SOURCE=$(FINAL_SOURCE) $(TIME) $(OPENROAD) -log $(BUILD_DIR)/logs/6_final.log flow/final.tcl
	for mode in func shift; do \
	    REPORT_DB=$@ REPORT_STAGE=route REPORT_MODE=$$mode REPORT_SPEF='$(BUILD_DIR)/views/kpsd_{corner}.spef' \
	        $(OPENROAD) -log $(BUILD_DIR)/logs/6_final_$$mode.log flow/timing_report.tcl || exit 1; \
	done
	for corner in slow fast; do \
	    REPORT_CORNER=$$corner $(OPENROAD) -log $(BUILD_DIR)/logs/6_final_worst_$$corner.log flow/worst_endpoints.tcl || exit 1; \
	done
$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v: $(BUILD_DIR)/6_final.odb ;

# GDS
# KLayout finds the LEFs of its technology file relative to the DEF's
# folder, so both are given by their real paths; a LEF that it misses costs
# the GDS its vias with a warning only, so a warning stops the stage. The
# SRAM bit-cell masters that have no GDS (GDS_ALLOW_EMPTY) and the closed
# strip's placement blockage, which has no layer, are expected.
SRAM_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(BUILD_DIR) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def $(BUILD_DIR)/klayout.lyt
	$(TIME) klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$$(realpath $(BUILD_DIR)/6_final.def) \
	    -rd in_files="$(GDS_FILES) $(SRAM_GDS)" -rd seal_file= -rd out_file=$@ \
	    -rd tech_file=$$(realpath $(BUILD_DIR)/klayout.lyt) -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/logs/6_gds.log 2>&1
	! grep -i "warning" $(BUILD_DIR)/logs/6_gds.log | grep -v "GDS_ALLOW_EMPTY\|purpose 'BLOCKAGE'"

# hand-off views
# Each Liberty view comes from a session that holds its own corner alone.
VIEW_DIR = $(BUILD_DIR)/views
$(eval $(call inputs,views,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds flow/views.tcl flow/sdc_view.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS)))

views: $(VIEW_DIR)/kpsd.lef
$(VIEW_DIR)/kpsd.lef: $(BUILD_DIR)/inputs/views.sha256
	for corner in slow typ fast; do \
	    VIEW_CORNER=$$corner $(OPENROAD) -log $(BUILD_DIR)/logs/views_$$corner.log flow/views.tcl || exit 1; \
	done
	for mode in func shift; do \
	    VIEW_MODE=$$mode $(OPENROAD) -log $(BUILD_DIR)/logs/views_$$mode.log flow/sdc_view.tcl || exit 1; \
	done
	cp $(BUILD_DIR)/6_final.v $(VIEW_DIR)/kpsd.v
	cp $(BUILD_DIR)/6_final.gds $(VIEW_DIR)/kpsd.gds

# committed hand-off views
# The small views of both revisions are kept in views/, copied from one
# run's build by make copy-views; sign-off's rebuilt check compares them
# with the views that each later run builds. Nothing is built here: a view
# that is missing stops the copy.
COMMITTED_VIEWS = kpsd.lef kpsd_slow.lib kpsd_typ.lib kpsd_fast.lib kpsd_func.sdc kpsd_shift.sdc kpsd_pins.txt
.PHONY: copy-views
copy-views:
	mkdir -p views/base views/eco
	cp $(addprefix $(VIEW_DIR)/,$(COMMITTED_VIEWS)) views/base/
	cp $(addprefix build/eco/views/,$(COMMITTED_VIEWS)) views/eco/

# digests of both revisions' stage databases and views
# The GDS and SPEF carry their write date and are left out. The synthesized
# netlists name the checkout's path in their src attributes, so their
# digests match only a run from a checkout at the same path. A missing file
# stops the target and leaves no digest file behind.
DIGESTS = $(BUILD_DIR)/reports/digests.txt
DIGEST_VIEWS = $(COMMITTED_VIEWS) kpsd.v
DIGEST_FILES = $(addprefix $(BUILD_DIR)/,1_synth.v 2_floorplan.odb 3_scan.odb 3_pdn.odb 4_place.odb 5_cts.odb \
        6_grt_clock.odb 6_grt.odb 6_route.odb 6_eco.odb 6_final.odb 6_final.v 6_final.def) \
    $(addprefix $(VIEW_DIR)/,$(DIGEST_VIEWS)) \
    $(ECO_DIR)/1_synth.v $(addprefix $(ECO_OUT)/,6_eco8.odb 6_final.odb 6_final.v 6_final.def) \
    $(addprefix $(ECO_OUT)/views/,$(DIGEST_VIEWS))
.PHONY: digests
digests:
	@mkdir -p $(BUILD_DIR)/reports
	sha256sum $(DIGEST_FILES) > $(DIGESTS) || { rm -f $(DIGESTS); exit 1; }

# sign-off of the whole flow, from synthesis to the views
# The project's own checks follow: the floorplan targets on the placed
# database, four-state simulation, scan shift on the final netlist, no
# TopMetal2 in the GDS, and the macro clock lead and the clock tree's
# insertion delay and skew, each on the clock-tree database with estimated
# wires and on the final one with extracted wires. The metal density of the
# GDS is measured for the integration notes. SIGNOFF_FLAGS may add --record.
SIGNOFF_FLAGS ?=
signoff: $(BUILD_DIR)/6_final.gds views
	signoff run signoff/kpsd.toml --out build/signoff_full $(SIGNOFF_FLAGS); verdict=$$?; \
	$(MAKE) -k check-floorplan check-xprop check-scan check-tm2 metal-density SCAN_NETLIST=$(BUILD_DIR)/6_final.v; checks=$$?; \
	$(MAKE) check-lead LEAD_DB=$(BUILD_DIR)/5_cts.odb; tree=$$?; \
	$(MAKE) check-lead LEAD_DB=$(BUILD_DIR)/6_final.odb LEAD_SPEF='$(VIEW_DIR)/kpsd_{corner}.spef'; final=$$?; \
	$(MAKE) check-clock CLOCK_DB=$(BUILD_DIR)/5_cts.odb; tree_clock=$$?; \
	$(MAKE) check-clock CLOCK_DB=$(BUILD_DIR)/6_final.odb CLOCK_SPEF='$(VIEW_DIR)/kpsd_{corner}.spef'; final_clock=$$?; \
	$(MAKE) clock-power; power=$$?; \
	test $$verdict -eq 0 -a $$checks -eq 0 -a $$tree -eq 0 -a $$final -eq 0 -a $$tree_clock -eq 0 -a $$final_clock -eq 0 -a $$power -eq 0

# clock power by part of the tree
# POWER_TABLE names sign-off's power per instance, which the report takes
# for every cell of the tree, and POWER_ACTIVITY the bench activity that
# the registers' own clock pins are weighed with. With both left empty,
# the power is computed at the typical corner with clock activity alone.
# POWER_SIGNOFF names the sign-off report whose clock power the sum is set
# against, and may be left empty.
POWER_DB ?= $(BUILD_DIR)/6_final.odb
POWER_SPEF ?= build/signoff_full/parasitics/typ_1p20V_25C.spef
POWER_TABLE ?= build/signoff_full/power/instances.tsv
POWER_ACTIVITY ?= $(if $(POWER_TABLE),build/signoff_full/activity/activity.tcl)
POWER_SIGNOFF ?= build/signoff_full/report.json
.PHONY: clock-power
clock-power:
	@mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	@rm -f $(BUILD_DIR)/reports/clock_power.txt
	POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_TABLE=$(POWER_TABLE) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	    POWER_SIGNOFF=$(POWER_SIGNOFF) $(OPENROAD) -log $(BUILD_DIR)/logs/clock_power.log flow/clock_power.tcl

clean:
	rm -rf $(BUILD_DIR)
include ci.mk
include checks/checks.mk
include eco/eco.mk
