source flow/settings.tcl
source flow/lookup.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc um {value} {
    ord::dbu_to_microns $value
}

proc box_text {box} {
    format "(%.2f %.2f)-(%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# targets of the specification
set target_utilization 56.0
set utilization_tolerance 0.5
set target_aspect 1.6
set target_density 60.0
set target_signal_top Metal5
set target_supply_layer TopMetal1
set target_chains 8

# flow settings against the targets
if {abs(100.0 * $core_utilization - $target_utilization) > 1e-6} {
    fail "flow utilization [expr {100.0 * $core_utilization}]% is not the specification's $target_utilization%"
}
if {$max_aspect_ratio > $target_aspect} {
    fail "flow outline limit $max_aspect_ratio:1 is beyond $target_aspect:1"
}
if {100.0 * $place_density > $target_density} {
    fail "flow placement density $place_density is above the labeler region's $target_density%"
}
foreach layer $signal_layers {
    if {$layer ni $allowed_signal_layers} {
        fail "signal routing layer $layer is outside Metal1 to $target_signal_top"
    }
}
if {[lindex $allowed_signal_layers end] ne $target_signal_top || $supply_strap_layer ne $target_supply_layer} {
    fail "flow layers end on [lindex $allowed_signal_layers end] and $supply_strap_layer"
}
if {$scan_chains != $target_chains} {
    fail "flow builds $scan_chains scan chains"
}

# starting utilization, from the synthesized netlist that the floorplan holds
set start [odb::dbDatabase_create]
odb::read_db $start $::env(BUILD_DIR)/2_floorplan.odb
set start_block [[$start getChip] getBlock]
set area 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set start_core [$start_block getCoreArea]
set utilization [expr {100.0 * $area / ([um [$start_core dx]] * [um [$start_core dy]])}]
puts [format "utilization %.2f%% of the core at the start" $utilization]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail [format "starting utilization %.2f%% is not %.0f%%" $utilization $target_utilization]
}

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
if {[box_text $core] ne [box_text $start_core]} {
    fail "core [box_text $core] differs from the floorplan's [box_text $start_core]"
}
foreach {name box} [list die $die core $core] {
    set ratio [expr {max(double([$box dx]) / [$box dy], double([$box dy]) / [$box dx])}]
    puts [format "%s %.2f x %.2f um, %.3f:1" $name [um [$box dx]] [um [$box dy]] $ratio]
    if {$ratio > $target_aspect} {
        fail [format "%s outline is %.3f:1, beyond %.1f:1" $name $ratio $target_aspect]
    }
}

# macros by channel
# A lower row's pins face up into its channel and an upper row's face down,
# so every signal pin lies on the macro edge next to the channel.
set halo [ord::microns_to_dbu $macro_halo]
set placed_macros {}
set channel_box {}
foreach {channel units} $channel_macros {
    set edges {}
    foreach unit $units side {west,lower west,upper east,lower east,upper} {
        if {[catch {find_macro $unit} inst]} {
            fail $inst
            continue
        }
        lappend placed_macros $inst
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getOrient] ne [dict get $macro_orientation $side]} {
            fail "$name is [$inst getOrient], expected [dict get $macro_orientation $side] as the $side macro of channel $channel"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            fail "$name at [box_text $box] is outside the core"
        }
        set facing [expr {[string match *lower $side] ? [$box yMax] : [$box yMin]}]
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] || [$term isOutputSignal]} {
                set pin [$term getBBox]
                if {abs(([$pin yMin] + [$pin yMax]) / 2 - $facing) > [ord::microns_to_dbu 1.0]} {
                    fail "$name pin [[$term getMTerm] getName] does not face channel $channel"
                    break
                }
            }
        }
        dict set edges $side $box
        set macro_halo_box [$inst getHalo]
        if {$macro_halo_box eq "NULL" || min([$macro_halo_box xMin], [$macro_halo_box yMin], [$macro_halo_box xMax], [$macro_halo_box yMax]) < $halo} {
            fail "$name has no keep-out of $macro_halo um"
        }
    }
    if {[dict size $edges] != 4} {
        continue
    }

    # the channel lies between the rows, the west column on the margin and
    # the east column on the spine
    set west_lower [dict get $edges west,lower]
    set west_upper [dict get $edges west,upper]
    set east_lower [dict get $edges east,lower]
    set east_upper [dict get $edges east,upper]
    if {[$west_lower yMax] != [$east_lower yMax] || [$west_upper yMin] != [$east_upper yMin] || [$west_lower yMax] >= [$west_upper yMin]} {
        fail "channel $channel rows are not aligned: [box_text $west_lower] [box_text $west_upper] [box_text $east_lower] [box_text $east_upper]"
    }
    if {abs([$west_lower xMin] - [$west_upper xMin]) > [ord::microns_to_dbu 1.0] || abs([$east_lower xMin] - [$east_upper xMin]) > [ord::microns_to_dbu 1.0]} {
        fail "channel $channel macros are not in two columns"
    }
    if {abs(([$west_lower xMin] - [$core xMin]) - ([$core xMax] - [$east_lower xMax])) > [ord::microns_to_dbu 1.0]
        || [um [expr {[$west_lower xMin] - [$core xMin]}]] < $edge_margin - 1.0} {
        fail "channel $channel columns leave margins of [um [expr {[$west_lower xMin] - [$core xMin]}]] and [um [expr {[$core xMax] - [$east_lower xMax]}]] um"
    }
    dict set channel_box $channel [list [$west_lower yMax] [$west_upper yMin] [$west_lower xMax] [$east_lower xMin]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $placed_macros} {
        fail "macro [$inst getName] is in no channel"
    }
}
for {set i 0} {$i < [llength $placed_macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $placed_macros]} {incr j} {
        set a [[lindex $placed_macros $i] getBBox]
        set b [[lindex $placed_macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[[lindex $placed_macros $i] getName] overlaps [[lindex $placed_macros $j] getName]"
        }
    }
}

