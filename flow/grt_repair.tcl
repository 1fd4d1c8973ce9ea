source flow/settings.tcl
source flow/kit.tcl
set_thread_count $route_threads

read_db $::env(BUILD_DIR)/6_grt_clock.odb
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/kpsd_func.sdc
set_dont_use $::env(DONT_USE_CELLS)

# As at the clock tree, scan_en and test_mode keep their hold checks only.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_max_transition $max_data_slew [current_design]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
estimate_parasitics -global_routing

# repair against the global routes
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/congestion_repair.rpt

# antennas
# Diodes alone: the jumpers that the repair would also lay move wires up a
# layer and left the incremental route congested.
repair_antennas $antenna_diode -iterations 5 -ratio_margin 20 -diode_only
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing

# report against the global routes
set stage grt
set mode func
source flow/timing_summary.tcl

# picture
gui::show "source flow/grt_picture.tcl" false

# scan shift
# In scan test the reset ports act directly on the flip-flops, and the shift
# constraints time them as ports with their removal checks, which the
# functional constraints leave out. Those checks are repaired with the shift
# constraints read over the functional ones. Port delays that the shift
# constraints set stay in the session, so this comes after the report.
read_sdc flow/constraints/kpsd_shift.sdc
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement
write_db $::env(BUILD_DIR)/6_grt.odb
