design = "design.json"

[files]
synth = "build/kpsd/1_synth.v"
odb = "build/kpsd/6_final.odb"
gds = "build/kpsd/6_final.gds"

# The project's own layout checks, each on a damaged built file. make -o
# keeps make from building that file, or the database that it comes from,
# again from its stage.
[[fault]]
name = "scan_enable_tied_off"
needs = ["build/kpsd/6_final.v", "build/kpsd/6_final.odb"]
build = '''sed -i "0,/\.SCE([^)]*)/s//.SCE(1'b0)/" build/kpsd/6_final.v'''
command = "make -o build/kpsd/6_final.odb check-scan SCAN_NETLIST=build/kpsd/6_final.v"
says = "FAIL check-scan"

[[fault]]
name = "topmetal2_shape"
needs = ["build/kpsd/6_final.gds"]
build = "python3 tests/cases/add_tm2.py build/kpsd/6_final.gds $FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map"
command = "make -o build/kpsd/6_final.gds check-tm2"
says = "FAIL check-tm2"

[[fault]]
name = "macro_clock_on_leaf"
needs = ["build/kpsd/5_cts.odb"]
build = "openroad -no_init -exit tests/cases/lead_fault.tcl"
command = "make -o build/kpsd/5_cts.odb check-lead LEAD_DB=build/kpsd/5_cts.odb"
says = "FAIL check-lead"

[[fault]]
name = "register_behind_delay_chain"
needs = ["build/kpsd/5_cts.odb"]
build = "openroad -no_init -exit tests/cases/clock_fault.tcl"
command = "make -o build/kpsd/5_cts.odb check-clock"
says = "FAIL check-clock"

# committed hand-off views of the base revision (make copy-views), equal to
# the ones that each run builds
[[rebuilt]]
committed = "views/base/kpsd.lef"
built = "build/kpsd/views/kpsd.lef"

[[rebuilt]]
committed = "views/base/kpsd_*.lib"
built = "build/kpsd/views/kpsd_*.lib"

[[rebuilt]]
committed = "views/base/kpsd_*.sdc"
built = "build/kpsd/views/kpsd_*.sdc"

[[rebuilt]]
committed = "views/base/kpsd_pins.txt"
built = "build/kpsd/views/kpsd_pins.txt"