# keep-outs: no row and no cell within a macro's halo
foreach inst $placed_macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x2 && $x1 < [$r xMax] && [$r yMin] < $y2 && $y1 < [$r yMax]} {
            fail "row [$row getName] enters the keep-out of [$inst getName]"
            break
        }
    }
}
set intruders 0
foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
        continue
    }
    set c [$cell getBBox]
    foreach inst $placed_macros {
        set box [$inst getBBox]
        if {[$c xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$c xMax] && [$c yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$c yMax]} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$cell getName] lies within the keep-out of [$inst getName]"
            }
        }
    }
}

# pins by edge, pixel and record pins at channel B, the rest in the spine
lassign [dict get $channel_box B] channel_low channel_high spine_low spine_high
set edge_span [dict create \
    west [list x [$die xMin] y $channel_low $channel_high] \
    east [list x [$die xMax] y $channel_low $channel_high] \
    north [list y [$die yMax] x $spine_low $spine_high] \
    south [list y [$die yMin] x $spine_low $spine_high]]
set assigned {}
dict for {edge patterns} $pin_edges {
    lassign [dict get $edge_span $edge] axis line other low high
    foreach name [edge_pins $block $patterns] {
        dict lappend assigned $name $edge
        set bterm [$block findBTerm $name]
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            fail "pin $name is not placed"
            continue
        }
        set box [[lindex $pins 0] getBBox]
        set at [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        set along [expr {$axis eq "x" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        if {abs($at - $line) > [ord::microns_to_dbu 1.0] || $along < $low || $along > $high} {
            fail "pin $name at [box_text $box] is off its $edge span"
        }
        foreach box [[lindex $pins 0] getBoxes] {
            if {[[$box getTechLayer] getName] ni $allowed_signal_layers} {
                fail "pin $name is on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_strap_layer} {
                    fail "supply pin $name is on [[$box getTechLayer] getName]"
                }
            }
        }
    } elseif {![dict exists $assigned $name] || [llength [dict get $assigned $name]] != 1} {
        fail "pin $name belongs to [expr {[dict exists $assigned $name] ? [dict get $assigned $name] : {no}}] edge"
    }
}

# nothing on TopMetal2
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $chip_layer} {
                fail "[$net getName] has a shape on $chip_layer"
                break
            }
        }
    }
}

# scan chains, once stitched
# A chain runs from scan_in[i] through the SCD pins to scan_out[i], past the
# buffers and hold delay cells that repair added and the AND that holds the
# output low outside shift.
proc clock_root {term} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set term ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
                foreach name {CLK A} {
                    if {[$driver findITerm $name] ne "NULL"} {
                        set term [$driver findITerm $name]
                        break
                    }
                }
            }
        }
        if {$term eq ""} {
            return ""
        }
    }
    return ""
}

