source flow/settings.tcl
source flow/kit.tcl
source flow/clock.tcl

set out_dir $::env(ECO_OUT)
file mkdir $out_dir/reports
read_db $::env(ECO_START)
source flow/rc.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc flow/constraints/kpsd_func.sdc
set_dont_use $::env(DONT_USE_CELLS)

# cells of the base revision
set before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        continue
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
remove_fillers
global_route -start_incremental

# Object names from synthesis hold brackets, which the database keeps
# escaped.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc register {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "register $name is not in the start database"
    }
    return $inst
}

proc synthesized_net {name} {
    set net [[ord::get_db_block] findNet [db_name $name]]
    if {$net eq "NULL" || [net_driver $net] eq ""} {
        error "net $name is not in the start database or has no driver"
    }
    return $net
}

proc pin_net {inst pin} {
    [$inst findITerm $pin] getNet
}

# Copies of a signal: a net and the nets behind buffers on it, from the net
# that drives it through buffers.
proc copies {net} {
    set found [list $net]
    foreach term [net_loads $net] {
        set inst [$term getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend found {*}[copies [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

proc signal_root {net} {
    while {[set driver [net_driver $net]] ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# The pin of a cell that a signal reaches, on any copy and on whichever of
# its like pins the repairs swapped it to.
proc pin_on {inst net} {
    set nets [copies [signal_root $net]]
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] in $nets} {
            return [[$term getMTerm] getName]
        }
    }
    error "[$net getName] does not reach [$inst getName]"
}

# Every net that the revision connects or disconnects is recorded, so that
# only those nets are routed again.
set touched {}
proc attach {inst pin net} {
    global touched
    set term [$inst findITerm $pin]
    if {[$term getNet] ne "NULL"} {
        dict set touched [[$term getNet] getName] 1
        $term disconnect
    }
    $term connect $net
    dict set touched [$net getName] 1
}

set added {}
proc new_cell {master name pins} {
    global added
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $name]]
    foreach {pin net} $pins {
        attach $inst $pin $net
    }
    lappend added $inst
    return $inst
}

# A new net is named after its cell with a suffix, since a net and a cell
# of one name make a parasitics file ambiguous.
proc output_net {inst name} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            set net [odb::dbNet_create [ord::get_db_block] [db_name ${name}_net]]
            attach $inst [[$term getMTerm] getName] $net
            return $net
        }
    }
}

# A gate with a new function takes over a net and every load on it. The
# cell that drove it keeps driving the base revision's function on a net of
# its own, which is returned.
proc take_over {net master name pins} {
    set driver [net_driver $net]
    set base [odb::dbNet_create [ord::get_db_block] "[$net getName]_base"]
    attach [$driver getInst] [[$driver getMTerm] getName] $base
    set inst [new_cell $master $name [lmap word $pins {expr {$word eq "base" ? $base : $word}}]]
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            attach $inst [[$term getMTerm] getName] $net
        }
    }
    return $base
}

# new flip-flops
# Each takes the scan flip-flop, reset and scan enable of a register beside
# it in the same clock domain; its clock leaf is chosen once it is placed.
set flops {}
proc new_flop {name reference q_name} {
    global flops
    set ref [register $reference]
    set inst [new_cell [regsub {_[0-9]+$} [[$ref getMaster] getName] _1] $name [list RESET_B [pin_net $ref RESET_B] SCE [pin_net $ref SCE]]]
    set q [[ord::get_db_block] findNet [db_name $q_name]]
    if {$q eq "NULL"} {
        set q [odb::dbNet_create [ord::get_db_block] [db_name $q_name]]
    }
    attach $inst Q $q
    lappend flops $inst $ref
    return $q
}

set connect_mode [new_flop {u_labeler.connect_mode$_DFFE_PN0P_} {u_labeler.last_column$_DFF_PN0_} u_labeler.connect_mode]
set north_before_valid [new_flop {u_labeler.north_before_valid$_DFF_PN0_} {u_labeler.north_valid$_DFF_PN0_} u_labeler.north_before_valid]
set north_before_seen [new_flop {u_labeler.north_before_seen$_DFF_PN0_} {u_labeler.first_column$_DFF_PN0_} u_labeler.north_before_seen]
set update_pixel [new_flop {u_labeler.update_pixel$_DFF_PN0_} {u_labeler.update_valid$_DFF_PN0_} u_labeler.update_pixel]
set second_pixel [new_flop {u_record_store.second_pixel$_DFF_PN0_} {u_record_store.second_running$_DFF_PN0_} u_record_store.second_pixel]
set third_pixel [new_flop {u_record_store.third_pixel$_DFF_PN0_} {u_record_store.third_running$_DFF_PN0_} u_record_store.third_pixel]
set connect8 [new_flop {u_regs.connect8$_DFFE_PN0P_} {u_regs.belt_level[0]$_DFFE_PN0P_} connect8]

