proc net_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc term_pin {term} {
    get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc centre {terms} {
    set x 0.0
    set y 0.0
    foreach term $terms {
        lassign [$term getAvgXY] found term_x term_y
        set x [expr {$x + $term_x}]
        set y [expr {$y + $term_y}]
    }
    set count [llength $terms]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc place_at {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Loads split into count groups of near-equal size, halving along the longer
# side of their spread each time.
proc split_groups {terms count} {
    if {$count <= 1} {
        return [list $terms]
    }
    set points {}
    foreach term $terms {
        lassign [$term getAvgXY] found x y
        lappend points [list $x $y $term]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap point [lsort -integer -index [expr {$wide ? 0 : 1}] $points] {lindex $point 2}]
    set first [expr {$count / 2}]
    set cut [expr {round(double([llength $sorted]) * $first / $count)}]
    return [concat \
        [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# The sum of the width and height of the box around some pins.
proc spread {terms} {
    set xs {}
    set ys {}
    foreach term $terms {
        lassign [$term getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Registers split into as few groups as keep each within a number of sinks
# and within a spread, in microns.
proc register_clusters {terms limit span} {
    set span [ord::microns_to_dbu $span]
    for {set count [expr {([llength $terms] + $limit - 1) / $limit}]} {$count < [llength $terms]} {incr count} {
        set groups [split_groups $terms $count]
        set fits 1
        foreach group $groups {
            if {[spread $group] > $span} {
                set fits 0
                break
            }
        }
        if {$fits} {
            return $groups
        }
    }
    return [lmap term $terms {list $term}]
}

# Each group of loads gets its own copy of the driving buffer, fed from the
# same net. The first group keeps the original buffer and net. A leaf's
# copies stand at the centres of their groups; inside the tree they stay
# beside the original, so that the wire that feeds them keeps its length.
# With keep set, the copies stand at their groups' centres and the original
# stays where it is. The copies are returned.
proc split_driver {driver groups spread {keep 0}} {
    set block [ord::get_db_block]
    set inst [$driver getInst]
    set input_net [[$inst findITerm A] getNet]
    set name [[$driver getNet] getName]
    lassign [$inst getLocation] x y
    if {$spread && !$keep} {
        place_at $inst [centre [lindex $groups 0]]
    }
    set copies {}
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        while {[$block findInst "[$inst getName]_split$index"] ne "NULL"} {
            incr index
        }
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$index"]
        set net [odb::dbNet_create $block "${name}_split$index"]
        $net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy findITerm X] connect $net
        foreach term $group {
            $term disconnect
            $term connect $net
        }
        if {$spread} {
            place_at $copy [centre $group]
        } else {
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
        }
        lappend copies $copy
    }
    return $copies
}

# Registers halved by count along the longer side of their spread until
# each part has at most limit sinks within span microns (width plus
# height). An outlying register then splits only its own part.
proc leaf_clusters {terms limit span} {
    if {[llength $terms] == 1 || ([llength $terms] <= $limit && [spread $terms] <= [ord::microns_to_dbu $span])} {
        return [list $terms]
    }
    lassign [split_groups $terms 2] first second
    concat [leaf_clusters $first $limit $span] [leaf_clusters $second $limit $span]
}

# A buffer at the centre of some loads of a net, which takes them over.
proc hang_group {net terms master prefix} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] [fresh_name $prefix]]
    set output [odb::dbNet_create $block clknet_[string range [$buffer getName] 7 end]]
    $output setSigType CLOCK
    foreach term $terms {
        $term disconnect
        $term connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    place_at $buffer [centre $terms]
    return $buffer
}

# The tree below a clock net. Its registers are clustered first, each
# cluster on a leaf buffer at its centre, with fewer sinks in a given
# region. Then the loads of the net, leaves, gates and buffers alike, are
# grouped by place under buffers of the next level, until the net drives
# no more than the fanout. A net whose loads already fit one leaf is left
# as it is.
proc build_tree {net leaf_master level_master limit region region_limit fanout span} {
    set registers {}
    set others {}
    foreach term [net_loads $net] {
        set master [[$term getInst] getMaster]
        if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]} {
            lappend registers $term
        } else {
            lappend others $term
        }
    }
    set most [expr {[any_inside $registers $region] ? $region_limit : $limit}]
    if {![llength $others] && [llength $registers] <= $most && [spread $registers] <= [ord::microns_to_dbu $span]} {
        return
    }

    set inside {}
    set outside {}
    foreach term $registers {
        if {[inside [lrange [$term getAvgXY] 1 2] $region]} {
            lappend inside $term
        } else {
            lappend outside $term
        }
    }
    foreach {terms most} [list $inside $region_limit $outside $limit] {
        if {[llength $terms]} {
            foreach group [leaf_clusters $terms $most $span] {
                hang_group $net $group $leaf_master clkbuf_leaf
            }
        }
    }

    while {[llength [net_loads $net]] > $fanout} {
        set loads [net_loads $net]
        set count [expr {([llength $loads] + $fanout - 1) / $fanout}]
        foreach group [split_groups $loads $count] {
            hang_group $net $group $level_master clkbuf_level
        }
    }
}

# A buffer beside a net's driver that takes over all of its loads.
proc insert_driver {net master name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach term [net_loads $net] {
        $term disconnect
        $term connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lassign [[[net_driver $net] getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc worst_slew {terms} {
    set worst 0.0
    foreach term $terms {
        set worst [expr {max($worst, [get_property [term_pin $term] slew_max_rise])}]
    }
    return $worst
}

proc inside {point box} {
    lassign $point x y
    expr {$x > [lindex $box 0] && $x < [lindex $box 2] && $y > [lindex $box 1] && $y < [lindex $box 3]}
}

proc any_inside {terms box} {
    foreach term $terms {
        if {[inside [lrange [$term getAvgXY] 1 2] $box]} {
            return 1
        }
    }
    return 0
}

# Clock pins of the registers and gates that a net reaches through buffers
# and delay cells.
proc clock_sinks {net} {
    set sinks {}
    foreach term [net_loads $net] {
        set inst [$term getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            lappend sinks {*}[clock_sinks [[$inst findITerm X] getNet]]
        } else {
            lappend sinks $term
        }
    }
    return $sinks
}

proc mean_arrival {terms} {
    set sum 0.0
    foreach term $terms {
        set sum [expr {$sum + [get_property [term_pin $term] arrival_max_rise]}]
    }
    expr {$sum / [llength $terms]}
}

# A delay cell ahead of an input pin, placed beside its cell.
proc insert_delay {term master name} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$cell findITerm A] connect [$term getNet]
    [$cell findITerm X] connect $net
    $term disconnect
    $term connect $net
    lassign [[$term getInst] getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    return $cell
}

# The clock pin that a clock input is fed from, through buffers.
proc clock_port {term} {
    while {[$term getNet] ne "NULL"} {
        set net [$term getNet]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
            return ""
        }
        set term [[$driver getInst] findITerm A]
    }
    return ""
}

# Repeaters at even steps along a run from one point to another, or a given
# count of them. The net that reaches the far end is returned for the cell
# that stands there.
proc repeat_line {net from to master prefix step {count {}}} {
    set block [ord::get_db_block]
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$count eq ""} {
        set count [expr {int(ceil(double($length) / [ord::microns_to_dbu $step])) - 1}]
    }
    for {set index 1} {$index <= $count} {incr index} {
        set fraction [expr {double($index) / ($count + 1)}]
        set repeater [odb::dbInst_create $block $master ${prefix}_$index]
        set next [odb::dbNet_create $block ${prefix}_${index}_net]
        $next setSigType CLOCK
        [$repeater findITerm A] connect $net
        [$repeater findITerm X] connect $next
        place_at $repeater [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
        set net $next
    }
    return $net
}

# A name that no instance has yet, from a prefix and a count.
proc fresh_name {prefix} {
    global name_counts
    set block [ord::get_db_block]
    if {![info exists name_counts($prefix)]} {
        set name_counts($prefix) 0
    }
    while {[$block findInst ${prefix}_[incr name_counts($prefix)]] ne "NULL"} {
    }
    return ${prefix}_$name_counts($prefix)
}

# Leaf nets that drive registers, below a net, through buffers and delay
# cells, and through clock gates when asked.
proc register_leaves {net through_gates} {
    set leaves {}
    foreach term [net_loads $net] {
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
            lappend leaves {*}[register_leaves [[$inst findITerm X] getNet] $through_gates]
        } elseif {[$master findMTerm GCLK] ne "NULL"} {
            if {$through_gates} {
                lappend leaves {*}[register_leaves [[$inst findITerm GCLK] getNet] $through_gates]
            }
        } elseif {[$master isSequential] && ![$master isBlock] && $net ni $leaves} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Groups of registers that one delay moves together. At the gates level a
# clock gate's registers are one group, delayed at the gate's clock input,
# and so is each leaf of ungated registers, delayed at its buffer's input.
# At the levels level each buffer of the tree's lowest level that drives
# leaves of plain registers is a group, so that the leaves below it are
# moved together. At the leaves level every leaf is a group, behind the gates too, since a
# gate's own tree spreads its registers by up to 0.3 ns where some hang on
# its inner buffers. A leaf that also drives gates, buffers or macros first
# gets copies of its buffer for the registers alone, one beside each
# cluster of them.
proc register_groups {port level} {
    global leaf_sinks leaf_span
    set block [ord::get_db_block]
    set groups {}
    set root [$block findNet clknet_root_$port]
    if {$level eq "gates"} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] findMTerm GCLK] ne "NULL" && [clock_port [$inst findITerm CLK]] eq $port} {
                lappend groups [$inst findITerm CLK] [clock_sinks [[$inst findITerm GCLK] getNet]]
            }
        }
        set leaves [register_leaves $root 0]
    } elseif {$level eq "levels"} {
        set parents {}
        foreach leaf [register_leaves $root 1] {
            set parent [net_driver [[[[net_driver $leaf] getInst] findITerm A] getNet]]
            if {$parent ne "" && [string match clkbuf_level_* [[$parent getInst] getName]] && [$parent getInst] ni $parents} {
                lappend parents [$parent getInst]
            }
        }
        foreach parent $parents {
            set sinks [clock_sinks [[$parent findITerm X] getNet]]
            set plain 1
            foreach term $sinks {
                set master [[$term getInst] getMaster]
                if {![$master isSequential] || [$master findMTerm GCLK] ne "NULL" || [$master isBlock]} {
                    set plain 0
                }
            }
            if {$plain} {
                lappend groups [$parent findITerm A] $sinks
            }
        }
        return $groups
    } else {
        set leaves [register_leaves $root 1]
    }
    foreach leaf $leaves {
        set registers {}
        set others {}
        foreach term [net_loads $leaf] {
            set master [[$term getInst] getMaster]
            if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]} {
                lappend registers $term
            } else {
                lappend others $term
            }
        }
        if {[llength $others]} {
            set clusters [register_clusters $registers $leaf_sinks $leaf_span]
            foreach copy [split_driver [net_driver $leaf] [list $others {*}$clusters] 1 1] cluster $clusters {
                lappend groups [$copy findITerm A] $cluster
            }
        } else {
            lappend groups [[[net_driver $leaf] getInst] findITerm A] $registers
        }
    }
    return $groups
}

