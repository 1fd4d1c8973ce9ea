source flow/settings.tcl
source flow/lookup.tcl
source flow/kit.tcl
source flow/clock.tcl

read_db $::env(BUILD_DIR)/4_place.odb
source flow/rc.tcl
read_sdc flow/constraints/kpsd_func.sdc
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set block [ord::get_db_block]

# macro clock pins
# The macros come off clk here, so that the tree builder balances only the
# registers. Their own branch is added once the register tree stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] in {A_CLK B_CLK}} {
            lappend macro_clock_pins $term
            $term disconnect
        }
    }
}

# clock roots at the pins
# Each clock pin gets its own root buffer beside it, so that the trees
# start at the pins.
foreach port {clk reg_clk} {
    set net [[$block findBTerm $port] getNet]
    set box [[$block findBTerm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_root_$port]
    set root_net [odb::dbNet_create $block clknet_root_$port]
    $root_net setSigType CLOCK
    foreach term [net_loads $net] {
        $term disconnect
        $term connect $root_net
    }
    [$root findITerm A] connect $net
    [$root findITerm X] connect $root_net
    place_at $root [list $x [expr {min(max($y, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax])}]]
}

# register trunk
# The macros block Metal1 to Metal4 and Metal5 runs east to west, so a
# clock net that crosses a macro row is routed round through the spine.
# The tree builder's nets that crossed rows came out up to three times
# their length in global routing, and spread the registers by 0.85 ns
# there. So the clk sinks are split by channel, the spine's by the nearest
# channel, and a trunk from the root up the spine to the middle of the
# channels branches to a tap at each channel's height. Every branch has
# the same number of repeaters, so the taps come close in time, and the
# tree builder works below the taps only.
set west_box [[find_macro u_lb_e1_e2] getBBox]
set spine_low [$west_box xMax]
set spine_high [[[find_macro u_flag_delay] getBBox] xMin]
set spine_x [expr {($spine_low + $spine_high) / 2}]
set tap_master [[ord::get_db] findMaster $clock_root_buffer]
set early_master [[ord::get_db] findMaster $early_gate_buffer]
set channel_middles {}
foreach {channel units} $channel_macros {
    set low [[[find_macro [lindex $units 0]] getBBox] yMax]
    set high [[[find_macro [lindex $units 1]] getBBox] yMin]
    dict set channel_middles $channel [expr {($low + $high) / 2}]
}
set root_net [$block findNet clknet_root_clk]
set channel_sinks {}
foreach term [net_loads $root_net] {
    lassign [$term getAvgXY] found x y
    set nearest ""
    dict for {channel middle} $channel_middles {
        if {$nearest eq "" || abs($y - $middle) < $distance} {
            set nearest $channel
            set distance [expr {abs($y - $middle)}]
        }
    }
    dict lappend channel_sinks $nearest $term
    $term disconnect
}
set middles [dict values $channel_middles]
set branch_point [list $spine_x [expr {([tcl::mathfunc::min {*}$middles] + [tcl::mathfunc::max {*}$middles]) / 2}]]
lassign [[$block findInst clkbuf_root_clk] getLocation] root_x root_y
set branch [odb::dbInst_create $block $tap_master clkbuf_trunk_branch]
set branch_net [odb::dbNet_create $block clknet_trunk_branch]
$branch_net setSigType CLOCK
[$branch findITerm A] connect [repeat_line $root_net [list $root_x $root_y] $branch_point $tap_master clkbuf_trunk $trunk_repeat_step]
[$branch findITerm X] connect $branch_net
place_at $branch $branch_point
set longest [tcl::mathfunc::max {*}[lmap middle $middles {expr {abs($middle - [lindex $branch_point 1])}}]]
set repeaters [expr {int(ceil(double($longest) / [ord::microns_to_dbu $trunk_repeat_step])) - 1}]
set clock_nets {}
dict for {channel sinks} $channel_sinks {
    set tap_point [list $spine_x [dict get $channel_middles $channel]]
    set tap [odb::dbInst_create $block $tap_master clkbuf_tap_$channel]
    set tap_net [odb::dbNet_create $block clknet_tap_$channel]
    $tap_net setSigType CLOCK
    set feed_net [repeat_line $branch_net $branch_point $tap_point $tap_master clkbuf_trunk_$channel $trunk_repeat_step $repeaters]
    [$tap findITerm A] connect $feed_net
    [$tap findITerm X] connect $tap_net
    place_at $tap $tap_point
    foreach term $sinks {
        set gate [$term getInst]
        if {[[$gate getMaster] findMTerm GCLK] ne "NULL" && [llength [net_loads [[$gate findITerm GCLK] getNet]]] > $early_gate_registers} {
            set early [odb::dbInst_create $block $early_master [fresh_name clkbuf_early]]
            set early_net [odb::dbNet_create $block clknet_[string range [$early getName] 7 end]]
            $early_net setSigType CLOCK
            [$early findITerm A] connect [repeat_line $feed_net $tap_point [lrange [$term getAvgXY] 1 2] $tap_master [$early getName]_line $trunk_repeat_step]
            [$early findITerm X] connect $early_net
            $term connect $early_net
            place_at $early [lrange [$term getAvgXY] 1 2]
            continue
        }
        $term connect $tap_net
    }
    lappend clock_nets [$tap_net getName]
}
detailed_placement

# gated registers by channel
# A clock gate's registers can lie in several channels. The tree builder
# then clustered registers of two channels under one leaf, and the final
# reroute took that net round through the spine (0.15 ns late in r07). The
# registers of a gate that lie in another channel than the gate, the
# spine's included, hang on a buffer of their own in the spine at that
# channel's height, and the tree builder works below it. The run to that
# buffer enters the spine through a buffer at the gate's height, and both
# legs are repeated at the trunk's step, because a slow edge at its end
# made the far registers late at the fast corner alone.
# A register in the spine itself crosses no macro row to reach the gate,
# so one that lies between the middles of the channels next to the gate's
# stays on the gate's own tree. On a channel buffer, at that channel's
# middle, such registers came three stages deeper behind the gate than
# its near ones (0.45 ns at the slow corner behind the labeler's slot gate
# in r16), and the near ones were padded behind the gate to match, which
# came off the time of the gate's enable.
proc channel_of {term} {
    global channel_middles
    lassign [$term getAvgXY] found x y
    set nearest ""
    dict for {channel middle} $channel_middles {
        if {$nearest eq "" || abs($y - $middle) < $distance} {
            set nearest $channel
            set distance [expr {abs($y - $middle)}]
        }
    }
    return $nearest
}
set gate_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
        continue
    }
    set gate_net [[$inst findITerm GCLK] getNet]
    lappend gate_nets [$gate_net getName]
    set gate_channel [channel_of [$inst findITerm CLK]]
    set gate_middle [dict get $channel_middles $gate_channel]
    set below -Inf
    set above Inf
    foreach middle [dict values $channel_middles] {
        if {$middle < $gate_middle && $middle > $below} {
            set below $middle
        }
        if {$middle > $gate_middle && $middle < $above} {
            set above $middle
        }
    }
    set far {}
    set spine_kept 0
    foreach term [net_loads $gate_net] {
        set channel [channel_of $term]
        lassign [$term getAvgXY] found x y
        if {$channel ne $gate_channel && !($x > $spine_low && $x < $spine_high && $y > $below && $y < $above)} {
            dict lappend far $channel $term
        } elseif {$channel ne $gate_channel} {
            incr spine_kept
        }
    }
    puts "[$inst getName]: [llength [net_loads $gate_net]] registers, [tcl::mathop::+ 0 {*}[lmap {c t} $far {llength $t}]] on channel buffers, $spine_kept of other channels in the spine on the gate's tree"
    dict for {channel terms} $far {
        set name [fresh_name clkbuf_channel]
        set buffer [odb::dbInst_create $block $tap_master $name]
        set buffer_net [odb::dbNet_create $block clknet_channel_[string range $name 15 end]]
        $buffer_net setSigType CLOCK
        foreach term $terms {
            $term disconnect
            $term connect $buffer_net
        }
        set gate_point [centre [list [$inst findITerm GCLK]]]
        set corner [list $spine_x [lindex $gate_point 1]]
        set point [list $spine_x [dict get $channel_middles $channel]]
        set entry [odb::dbInst_create $block $tap_master ${name}_entry]
        set entry_net [odb::dbNet_create $block clknet_[string range $name 7 end]_entry]
        $entry_net setSigType CLOCK
        [$entry findITerm A] connect [repeat_line $gate_net $gate_point $corner $tap_master ${name}_run $trunk_repeat_step]
        [$entry findITerm X] connect $entry_net
        place_at $entry $corner
        [$buffer findITerm A] connect [repeat_line $entry_net $corner $point $tap_master ${name}_line $trunk_repeat_step]
        [$buffer findITerm X] connect $buffer_net
        place_at $buffer $point
        lappend gate_nets [$buffer_net getName]
    }
}
detailed_placement

