source flow/settings.tcl
source flow/kit.tcl
source flow/clock.tcl
set_thread_count $route_threads

# Round on the routed 8-connectivity revision
# The revision's script repairs on placement estimates of the nets that it
# rewired, and those read short of their routed wires: in run r17 the net
# that the north label's index buffer fanout23339 drives read 114 fF
# estimated and 167 fF routed, and the revision's worst path, from
# u_labeler.north_label[3] to the merge table, fell from +0.213 ns to
# +0.030 ns once routed. So the routed revision is extracted here as in the
# final stage and repaired with the script's own moves against the
# extracted wires. The round runs in a session of its own, because a
# session that has estimated parasitics repairs on estimates again: run
# inside the script, the repair found no setup violation at +0.030 ns.
set out_dir $::env(ECO_OUT)
read_db $out_dir/6_eco8_routed.odb
source flow/rc.tcl
set block [ord::get_db_block]

# parasitics of the routed wires, the slow corner's capacitance up by 12%
# and the fast corner's down by 12%, as in the final stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/eco8_typ.spef
set nominal [open $out_dir/eco8_typ.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [open $out_dir/eco8_$corner.spef w]
    puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $spef
    read_spef -corner $corner $out_dir/eco8_$corner.spef
}
set ::clock_tree_built 1
read_sdc flow/constraints/kpsd_func.sdc
set_dont_use $::env(DONT_USE_CELLS)
set mode func
set stage eco8_routed
source flow/timing_summary.tcl

# the base revision's cells, written by the revision's script
set base {}
set listing [open $out_dir/reports/eco8_base_cells.txt]
foreach line [split [string trim [read $listing]] \n] {
    dict set base [lindex $line 0] [lrange $line 1 end]
}
close $listing
if {[dict size $base] == 0} {
    error "no base cells in $out_dir/reports/eco8_base_cells.txt"
}

# cells before the round
set routed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        continue
    }
    dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc changed_since {cells} {
    global fill_cells
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] in $fill_cells} {
            continue
        }
        if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            lappend changed $name
        }
    }
    return $changed
}

# repair, as in the revision's script: scan_en and test_mode keep their
# hold checks only, and the repair neither swaps pins nor removes buffers,
# so every connection that it changes is on a cell that it adds or resizes
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_max_transition $max_data_slew [current_design]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -max_passes 20
set cell_limit 300
set diode_reserve 20
set changed_base [llength [changed_since $base]]
set room [expr {$cell_limit - $diode_reserve - $changed_base}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent [expr {max(0.0, 100.0 * $room / [llength [$block getInsts]])}]

# The cells that the round changed are legalized with every other cell
# locked, and their nets lose their wires and are routed again.
set changed [changed_since $routed]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set touched {}
foreach name [changed_since $routed] {
    foreach term [[$block findInst $name] getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] in {SIGNAL CLOCK}} {
            dict set touched [[$term getNet] getName] 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/eco8_round_drc.rpt -droute_end_iter $route_iterations -verbose 1
for {set round 0} {$round < 3 && [check_antennas -report_file $out_dir/reports/eco8_round_antenna.rpt] > 0} {incr round} {
    repair_antennas $antenna_diode -iterations 1
    detailed_route -output_drc $out_dir/reports/eco8_round_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement
write_db $out_dir/6_eco8.odb
file delete $out_dir/eco8_typ.spef $out_dir/eco8_slow.spef $out_dir/eco8_fast.spef

# report, appended to the revision's
set round_cells [changed_since $routed]
set added 0
set moved 0
foreach name [changed_since $base] {
    if {[dict exists $base $name]} {
        if {[lrange [dict get $base $name] 1 end] ne [list {*}[[$block findInst $name] getLocation] [[$block findInst $name] getOrient]]} {
            incr moved
        }
    } else {
        incr added
    }
}
set drc [open $out_dir/reports/eco8_round_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
set report [open $out_dir/reports/eco8.txt a]
puts $report "round on the routed revision: [llength $round_cells] cells added or changed, $rerouted nets rerouted"
foreach name $round_cells {
    if {[dict exists $routed $name]} {
        puts $report "round: [dict get $routed $name] to [[[$block findInst $name] getMaster] getName] [[$block findInst $name] getLocation] $name"
    } else {
        puts $report "round: added [[[$block findInst $name] getMaster] getName] $name"
    }
}
puts $report "after the round: cells added $added, moved $moved, of $cell_limit"
puts $report "round router violations $markers"
puts $report "round antenna violations [check_antennas -report_file $out_dir/reports/eco8_round_antenna.rpt]"
close $report
if {$added + $moved > $cell_limit} {
    error "$added cells added and $moved moved, over the limit of $cell_limit"
}
