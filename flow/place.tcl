source flow/settings.tcl
source flow/lookup.tcl
source flow/kit.tcl

read_db $::env(BUILD_DIR)/3_pdn.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc flow/constraints/kpsd_func.sdc
set_dont_use $::env(DONT_USE_CELLS)

# The flow leaves scan_en and test_mode free, so that repair buffers the
# shift enable and the reset bypass like any other net. The functional
# mode holds them at 0 again for the report.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set block [ord::get_db_block]

# routing resources
# Metal2 carries the macro and cell pins, so it is derated most.
set_routing_layers -signal [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# tie cells, one for each load
foreach {cell pin} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    repair_tie_fanout -separation 2.0 [lindex [get_lib_pins */$cell/$pin] 0]
}

# first placement, against the fixed pins
global_placement -density $place_density

# scan chains by location
source flow/chains.tcl

# placement
buffer_ports
global_placement -routability_driven -timing_driven -density $place_density
estimate_parasitics -placement

# electrical repair
repair_design
detailed_placement
optimize_mirroring
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

write_db $::env(BUILD_DIR)/4_place.odb
source flow/place_report.tcl