# labeler region: channel B east of the west column, spine included
set labeler_region [list [$west_box xMax] [[[find_macro u_flag_delay] getBBox] yMax] \
    [[$block getCoreArea] xMax] [[[find_macro u_record_store] getBBox] yMin]]

# register trees
# Below the taps, below each clock gate and its channel buffers, and below
# the reg_clk root. Every leaf and every register in it is padded later, so
# the trees need no balancing of their own and take as few buffers as the
# fanout allows.
lappend clock_nets clknet_root_reg_clk {*}$gate_nets
foreach name $clock_nets {
    build_tree [$block findNet $name] $clock_leaf_buffer $clock_level_buffer $leaf_sinks \
        $labeler_region $labeler_leaf_sinks $clock_fanout $leaf_span
}
detailed_placement

# clock gate outputs
# A clock gate is a weak driver, so it drives one buffer beside it and that
# buffer drives the gate's tree.
set gate_master [[ord::get_db] findMaster sg13g2_buf_8]
set gate_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        insert_driver [[$inst findITerm GCLK] getNet] $gate_master clkbuf_gate_[incr gate_count]
    }
}

# leaf size, fanout and slew
# Registers that share a net with buffers or gates get copies of its
# buffer, each beside a cluster of them. A leaf with a sink in the labeler
# region keeps to that region's cluster size. A leaf that drives more
# sinks than its cluster allows gets copies of its buffer, each beside its
# share of the sinks, and so does a leaf whose slew at the slow corner
# passes the clock slew limit. Any other buffer of the tree that passes it
# takes the root's size in place, since copies moved towards their loads
# lengthened the net that feeds them. A buffer inside the tree that drives
# more than the fanout limit is copied in place.
set ::clock_tree_built 1
read_sdc flow/constraints/kpsd_func.sdc
for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    set splits 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set loads [net_loads $net]
        set leaf 1
        foreach term $loads {
            if {![[[$term getInst] getMaster] isSequential]} {
                set leaf 0
            }
        }
        set limit $leaf_sinks
        if {$leaf && [any_inside $loads $labeler_region]} {
            set limit $labeler_leaf_sinks
        }
        if {!$leaf} {
            set registers {}
            set others {}
            foreach term $loads {
                set master [[$term getInst] getMaster]
                if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]} {
                    lappend registers $term
                } else {
                    lappend others $term
                }
            }
            if {[llength $registers]} {
                if {[any_inside $registers $labeler_region]} {
                    set limit $labeler_leaf_sinks
                }
                split_driver $driver [list $others {*}[register_clusters $registers $limit $leaf_span]] 1 1
                incr splits
                continue
            }
        }
        set count [expr {([llength $loads] + $limit - 1) / $limit}]
        set slow_edge [expr {$count == 1 && [llength $loads] > 1 && [worst_slew $loads] > $clock_slew_limit}]
        if {$slow_edge && !$leaf && [[[$driver getInst] getMaster] getName] ne $clock_root_buffer} {
            replace_cell [[$driver getInst] getName] $clock_root_buffer
            incr splits
            continue
        }
        if {$slow_edge && $leaf} {
            set count 2
        }
        if {$count > 1} {
            split_driver $driver [split_groups $loads $count] $leaf
            incr splits
        }
    }
    puts "clock tree pass $pass: $splits buffers split"
    if {$splits == 0} {
        break
    }
}
detailed_placement

