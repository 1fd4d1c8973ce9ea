source flow/settings.tcl
source flow/lookup.tcl
source flow/kit.tcl
source flow/clock.tcl
set_thread_count $route_threads

read_db $::env(BUILD_DIR)/5_cts.odb
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/kpsd_func.sdc
set_dont_use $::env(DONT_USE_CELLS)

# As at the clock tree, scan_en and test_mode keep their hold checks only.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports {scan_en test_mode}]
set block [ord::get_db_block]

# input diodes
# A chip-level wire that reaches an input pin is not in this block's antenna
# check, so each cell that an input drives gets a diode beside it.
set diode [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach term [[$bterm getNet] getITerms] {
        set cell [odb::dbInst_create $block $diode input_diode_[incr diodes]]
        [$cell findITerm A] connect [$bterm getNet]
        lassign [[$term getInst] getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
}
global_connect
detailed_placement

# routing resources
# Signals stay on Metal1 to Metal5. Metal2 carries the macro and cell pins,
# so it is derated most.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# global route
pin_access
global_route -congestion_report_file $::env(BUILD_DIR)/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# clock skew and macro lead against the global routes
# The tree was balanced and the macro lead set against wire estimates from
# placement. Routed clock wires move both, so both are set again here, with
# each round of edits routed incrementally before it is measured.
set before {global_route -start_incremental}
set after {detailed_placement; global_route -end_incremental; estimate_parasitics -global_routing}
unset_timing_derate
set pad [[ord::get_db] findMaster $clock_pad_buffer]
foreach port {clk reg_clk} {
    eval $before
    set target [balance_groups $port [register_groups $port gates] $pad $clock_pad_delay $before $after {} $clock_pad_reach]
    eval $before
    balance_groups $port [register_groups $port leaves] $pad $clock_pad_delay $before $after $target $clock_pad_reach
}
set legs [macro_legs]
set macro_clock_pins {}
foreach leg $legs {
    lappend macro_clock_pins {*}[net_loads [[$leg findITerm X] getNet]]
}
foreach term [net_loads [$block findNet clknet_root_clk]] {
    if {![string match clkbuf_macro_* [[$term getInst] getName]]} {
        set register_root $term
    }
}
set related [macro_related $macro_clock_pins]
tune_legs $legs $related $macro_window $macro_delay_cells $register_root $before $after
set report [open $::env(BUILD_DIR)/reports/grt_clock.txt w]
foreach leg $legs {
    puts $report [format "macro leg %s: lead %.3f to %.3f ns slow, %.3f to %.3f ns fast" [$leg getName] {*}[leg_leads $leg $related]]
}
close $report

# The repair follows in a session of its own: after the edits above the
# estimator holds parasitics that it marks invalid, and the resizer stops
# on them (EST-0104) however often they are estimated again.
write_db $::env(BUILD_DIR)/6_grt_clock.odb