# The macro legs, one buffer for each macro clock pin.
proc macro_legs {} {
    set legs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clkbuf_macro_[A-Z]+_(west|east)_[0-9]+$} [$inst getName]]} {
            lappend legs $inst
        }
    }
    return $legs
}

proc latest_arrival {terms} {
    set latest 0.0
    foreach term $terms {
        set latest [expr {max($latest, [get_property [term_pin $term] arrival_max_rise])}]
    }
    return $latest
}

# Pad buffers ahead of each group, towards a target: the latest arrival of
# all groups unless one is given. Each pass adds only whole pads that keep
# a group's latest register below the target, so that no register
# overtakes it. A group's step is the longest delay, input to output, of
# the pads that it has; one with no pad yet takes the median of all pads
# so far, and the first pass the nominal pad delay. The group's own shift
# is not used: a pad takes less load from the net ahead than the buffer
# that it feeds, so siblings that take pads in the same pass speed the
# group up, and a shift read that way was small enough in run r09 to give
# one gate tree three more pads at once and 176 ps over the target. A pass
# adds at most three pads to a group. A pad that legalization set far from
# its buffer has a long step, and a group behind it stayed 0.25 ns below
# the target in the clock-tree stage; reach lets a group take a pad that
# would pass the target by up to that fraction of its step, in the stages
# that balance the tree again later. The scripts before and after bring
# placement and parasitics up to date around each pass's edits, and after
# runs once first for the edits that formed the groups. The target is
# returned.
proc pad_delay_of {cell} {
    set name [$cell getName]
    expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}
}

