design = "design_eco.json"

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

# The revision is a script on the base revision's final database, which
# keeps its outline, pins, macros and clock tree. New flip-flops join
# existing leaves, so their clock pins are the tree's only new sinks. Cells
# that the repair resizes may move when they are legalized, which the
# requirements allow within 300 cells added or moved (the goal below), so
# placement is not kept; check-eco confirms that no macro moved.
[frozen]
start = "build/kpsd/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_labeler.connect_mode*", "u_labeler.north_before_*", "u_labeler.update_pixel*", "u_record_store.second_pixel*", "u_record_store.third_pixel*", "u_regs.connect8*"]
reason = "the 8-connectivity change is made on the routed base database; its seven new flip-flops join existing clock leaves"

# the requirements' bound on the change
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

[[fault]]
name = "eco_scan_enable_tied_off"
needs = ["build/eco/6_final.v", "build/eco/6_final.odb"]
build = '''sed -i "0,/\.SCE([^)]*)/s//.SCE(1'b0)/" build/eco/6_final.v'''
command = "make -o build/eco/6_final.odb -o build/kpsd/6_final.odb check-scan SCAN_NETLIST=build/eco/6_final.v"
says = "FAIL check-scan"

[[fault]]
name = "eco_clock_buffer_moved"
needs = ["build/eco/6_final.odb", "build/kpsd/6_final.odb"]
build = "openroad -no_init -exit tests/cases/eco_fault.tcl"
command = "make -o build/eco/6_final.odb -o build/kpsd/6_final.odb check-eco"
says = "FAIL check-eco"

# committed hand-off views of the revision (make copy-views), equal to the
# ones that each run builds
[[rebuilt]]
committed = "views/eco/kpsd.lef"
built = "build/eco/views/kpsd.lef"

[[rebuilt]]
committed = "views/eco/kpsd_*.lib"
built = "build/eco/views/kpsd_*.lib"

[[rebuilt]]
committed = "views/eco/kpsd_*.sdc"
built = "build/eco/views/kpsd_*.sdc"

[[rebuilt]]
committed = "views/eco/kpsd_pins.txt"
built = "build/eco/views/kpsd_pins.txt"