# base revision's signals
# Registers are found by name, and the decision's inner signals by the
# names that synthesis gave their nets. In the labeler W is the label of the
# pixel before, N the previous line's label above and NW the one before N.
set north_valid [pin_net [register {u_labeler.north_valid$_DFF_PN0_}] Q]
set last_column [pin_net [register {u_labeler.last_column$_DFF_PN0_}] Q]
set west_run [synthesized_net u_labeler.west_run]
set not_west_run [synthesized_net _04655_]
set not_first_column [synthesized_net _04654_]
set pick_ready [synthesized_net _04673_]
set not_bypass [synthesized_net _08891_]
set foreground [synthesized_net _08894_]
set decided [pin_net [register {u_labeler.update_valid$_DFF_PN0_}] D]
set event [pin_net [$block findInst u_labeler.u_event_gate.u_cell] GATE]
set table_gate [$block findInst u_labeler.u_table_gate.u_cell]
set table_enable [pin_net $table_gate GATE]
set merge_and [$block findInst _38149_]
set join_nand [$block findInst _43033_]
set merge_foreground [pin_on $merge_and $foreground]
set merge_bypass [pin_on $merge_and $not_bypass]
set join_north [pin_on $join_nand $north_valid]

# diagonal join
# A run start with no W and no N joins NW, which W then holds. NW counts
# once the mode is set and N was valid at the event before, outside column
# 0. Pick-ready and bypass are cut off for the join, so that the pick selects
# W and the joined root resolves to W. Pick-ready takes the NW term beside
# N, so that W, which arrives last, still passes a single gate.
set northwest [new_cell sg13g2_and3_1 u_labeler.eco8_northwest [list A $connect_mode B $north_before_valid C $not_first_column]]
set northwest [output_net $northwest u_labeler.eco8_northwest]
set pick_gate [[net_driver $pick_ready] getInst]
if {![string match sg13g2_nor2_* [[$pick_gate getMaster] getName]] || $west_run ni [list [pin_net $pick_gate A] [pin_net $pick_gate B]]} {
    error "pick-ready is not a nor2 of west_run and N"
}
set north_pin [expr {[pin_net $pick_gate A] eq $west_run ? "B" : "A"}]
set north_or_northwest [new_cell sg13g2_or2_1 u_labeler.eco8_north_or_northwest [list A [pin_net $pick_gate $north_pin] B $northwest]]
set pick_ready_base [take_over $pick_ready sg13g2_nor2_2 u_labeler.eco8_pick_ready \
    [list A $west_run B [output_net $north_or_northwest u_labeler.eco8_north_or_northwest]]]
set diagonal [new_cell sg13g2_and2_1 u_labeler.eco8_diagonal_join [list A $northwest B $pick_ready_base]]
set diagonal [output_net $diagonal u_labeler.eco8_diagonal_join]
set not_bypass_base [take_over $not_bypass sg13g2_nor2b_2 u_labeler.eco8_not_bypass [list A $diagonal B_N base]]

# The merge test needs no bypass change, since a diagonal join has no W, so
# the merge gate keeps the base signal and its timing.
attach $merge_and $merge_bypass $not_bypass_base

# merge on background pixels too, and join on NW
# The join gate already requires no W, so NW stands in for the whole
# diagonal term there.
set merge_pixel [new_cell sg13g2_or2_1 u_labeler.eco8_merge_pixel [list A $foreground B $connect_mode]]
attach $merge_and $merge_foreground [output_net $merge_pixel u_labeler.eco8_merge_pixel]
set north_or_northwest_join [new_cell sg13g2_or2_1 u_labeler.eco8_join_north [list A $north_valid B $northwest]]
attach $join_nand $join_north [output_net $north_or_northwest_join u_labeler.eco8_join_north]

