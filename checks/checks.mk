.PHONY: checks check-xprop check-scan check-tm2 check-lead check-clock metal-density

CHECKS_DIR = $(BUILD_DIR)/checks
PYTHON_EXE ?= python3

SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODEL_FILES = $(foreach macro,$(SRAM_MACROS),$(SRAM_MODELS)/$(macro).v) \
    $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

checks: check-xprop check-scan check-tm2 check-lead check-clock

# four-state RTL simulation after reset, with the kit's SRAM and clock gate models
# The cell library's other specify blocks give Icarus "sorry" notes, which are
# kept in the compile log.
check-xprop:
	@mkdir -p $(CHECKS_DIR)
	iverilog -g2012 -DFUNCTIONAL -s kpsd_xprop_tb -o $(CHECKS_DIR)/xprop.vvp checks/kpsd_xprop_tb.sv $(VERILOG_FILES) \
	    $(SRAM_MODEL_FILES) $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v \
	    2> $(CHECKS_DIR)/xprop_compile.log || { cat $(CHECKS_DIR)/xprop_compile.log; exit 1; }
	vvp -n $(CHECKS_DIR)/xprop.vvp

# scan shift through every chain of a netlist
# SCAN_DB names the database whose netlist is written, or SCAN_NETLIST a
# netlist that the flow wrote (the final one, once it exists).
SCAN_DB ?= $(BUILD_DIR)/4_place.odb
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_NETLIST ?= $(SCAN_DIR)/$(basename $(notdir $(SCAN_DB))).v
SCAN_RUN = $(SCAN_DIR)/$(basename $(notdir $(SCAN_NETLIST)))

$(SCAN_DIR)/$(basename $(notdir $(SCAN_DB))).v: $(SCAN_DB)
	@mkdir -p $(@D)
	echo 'write_verilog $@' | $(OPENROAD) -db $(SCAN_DB)

$(SCAN_DIR)/cells.v: $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

$(SCAN_RUN)/lengths.txt: $(SCAN_NETLIST) checks/scan_chains.tcl
	@mkdir -p $(@D)
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_LENGTHS=$@ $(OPENROAD) -log $(SCAN_RUN)/chains.log checks/scan_chains.tcl

$(SCAN_RUN)/obj/kpsd_scan_sim: checks/kpsd_scan_tb.sv checks/sg13g2_slgcp_1.sv $(SCAN_DIR)/cells.v $(SCAN_NETLIST)
	@mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module kpsd_scan_tb \
	    --Mdir $(SCAN_RUN)/obj -o kpsd_scan_sim $^ $(SRAM_MODEL_FILES) \
	    > $(SCAN_RUN)/verilator.log 2>&1 || { tail -20 $(SCAN_RUN)/verilator.log; exit 1; }

check-scan: $(SCAN_RUN)/lengths.txt $(SCAN_RUN)/obj/kpsd_scan_sim
	$(SCAN_RUN)/obj/kpsd_scan_sim $$(cat $(SCAN_RUN)/lengths.txt)

# no TopMetal2 in the layout
TM2_GDS ?= $(BUILD_DIR)/6_final.gds
check-tm2: $(TM2_GDS)
	$(PYTHON_EXE) checks/check_tm2.py $(TM2_GDS) $(PLATFORM_DIR)/sg13g2.map

# macro clock lead at the slow and the fast corner, one session each
# LEAD_SPEF may name extracted parasitics, with {corner} for the corner's name.
# The logs are named after the database.
LEAD_DB ?= $(BUILD_DIR)/5_cts.odb
LEAD_SPEF ?=
LEAD_LOG = $(CHECKS_DIR)/lead_$(basename $(notdir $(LEAD_DB)))
check-lead: $(LEAD_DB)
	@mkdir -p $(CHECKS_DIR)
	LEAD_CORNER=slow LEAD_DB=$(LEAD_DB) LEAD_SPEF='$(LEAD_SPEF)' $(OPENROAD) -log $(LEAD_LOG)_slow.log checks/check_lead.tcl; \
	slow=$$?; \
	LEAD_CORNER=fast LEAD_DB=$(LEAD_DB) LEAD_SPEF='$(LEAD_SPEF)' $(OPENROAD) -log $(LEAD_LOG)_fast.log checks/check_lead.tcl; \
	fast=$$?; \
	test $$slow -eq 0 -a $$fast -eq 0

# clock insertion delay and skew at every corner, both modes in each session
# CLOCK_SPEF may name extracted parasitics, with {corner} for the corner's
# name. The logs are named after the database.
CLOCK_DB ?= $(BUILD_DIR)/5_cts.odb
CLOCK_SPEF ?=
CLOCK_LOG = $(CHECKS_DIR)/clock_$(basename $(notdir $(CLOCK_DB)))
check-clock: $(CLOCK_DB)
	@mkdir -p $(CHECKS_DIR)
	failed=0; \
	for corner in slow typ fast; do \
	    CLOCK_CORNER=$$corner CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF='$(CLOCK_SPEF)' $(OPENROAD) -log $(CLOCK_LOG)_$$corner.log checks/check_clock.tcl || failed=1; \
	done; \
	test $$failed -eq 0

# drawn metal density of the layout, macros included, for the integration notes
DENSITY_GDS ?= $(BUILD_DIR)/6_final.gds
DENSITY_REPORT = $(BUILD_DIR)/reports/metal_density.txt
DENSITY_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
metal-density: $(DENSITY_GDS)
	@mkdir -p $(BUILD_DIR)/reports
	$(PYTHON_EXE) checks/metal_density.py $(DENSITY_GDS) $(PLATFORM_DIR)/sg13g2.map $(DENSITY_RULES) > $(DENSITY_REPORT) \
	    || { rm -f $(DENSITY_REPORT); exit 1; }
	cat $(DENSITY_REPORT)