# register skew
# Clock gates and ungated leaves, then the lowest level buffers of each
# tree, then the leaves are padded towards the latest register. At each
# level, groups far below it take delay cells first, never past it, and
# buffers then pad them the rest of the way. A delay cell gives a
# tenth of a buffer pad's power for each nanosecond, and its delay scales
# between corners nearly as the tree's buffers do.
unset_timing_derate
set pad [[ord::get_db] findMaster $clock_pad_buffer]
set after {detailed_placement; estimate_parasitics -placement}
foreach port {clk reg_clk} {
    set target {}
    foreach level {gates levels leaves} {
        foreach {cell delay} $clock_coarse_cells {
            set target [balance_groups $port [register_groups $port $level] [[ord::get_db] findMaster $cell] $delay {} $after $target]
        }
        set reach [expr {$level eq "levels" ? 0.0 : $clock_pad_reach}]
        set target [balance_groups $port [register_groups $port $level] $pad $clock_pad_delay {} $after $target $reach]
    }
}
detailed_placement

# macro branch
# A trunk up the spine has a tap at each channel, and each tap drives one
# leg for each macro clock pin of the channel. A leg of its own lets each
# port take the delay that puts its lead in the middle of the window, since
# the registers that one port talks to differ from those of the next. The
# trunk starts at the clk root buffer, ahead of the register tree. Trunk and
# legs are repeated at short steps: their delay is then mostly in cells,
# which scale between corners as the register tree does, and little in
# wire, which does not.
set leg_master [[ord::get_db] findMaster sg13g2_buf_8]
set feed [$block findNet clknet_root_clk]
lassign [[$block findInst clkbuf_root_clk] getLocation] feed_x feed_y
set feed_point [list $feed_x $feed_y]
set legs {}
foreach {channel units} $channel_macros {
    set sides {}
    foreach unit $units {
        set macro [find_macro $unit]
        set box [$macro getBBox]
        set side [expr {([$box xMin] + [$box xMax]) / 2 < $spine_x ? "west" : "east"}]
        foreach term $macro_clock_pins {
            if {[$term getInst] eq $macro} {
                dict lappend sides $side $term
            }
        }
    }
    set tap_point [list $spine_x [lindex [centre [concat {*}[dict values $sides]]] 1]]

    set tap [odb::dbInst_create $block $tap_master clkbuf_macro_$channel]
    set tap_net [odb::dbNet_create $block clknet_macro_$channel]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect [repeat_line $feed $feed_point $tap_point $tap_master clkbuf_macro_trunk_$channel $trunk_repeat_step]
    [$tap findITerm X] connect $tap_net
    place_at $tap $tap_point
    set feed $tap_net
    set feed_point $tap_point

    dict for {side terms} $sides {
        set index 0
        foreach term $terms {
            set name clkbuf_macro_${channel}_${side}_[incr index]
            set leg_point [list [lindex [centre [list $term]] 0] [lindex $tap_point 1]]
            set leg [odb::dbInst_create $block $leg_master $name]
            set leg_net [odb::dbNet_create $block clknet_macro_${channel}_${side}_$index]
            $leg_net setSigType CLOCK
            [$leg findITerm A] connect [repeat_line $tap_net $tap_point $leg_point $leg_master ${name}_line $macro_repeat_step]
            [$leg findITerm X] connect $leg_net
            $term connect $leg_net
            place_at $leg $leg_point
            lappend legs $leg
        }
    }
}
detailed_placement