# seen test
# A join on NW takes NW's seen bit from the event before, and a bypassed N
# counts as seen in 8-connected mode. The grow gate (a new label, or a
# joined or merged root not yet seen in the line) keeps the seen lookup on
# its own input, which is the slowest; the new terms go on the other two.
set grow_gate [[net_driver [synthesized_net u_labeler.grow]] getInst]
if {![string match sg13g2_a21o_* [[$grow_gate getMaster] getName]]} {
    error "the grow gate of the labeler is [[$grow_gate getMaster] getName], expected an a21o"
}
set join_or_merge [pin_net [register {u_labeler.update_read$_DFF_PN0_}] D]
set join_or_merge_pin [pin_on $grow_gate $join_or_merge]
set not_north_seen [pin_net $grow_gate [expr {$join_or_merge_pin eq "A1" ? "A2" : "A1"}]]
set new_label [pin_net $grow_gate B1]
set bypass_seen [new_cell sg13g2_nand3b_1 u_labeler.eco8_bypass_seen [list A_N $not_bypass_base B $connect_mode C $not_first_column]]
set bypass_seen [output_net $bypass_seen u_labeler.eco8_bypass_seen]
set north_decides [new_cell sg13g2_nor2b_1 u_labeler.eco8_north_decides [list A $diagonal B_N $bypass_seen]]
set north_decides [output_net $north_decides u_labeler.eco8_north_decides]
set before_unseen [new_cell sg13g2_nor2b_1 u_labeler.eco8_before_unseen [list A $north_before_seen B_N $diagonal]]
set before_unseen [output_net $before_unseen u_labeler.eco8_before_unseen]
set grow_north [new_cell sg13g2_and2_1 u_labeler.eco8_grow_north [list A $join_or_merge B $north_decides]]
set grow_other [new_cell sg13g2_a21o_1 u_labeler.eco8_grow_other [list A1 $join_or_merge A2 $before_unseen B1 $new_label]]
attach $grow_gate $join_or_merge_pin [output_net $grow_north u_labeler.eco8_grow_north]
attach $grow_gate B1 [output_net $grow_other u_labeler.eco8_grow_other]
set seen_next [new_cell sg13g2_nand3_1 u_labeler.eco8_seen_next [list A $not_west_run B $not_north_seen C $bypass_seen]]
attach [register {u_labeler.north_before_seen$_DFF_PN0_}] D [output_net $seen_next u_labeler.eco8_seen_next]
attach [register {u_labeler.north_before_valid$_DFF_PN0_}] D $north_valid

# record update on merges, and the pixel flag beside it
# A join is always a pixel, so the event's join-or-merge stands in for its
# merge here, away from the merge signal's own heavy tree.
set event_update [new_cell sg13g2_and2_1 u_labeler.eco8_event_update [list A $event B $join_or_merge]]
set update [new_cell sg13g2_or2_1 u_labeler.eco8_update [list A $decided B [output_net $event_update u_labeler.eco8_event_update]]]
attach [register {u_labeler.update_valid$_DFF_PN0_}] D [output_net $update u_labeler.eco8_update]
attach [register {u_labeler.update_pixel$_DFF_PN0_}] D $decided
attach [register {u_record_store.second_pixel$_DFF_PN0_}] D $update_pixel
attach [register {u_record_store.third_pixel$_DFF_PN0_}] D $second_pixel

# The table clock also runs for a background merge.
set background_merge [new_cell sg13g2_and4_1 u_labeler.eco8_background_merge [list A $event B $connect_mode C $west_run D $north_valid]]
set table_on [new_cell sg13g2_or2_1 u_labeler.eco8_table_enable [list A $table_enable B [output_net $background_merge u_labeler.eco8_background_merge]]]
attach $table_gate GATE [output_net $table_on u_labeler.eco8_table_enable]

# mode, taken at the end of each line
set mode_next [new_cell sg13g2_mux2_1 u_labeler.eco8_mode_next [list S $last_column A0 $connect_mode A1 $connect8]]
attach [register {u_labeler.connect_mode$_DFFE_PN0P_}] D [output_net $mode_next u_labeler.eco8_mode_next]

# The area sum takes the pixel flag as its carry-in in place of the valid
# flag, now that an update can be a merge alone.
proc logic_loads {net} {
    set loads {}
    foreach term [net_loads $net] {
        set master [[$term getInst] getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} {
            lappend loads {*}[logic_loads [[[$term getInst] findITerm X] getNet]]
        } elseif {![$master isSequential] && [$master findMTerm GCLK] eq "NULL" && [$master getName] ne $::antenna_diode} {
            lappend loads $term
        }
    }
    return $loads
}
set carry_pins [logic_loads [pin_net [register {u_record_store.third_valid$_DFF_PN0_}] Q]]
if {[llength $carry_pins] != 2} {
    error "the area sum takes third_valid at [llength $carry_pins] pins, expected 2"
}
foreach term $carry_pins {
    attach [$term getInst] [[$term getMTerm] getName] $third_pixel
}