proc balance_groups {name groups master pad_delay before after {target {}} {reach 0.0}} {
    if {![llength $groups]} {
        return $target
    }
    set most_pads 3
    set pads [lmap {term sinks} $groups {list}]
    uplevel #0 $after
    for {set pass 0} {$pass < 8} {incr pass} {
        set latests {}
        foreach {term sinks} $groups {
            lappend latests [latest_arrival $sinks]
        }
        if {$pass == 0 && $target eq ""} {
            set target [tcl::mathfunc::max {*}$latests]
        }
        set longest {}
        set steps {}
        foreach cells $pads {
            set delays [lmap cell $cells {pad_delay_of $cell}]
            lappend longest {*}$delays
            lappend steps [expr {[llength $delays] ? [tcl::mathfunc::max {*}$delays] : 0.0}]
        }
        set default [expr {[llength $longest] ? [lindex [lsort -real $longest] [expr {[llength $longest] / 2}]] : $pad_delay}]
        set steps [lmap step $steps {expr {$step > 0.0 ? $step : $default}}]
        set counts [lmap latest $latests step $steps {expr {min($most_pads, max(0, int(($target - $latest) / $step + $reach)))}}]
        set total [tcl::mathop::+ 0 {*}$counts]
        puts [format "%s skew pass %d: %d groups, latest arrivals %.3f to %.3f ns, target %.3f ns, median pad delay %.3f ns, %d pad buffers" $name $pass \
            [expr {[llength $groups] / 2}] [tcl::mathfunc::min {*}$latests] [tcl::mathfunc::max {*}$latests] $target $default $total]
        if {$total == 0} {
            break
        }
        uplevel #0 $before
        set added {}
        foreach {term sinks} $groups count $counts cells $pads {
            for {set index 0} {$index < $count} {incr index} {
                lappend cells [insert_delay $term $master [fresh_name clkpad]]
            }
            lappend added $cells
        }
        set pads $added
        uplevel #0 $after
    }
    return $target
}