# macro clock lead
# The derates stay off while the lead is set: it is the plain difference of
# arrivals, and the hold budget adds the derates to it.
estimate_parasitics -placement
set related [macro_related $macro_clock_pins]
foreach term [net_loads [$block findNet clknet_root_clk]] {
    if {![string match clkbuf_macro_* [[$term getInst] getName]]} {
        set register_root $term
    }
}
tune_legs $legs $related $macro_window $macro_delay_cells $register_root \
    {} {detailed_placement; estimate_parasitics -placement}
detailed_placement

# timing repair
# The SDC comes back with its derates and with port budgets against the
# built tree. scan_en and test_mode change only in scan shift, at 25 MHz,
# where sign-off times them, so here they keep their hold checks alone.
read_sdc flow/constraints/kpsd_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_max_transition $max_data_slew [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

write_db $::env(BUILD_DIR)/5_cts.odb

# clock report
# Leads are read without derates, as they were set.
unset_timing_derate
set report [open $::env(BUILD_DIR)/reports/cts_clock.txt w]
set all {}
foreach leg $legs {
    set leads [leg_leads $leg $related]
    puts $report [format "macro leg %s: lead %.3f to %.3f ns slow, %.3f to %.3f ns fast" [$leg getName] {*}$leads]
    lappend all $leads
}
puts $report [format "macro lead, slow corner %.3f to %.3f ns (window %.2f to %.2f ns)" \
    [tcl::mathfunc::min {*}[lmap leads $all {lindex $leads 0}]] [tcl::mathfunc::max {*}[lmap leads $all {lindex $leads 1}]] {*}$macro_lead]
puts $report [format "macro lead, fast corner %.3f to %.3f ns (at least %.2f ns)" \
    [tcl::mathfunc::min {*}[lmap leads $all {lindex $leads 2}]] [tcl::mathfunc::max {*}[lmap leads $all {lindex $leads 3}]] $macro_lead_fast]

set sizes {}
set labeler_most 0
set most 0
foreach net [$block getNets] {
    set loads [net_loads $net]
    if {[$net getSigType] ne "CLOCK" || ![llength $loads]} {
        continue
    }
    set sinks 0
    foreach term $loads {
        if {[[[$term getInst] getMaster] isSequential]} {
            incr sinks
        }
    }
    set most [expr {max($most, [llength $loads])}]
    if {$sinks == [llength $loads]} {
        dict incr sizes $sinks
        if {[any_inside $loads $labeler_region]} {
            set labeler_most [expr {max($labeler_most, $sinks)}]
        }
    }
}
puts $report "leaf clusters by sinks: [lsort -integer -stride 2 -index 0 $sizes]"
puts $report "largest labeler leaf: $labeler_most sinks; largest clock fanout: $most"
set worst 0.0
set worst_pin ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach term [net_loads $net] {
        set slew [get_property [term_pin $term] slew_max_rise]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name [term_pin $term]]
        }
    }
}
puts $report [format "worst clock slew, slow corner: %.3f ns at %s" $worst $worst_pin]
set cells {}
foreach inst [$block getInsts] {
    if {[regexp {^clk(buf|pad|load|dly)|^delaybuf|_delay[0-9]+$} [$inst getName]]} {
        dict incr cells [[$inst getMaster] getName]
    }
}
puts $report "clock cells: $cells"
close $report

# timing report, functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set stage cts
set mode func
source flow/timing_summary.tcl

# pictures
gui::show "source flow/cts_picture.tcl" false