# control register, bit 0 at address 2
# Synthesis decoded the address in three fields: bits 1:0 against 2, and
# bits 3:2 and 7:4 against zero.
set address_low [synthesized_net _26738_]
set address_middle [synthesized_net _17255_]
set address_high [synthesized_net _17263_]
set write_access [synthesized_net _17274_]
set not_read_bit [synthesized_net _30511_]
set control_write [new_cell sg13g2_and4_1 u_regs.eco8_control_write [list A $address_low B $address_middle C $address_high D $write_access]]
set control_next [new_cell sg13g2_mux2_1 u_regs.eco8_control_next [list S [output_net $control_write u_regs.eco8_control_write] \
    A0 $connect8 A1 [pin_net [register {u_reg_front.hold_wdata[0]$_DFFE_PP_}] Q]]]
attach [register {u_regs.connect8$_DFFE_PN0P_}] D [output_net $control_next u_regs.eco8_control_next]
set control_read [new_cell sg13g2_nand4_1 u_regs.eco8_control_read [list A $address_low B $address_middle C $address_high D $connect8]]
take_over $not_read_bit sg13g2_and2_1 u_regs.eco8_read_bit [list A base B [output_net $control_read u_regs.eco8_control_read]]

# placement
# A new cell stands at the mean of the centres of the nets that it
# connects, each net counted once however many pins it has, and a
# flip-flop's reference register counts as one more. A few passes let the
# new cells settle among themselves before they are legalized with every
# other cell locked.
proc beside {inst extra} {
    set points {}
    if {[llength $extra]} {
        lappend points [centre $extra]
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$term getMTerm] getName] in {CLK RESET_B SCE SCD}} {
            continue
        }
        set others {}
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [[$other getInst] getPlacementStatus] ne "NONE"} {
                lappend others $other
            }
        }
        if {[llength $others]} {
            lappend points [centre $others]
        }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    place_at $inst [list $x $y]
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach {flop reference} $flops {
        beside $flop [list [$reference findITerm CLK]]
    }
    foreach inst $added {
        if {$inst ni [dict keys $flops]} {
            beside $inst {}
        }
    }
}

proc distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] other_x other_y
    expr {abs($x - $other_x) + abs($y - $other_y)}
}

# Each input of a new cell then takes the nearest copy of its signal that
# stays within the kit's fanout limit with the new load, so that no new
# load hangs a long wire on a small driver or overloads a reset or scan
# enable buffer.
set fanout_limit 8

foreach inst $added {
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getMTerm] getName] in {CLK SCD}} {
            continue
        }
        set current [$term getNet]
        set best $current
        set best_distance ""
        foreach net [copies [signal_root $current]] {
            set driver [net_driver $net]
            set loads [expr {[llength [net_loads $net]] + ($net ne $current)}]
            if {$driver ne "" && $loads <= $fanout_limit
                && ($best_distance eq "" || [distance $inst [$driver getInst]] < $best_distance)} {
                set best $net
                set best_distance [distance $inst [$driver getInst]]
            }
        }
        if {$best ne $current} {
            attach $inst [[$term getMTerm] getName] $best
        }
    }
}

proc legalize {changed} {
    global before
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && $name ni $changed} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize {}