proc chain_step {net} {
    set cells {}
    set ports {}
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set ahead {}
        foreach one $frontier {
            if {$one eq "NULL"} {
                continue
            }
            foreach bterm [$one getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend ports [$bterm getName]
                }
            }
            foreach term [$one getITerms] {
                if {![$term isInputSignal]} {
                    continue
                }
                set cell [$term getInst]
                set master [[$cell getMaster] getName]
                if {[[$term getMTerm] getName] eq "SCD"} {
                    lappend cells $cell
                } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                    lappend ahead [[$cell findITerm X] getNet]
                } elseif {[string match sg13g2_and2_* $master]} {
                    set other [expr {[[$term getMTerm] getName] eq "A" ? "B" : "A"}]
                    if {[clock_root [$cell findITerm $other]] eq "scan_en"} {
                        lappend ahead [[$cell findITerm X] getNet]
                    }
                }
            }
        }
        set frontier $ahead
    }
    return [list $cells $ports]
}

set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL"} {
        lappend scan_flops $inst
        if {[$scan_input getNet] ne "NULL"} {
            incr stitched
        }
    }
}
if {$stitched == 0} {
    puts "scan chains: none stitched yet in [llength $scan_flops] scan flip-flops"
} else {
    set on_chain {}
    set lengths {}
    for {set chain 0} {$chain < $target_chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        set flops {}
        set reached 0
        while {$net ne "NULL"} {
            lassign [chain_step $net] next ports
            if {"scan_out\[$chain\]" in $ports} {
                set reached 1
            }
            if {[llength $next] > 1} {
                fail "chain $chain branches after [llength $flops] flip-flops"
            }
            if {![llength $next] || [dict exists $on_chain [lindex $next 0]]} {
                break
            }
            set inst [lindex $next 0]
            dict set on_chain $inst $chain
            lappend flops $inst
            set net [[$inst findITerm Q] getNet]
        }
        lappend lengths [llength $flops]
        if {![llength $flops]} {
            fail "scan chain $chain is empty"
            continue
        }
        if {!$reached} {
            fail "scan chain $chain does not reach scan_out\[$chain\]"
        }

        # one clock a chain
        set expected [expr {$chain < $core_scan_chains ? "clk" : "reg_clk"}]
        foreach inst $flops {
            set root [clock_root [$inst findITerm CLK]]
            if {$root ne $expected} {
                fail "chain $chain holds [$inst getName] on [expr {$root eq {} ? {no clock} : $root}], expected $expected"
                break
            }
        }

        # no chain ends on a synchronizer's first stage
        set last [lindex $flops end]
        if {[string match *sync.* [$last getName]]} {
            foreach term [[[$last findITerm Q] getNet] getITerms] {
                if {[[$term getMTerm] getName] eq "D" && [string match *sync.* [[$term getInst] getName]]} {
                    fail "chain $chain ends on the synchronizer stage [$last getName]"
                }
            }
        }
    }
    set core_lengths [lrange $lengths 0 [expr {$core_scan_chains - 1}]]
    puts "scan chains: $lengths flip-flops"
    set spread [expr {1 + ([info exists ::env(SCAN_ADDED)] ? $::env(SCAN_ADDED) : 0)}]
    if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > $spread} {
        fail "clk chains differ by more than $spread: $core_lengths"
    }
    set missing 0
    foreach inst $scan_flops {
        if {![dict exists $on_chain $inst]} {
            incr missing
            if {$missing <= 5} {
                fail "[$inst getName] is on no scan chain"
            }
        }
        if {[clock_root [$inst findITerm SCE]] ne "scan_en"} {
            fail "[$inst getName] shift enable is not scan_en"
            break
        }
    }
}

# labeler region density, once placed, fill cells left out
set left [[[find_macro u_lb_e1_e2] getBBox] xMax]
lassign [dict get $channel_box B] bottom top
set right [$core xMax]
set sites 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
        set overlap [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
        if {$overlap > 0} {
            set sites [expr {$sites + double($overlap) * [$box dy]}]
        }
    }
}
set cells 0.0
set placed 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [[$inst getMaster] getName] in $fill_cells} {
        continue
    }
    incr placed
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set cells [expr {$cells + double([$box getDX]) * [$box getDY]}]
    }
}
if {$placed} {
    set density [expr {100.0 * $cells / $sites}]
    puts [format "labeler region density %.1f%%" $density]
    if {$density > $target_density} {
        fail [format "labeler region density %.1f%% is above %.0f%%" $density $target_density]
    }
}

if {$failures} {
    puts "check-floorplan: $failures violations"
    exit 1
}
puts "check-floorplan: pass"