# The flip-flop clock pins on each macro clock pin's port (A or B): those
# that drive its inputs and those that take its read data.
proc macro_related {terms} {
    set related {}
    foreach term $terms {
        set port [string index [[$term getMTerm] getName] 0]
        set inputs {}
        set outputs {}
        foreach pin [get_pins -of_objects [get_cells [[$term getInst] getName]]] {
            set name [get_property $pin lib_pin_name]
            if {![string match ${port}_* $name] || [string match ${port}_BIST* $name] || $name in [list ${port}_CLK ${port}_DLY]} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                lappend inputs $pin
            } else {
                lappend outputs $pin
            }
        }
        set flops [get_fanin -to $inputs -flat -startpoints_only -only_cells]
        lappend flops {*}[get_fanout -from $outputs -flat -endpoints_only -only_cells]
        set clock_pins {}
        foreach flop [lsort -unique $flops] {
            if {![get_property $flop is_memory]} {
                lappend clock_pins {*}[get_pins -of_objects $flop -filter "is_clock == 1"]
            }
        }
        dict set related $term $clock_pins
    }
    return $related
}

# Leads of a leg's macros, slow minimum and maximum and fast minimum and
# maximum. With the derates off, a pin's latest arrival is the slow
# corner's and its earliest the fast corner's.
proc leg_leads {leg related} {
    set slow {}
    set fast {}
    foreach term [net_loads [[$leg findITerm X] getNet]] {
        set pin [term_pin $term]
        foreach clock_pin [dict get $related $term] {
            lappend slow [expr {[get_property $clock_pin arrival_max_rise] - [get_property $pin arrival_max_rise]}]
            lappend fast [expr {[get_property $clock_pin arrival_min_rise] - [get_property $pin arrival_min_rise]}]
        }
    }
    list [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]
}

# The least margin that a leg's leads keep to the window if its macros'
# clock comes a given delay later: slow leads above the window's low end
# and below its high end, and fast leads above their floor. A leg's delay
# moves its fast leads by the ratio of fast to slow delay.
proc leg_margin {leads window delay} {
    lassign $leads slow_least slow_most fast_least
    lassign $window least most floor ratio
    expr {min($slow_least - $delay - $least, $most - $slow_most + $delay, $fast_least - $ratio * $delay - $floor)}
}