# clock leaves
# A new flip-flop joins the nearest leaf of its reference register's own
# clock, the labeler's event clock or a record store gate's clock behind the
# gate, or clk itself, that still has room under the fanout limit.
proc clock_domain {net} {
    while {[set driver [net_driver $net]] ne ""} {
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

# A leaf's distance is that of its nearest sink, where the new branch
# joins it.
proc leaf_distance {flop leaf} {
    tcl::mathfunc::min {*}[lmap term [net_loads $leaf] {distance $flop [$term getInst]}]
}

set eco_report [open $out_dir/reports/eco8.txt w]
foreach {flop reference} $flops {
    set best ""
    foreach leaf [register_leaves [clock_domain [pin_net $reference CLK]] 0] {
        if {[llength [net_loads $leaf]] < $leaf_sinks && ($best eq "" || [leaf_distance $flop $leaf] < [leaf_distance $flop $best])} {
            set best $leaf
        }
    }
    if {$best eq ""} {
        error "no leaf of [[pin_net $reference CLK] getName] has room for [$flop getName]"
    }
    puts $eco_report [format "%s: leaf %s, %d sinks before, %.1f um from the nearest" [$flop getName] [$best getName] \
        [llength [net_loads $best]] [ord::dbu_to_microns [leaf_distance $flop $best]]]
    attach $flop CLK $best
}

# scan chains
# Each new flip-flop goes into the chain link of the nearest scan flip-flop
# on the same leaf, or failing that in the same clock, and takes over the
# scan input of that flip-flop. Synchronizer stages are left out, so that a
# first stage keeps feeding its second stage alone.
proc clock_root {term} {
    set net [$term getNet]
    while {[llength [$net getBTerms]] == 0} {
        set inst [[net_driver $net] getInst]
        set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

proc chain_candidate {inst flop} {
    if {$inst eq $flop || [$inst findITerm SCD] eq "NULL" || [pin_net $inst SCD] eq "NULL" || [string match *sync.* [$inst getName]]} {
        return 0
    }
    set driver [net_driver [pin_net $inst SCD]]
    expr {$driver eq "" || ![string match *sync.* [[$driver getInst] getName]]}
}

proc nearest {flop candidates} {
    set best ""
    foreach inst $candidates {
        if {$best eq "" || [distance $flop $inst] < [distance $flop $best]} {
            set best $inst
        }
    }
    return $best
}

foreach {flop reference} $flops {
    set candidates {}
    foreach term [net_loads [pin_net $flop CLK]] {
        if {[chain_candidate [$term getInst] $flop]} {
            lappend candidates [$term getInst]
        }
    }
    if {![llength $candidates]} {
        set root [clock_root [$flop findITerm CLK]]
        foreach inst [$block getInsts] {
            if {[chain_candidate $inst $flop] && [clock_root [$inst findITerm CLK]] eq $root} {
                lappend candidates $inst
            }
        }
    }
    set next [nearest $flop $candidates]
    set link [pin_net $next SCD]
    set driver [net_driver $link]
    attach $flop SCD $link
    attach $next SCD [pin_net $flop Q]
    puts $eco_report "[$flop getName]: scan link from [expr {$driver eq "" ? [$link getName] : [[$driver getInst] getName]}] to [$next getName]"
}

# timing
# Placement estimates cover the nets that the revision made or changed,
# and the base revision's extracted parasitics every other net. The
# extracted file still names the old pins of the changed nets, which the
# reader reports (STA-1651) and the estimates then replace.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_VIEWS)/kpsd_$corner.spef
}
foreach name [dict keys $touched] {
    if {[$block findNet $name] ne "NULL"} {
        est::estimate_parasitic_net [sta::find_net $name]
    }
}

# repair
# The new cells count against the revision's limit of 300 cells added or
# moved, and the hold repair gets what is left of it after a reserve for
# antenna diodes.
set cell_limit 300
set diode_reserve 20
set mode func
set stage eco8_placed
source flow/timing_summary.tcl

# As in the base revision's stages, scan_en and test_mode keep their hold
# checks only, so that the scan links are repaired for hold.
read_sdc flow/constraints/kpsd_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_max_transition $max_data_slew [current_design]
# Slew and capacitance first, with the base revision's margins: on r12's
# frozen database the control read gate stood 470 um from the address
# decode that it taps, the decode's nor4_1 then drove 98 fF at a 2.55 ns
# slew, which the setup repair left at +0.168 ns on its estimate, and the
# routed wire took the register read path to -0.151 ns.
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -max_passes 20
set room [expr {$cell_limit - $diode_reserve - [llength [$block getInsts]] + [dict size $before]}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent [expr {100.0 * $room / [llength [$block getInsts]]}]

# Cells that the repair resized or added are legalized with the others
# locked again. The repair neither swaps pins nor removes buffers, so every
# connection that it changes is on one of these cells.
proc changed_cells {} {
    global before
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            lappend changed $name
        }
    }
    return $changed
}
legalize [changed_cells]
set stage eco8_repaired
read_sdc flow/constraints/kpsd_func.sdc
source flow/timing_summary.tcl

# routing
# Only the nets of new, resized or moved cells and the nets that the
# revision rewired lose their wires and are routed again.
foreach name [changed_cells] {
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
detailed_route -output_drc $out_dir/reports/eco8_drc.rpt -droute_end_iter $route_iterations -verbose 1
for {set round 0} {$round < 3 && [check_antennas -report_file $out_dir/reports/eco8_antenna.rpt] > 0} {incr round} {
    repair_antennas $antenna_diode -iterations 1
    detailed_route -output_drc $out_dir/reports/eco8_drc.rpt -droute_end_iter $route_iterations -verbose 1
}

# repair against the routed wires
# The placement estimates of the nets that the revision rewired read short
# of their routed wires: in run r17 the net that the north label's index
# buffer fanout23339 drives read 114 fF estimated and 167 fF routed, and
# the revision's worst path, from u_labeler.north_label[3] to the merge
# table, fell from +0.213 ns to +0.030 ns once routed. So the routed
# revision is extracted as in the final stage (the slow corner's
# capacitance up by 12%, the fast corner's down by 12%) and repaired once
# more with the same moves; the cells that this adds or resizes are
# legalized with every other cell locked, and their nets are routed again.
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
# This session estimated the parasitics from placement above. The resizer
# is told that they now come from the routed wires, so that it keeps the
# extracted ones and estimates only the nets that it changes. In run r17 a
# build without this line sized up the same buffer in its round, so the
# line states the source rather than leaving it to the tool.
est::set_parasitics_src detailed_routing
read_sdc flow/constraints/kpsd_func.sdc
set stage eco8_routed
source flow/timing_summary.tcl
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_max_transition $max_data_slew [current_design]
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc round_changed {} {
    global routed
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $routed $name] || [dict get $routed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            lappend changed $name
        }
    }
    return $changed
}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -max_passes 20
set room [expr {$cell_limit - $diode_reserve - [llength [$block getInsts]] + [dict size $before]}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent [expr {max(0.0, 100.0 * $room / [llength [$block getInsts]])}]
set changed [round_changed]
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
foreach name [round_changed] {
    foreach term [[$block findInst $name] getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] in {SIGNAL CLOCK}} {
            dict set touched [[$term getNet] getName] 1
        }
    }
}
set round_rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr round_rerouted
    }
}
puts $eco_report "round on the routed revision: [llength [round_changed]] cells added or changed, $round_rerouted nets rerouted"
foreach name [round_changed] {
    set inst [$block findInst $name]
    if {[dict exists $routed $name]} {
        puts $eco_report "round: $name [lindex [dict get $routed $name] 0] to [[$inst getMaster] getName]"
    } else {
        puts $eco_report "round: added $name [[$inst getMaster] getName]"
    }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/eco8_drc.rpt -droute_end_iter $route_iterations -verbose 1
for {set round 0} {$round < 3 && [check_antennas -report_file $out_dir/reports/eco8_antenna.rpt] > 0} {incr round} {
    repair_antennas $antenna_diode -iterations 1
    detailed_route -output_drc $out_dir/reports/eco8_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
file delete $out_dir/eco8_typ.spef $out_dir/eco8_slow.spef $out_dir/eco8_fast.spef

filler_placement $fill_cells
global_connect
check_placement
write_db $out_dir/6_eco8.odb

# report
set added_cells 0
set moved_cells 0
foreach name [changed_cells] {
    if {[dict exists $before $name]} {
        if {[lrange [dict get $before $name] 1 end] ne [list {*}[[$block findInst $name] getLocation] [[$block findInst $name] getOrient]]} {
            incr moved_cells
            puts $eco_report "moved $name"
        }
    } elseif {[[[$block findInst $name] getMaster] getName] ni $fill_cells} {
        incr added_cells
    }
}
set drc [open $out_dir/reports/eco8_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
puts $eco_report "cells added $added_cells, moved $moved_cells, of $cell_limit"
foreach name [changed_cells] {
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[[$block findInst $name] getMaster] getName]} {
        puts $eco_report "resized $name: [lindex [dict get $before $name] 0] to [[[$block findInst $name] getMaster] getName]"
    }
}
puts $eco_report "nets rerouted $rerouted"
puts $eco_report "router violations $markers"
puts $eco_report "antenna violations [check_antennas -report_file $out_dir/reports/eco8_antenna.rpt]"
close $eco_report
if {$added_cells + $moved_cells > $cell_limit} {
    error "$added_cells cells added and $moved_cells moved, over the limit of $cell_limit"
}
