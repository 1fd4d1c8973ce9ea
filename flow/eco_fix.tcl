source flow/settings.tcl
source flow/kit.tcl
source flow/clock.tcl
set_thread_count $route_threads

read_db $::env(BUILD_DIR)/6_route.odb
source flow/rc.tcl
set block [ord::get_db_block]

# parasitics of the routed wires
# As in the final stage, the slow corner takes the capacitance up by 12%
# and the fast corner down by 12%.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/eco_typ.spef
set nominal [open $::env(BUILD_DIR)/eco_typ.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [open $::env(BUILD_DIR)/eco_$corner.spef w]
    puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $spef
    read_spef -corner $corner $::env(BUILD_DIR)/eco_$corner.spef
}
set ::clock_tree_built 1
read_sdc flow/constraints/kpsd_func.sdc
set_dont_use $::env(DONT_USE_CELLS)

# cells before the round
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
remove_fillers
global_route -start_incremental

# clock tree against the extracted wires
# The routed clock nets differ from their estimates by different amounts
# from net to net, so the registers are balanced once more and the legs'
# delay cells set again. The timer keeps the extracted wires of the nets
# that a pad or delay cell splits, and a new cell stands beside the cell
# that it feeds until the legalization below.
unset_timing_derate
set pad [[ord::get_db] findMaster $clock_pad_buffer]
foreach port {clk reg_clk} {
    set target [balance_groups $port [register_groups $port gates] $pad $clock_pad_delay {} {}]
    balance_groups $port [register_groups $port leaves] $pad $clock_pad_delay {} {} $target
}
set legs [macro_legs]
set macro_clock_pins {}
foreach leg $legs {
    lappend macro_clock_pins {*}[net_loads [[$leg findITerm X] getNet]]
}
# Here the legs are set with the finer steps and the wider guard of the
# round (flow/settings.tcl), and the register tree is never delayed as a
# whole, since that would move every leg after its last measure.
set related [macro_related $macro_clock_pins]
tune_legs $legs $related $reroute_macro_window $reroute_delay_cells {} {} {} 1
set report [open $::env(BUILD_DIR)/reports/eco_clock.txt w]
foreach leg $legs {
    puts $report [format "macro leg %s: lead %.3f to %.3f ns slow, %.3f to %.3f ns fast" [$leg getName] {*}[leg_leads $leg $related]]
}
close $report
read_sdc flow/constraints/kpsd_func.sdc

# repair
# Placement estimates come first, so that the nets that the repair creates
# or changes are estimated; without them the timer saw new nets with no
# wire at all, and a one-drive buffer was left on 300 fF (run r04). The
# extracted wires then replace the estimates of every net that they hold.
# The estimates are made once the clock edits are done: made before them,
# the repair stopped on an inconsistent parasitics state (EST-0104).
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/eco_$corner.spef
}
# As in the earlier stages, scan_en and test_mode keep their hold checks only.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_max_transition $max_data_slew [current_design]
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $reroute_setup_margin
repair_timing -hold -hold_margin $hold_margin

# scan shift
# In scan test the reset ports act directly on the flip-flops, and the shift
# constraints time them as ports with their removal checks, which the
# functional constraints leave out. Those checks are repaired with the shift
# constraints read over the functional ones, which are then read again.
read_sdc flow/constraints/kpsd_shift.sdc
repair_timing -hold -hold_margin $hold_margin

# The repair left the removal checks of the reset synchronizer's own
# flip-flops, whose reset comes straight from the pin through the test
# bypass (RSZ-0064 in run r09). A delay cell ahead of each such reset pin
# mends them; the reset is asynchronous in functional mode, where the
# crossing bound of 8 ns leaves room for it.
set removal_cell [lindex [get_lib_cells */$removal_delay_cell] 0]
foreach path [find_timing_paths -path_delay min -group_path_count 20 -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ni {RESET_B SET_B}} {
        continue
    }
    set name [fresh_name removal_delay]
    insert_buffer -buffer_cell $removal_cell -load_pins $pin -buffer_name $name -net_name ${name}_net
}
read_sdc flow/constraints/kpsd_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Cells that the repair left alone are locked while the new and resized ones
# are legalized, so that only those move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Every signal wire is taken up and routed again along the updated guides.
# Taking up only the nets on changed cells and on macro and block pins left
# the router with off-grid access patches that it reads as non-orthogonal
# wires (DRT-1010), or with nets that fail its connectivity check
# (DRT-0206).
set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $rerouted nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(BUILD_DIR)/reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
for {set round 0} {$round < 3 && [check_antennas -report_file $::env(BUILD_DIR)/reports/eco_antenna.rpt] > 0} {incr round} {
    repair_antennas $antenna_diode -iterations 1
    detailed_route -output_drc $::env(BUILD_DIR)/reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement
write_db $::env(BUILD_DIR)/6_eco.odb
file delete $::env(BUILD_DIR)/eco_typ.spef $::env(BUILD_DIR)/eco_slow.spef $::env(BUILD_DIR)/eco_fast.spef