# The delay cells that feed a leg buffer, nearest first.
proc leg_delays {leg} {
    set cells {}
    set driver [net_driver [[$leg findITerm A] getNet]]
    while {$driver ne "" && [string match "[$leg getName]_delay*" [[$driver getInst] getName]]} {
        lappend cells [$driver getInst]
        set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    return $cells
}

# A delay cell one size along the list (down towards the smallest, or up),
# in place; false at the end of the list.
proc resize_delay {cell cells step} {
    set names [lmap entry $cells {lindex $entry 0}]
    set index [expr {[lsearch -exact $names [[$cell getMaster] getName]] + $step}]
    if {$index < 0 || $index >= [llength $names]} {
        return 0
    }
    replace_cell [$cell getName] [lindex $names $index]
    return 1
}

# Delay cells ahead of each leg buffer, chosen for the largest least margin
# to the window. In each pass every leg below the guard weighs its choices
# by their nominal delays: no change, a new cell of each size, or the
# nearest of its cells that has a smaller size taken a size down; with
# resize set, any of its cells taken a size down or up. It takes the best
# choice if that gains more than a tenth of the guard. A choice that brings
# a leg back to cells that it has had is judged by the margin measured with
# them, because steps judged by nominal delays can undo each other, and a
# leg in run r14's ECO round took a size up and back down in every pass.
# A leg that leaves its window with leads too short, where less delay would
# gain and no cell is left to shorten, has the register tree delayed behind
# its root once no leg has a step, and never with no register root given.
# That delay moves every leg, so it waits for a real miss: with a leg merely
# inside its guard, it made the legs take a cell each every third pass.
# Cells are resized rather than removed, because the timer can keep stale
# parasitics on a net that takes the place of a deleted one.
proc tune_legs {legs related window cells register_root before after {resize 0}} {
    set guard [lindex $window end]
    set names [lmap entry $cells {lindex $entry 0}]
    set delays [lmap entry $cells {lindex $entry 1}]
    set seen {}
    for {set pass 0} {$pass < 32} {incr pass} {
        set steps {}
        set stuck 0
        set worst {}
        foreach leg $legs {
            set leads [leg_leads $leg $related]
            set now [leg_margin $leads $window 0.0]
            lappend worst $now
            set chain [leg_delays $leg]
            set state [lmap cell $chain {[$cell getMaster] getName}]
            dict set seen $leg $state $now
            if {$now >= $guard} {
                continue
            }
            set best {}
            set best_margin [expr {$now + $guard / 10.0}]
            foreach name $names delay $delays {
                set margin [leg_margin $leads $window $delay]
                if {$margin > $best_margin} {
                    set best [list insert $name {}]
                    set best_margin $margin
                }
            }
            foreach cell $chain master $state {
                set index [lsearch -exact $names $master]
                if {!$resize} {
                    if {$index >= 0 && $index < [llength $names] - 1} {
                        set delay [expr {[lindex $delays [expr {$index + 1}]] - [lindex $delays $index]}]
                        if {[leg_margin $leads $window $delay] > $best_margin} {
                            set best [list resize $cell 1]
                        }
                        break
                    }
                    continue
                }
                foreach step {1 -1} {
                    set other [expr {$index + $step}]
                    if {$index < 0 || $other < 0 || $other >= [llength $names]} {
                        continue
                    }
                    set position [lsearch -exact $chain $cell]
                    set next [lreplace $state $position $position [lindex $names $other]]
                    if {[dict exists $seen $leg $next]} {
                        set margin [dict get $seen $leg $next]
                    } else {
                        set margin [leg_margin $leads $window [expr {[lindex $delays $other] - [lindex $delays $index]}]]
                    }
                    if {$margin > $best_margin} {
                        set best [list resize $cell $step]
                        set best_margin $margin
                    }
                }
            }
            if {[llength $best]} {
                lappend steps $leg {*}$best
            } elseif {$register_root ne "" && $now < 0 && [leg_margin $leads $window -$guard] > $best_margin} {
                set stuck 1
            }
        }
        puts [format "macro legs pass %d: least margin %.3f ns, %d steps%s" $pass [tcl::mathfunc::min {*}$worst] \
            [expr {[llength $steps] / 4}] [expr {$stuck && ![llength $steps] ? ", register tree delayed" : ""}]]
        if {![llength $steps] && !$stuck} {
            break
        }
        uplevel #0 $before
        if {![llength $steps]} {
            insert_delay $register_root [[ord::get_db] findMaster [lindex $cells end-1 0]] [fresh_name clkdly_registers]
        }
        foreach {leg action what step} $steps {
            if {$action eq "insert"} {
                insert_delay [$leg findITerm A] [[ord::get_db] findMaster $what] [fresh_name "[$leg getName]_delay"]
            } else {
                resize_delay $what $cells $step
            }
        }
        uplevel #0 $after
    }
}
