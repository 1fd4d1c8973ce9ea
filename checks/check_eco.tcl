# cells that the revision may add or move, and the clocks whose trees stay
set cell_limit 300
set clock_ports {clk reg_clk}

# the start (ECO_START) in a database of its own beside the revision (ECO_DB)
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
read_db $::env(ECO_DB)
set start [[$start_db getChip] getBlock]
set revised [ord::get_db_block]

proc signal_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# Cells with a signal pin, so fill is left out.
proc cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[llength [signal_pins [$inst getMaster]]]} {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $cells
}

proc box {rect} {
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc pins {block} {
    set pins {}
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach rect [$bpin getBoxes] {
                lappend shapes [list [[$rect getTechLayer] getName] {*}[box $rect]]
            }
        }
        dict set pins [$bterm getName] [lsort $shapes]
    }
    return $pins
}

proc macros {block} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    return $macros
}

# Clock tree from the clock ports: each buffer, inverter, gate or delay cell
# with its place and the net on its clock input, and the sinks of each
# clock net. Antenna diodes drive nothing and are left out.
proc clock_tree {block ports} {
    set cells {}
    set sinks {}
    set nets {}
    foreach port $ports {
        lappend nets [[$block findBTerm $port] getNet]
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [$inst getMaster]
            set outputs {}
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend outputs [$other getNet]
                }
            }
            if {[$master isBlock] || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")} {
                dict lappend sinks [$net getName] "[$inst getName]/[[$term getMTerm] getName]"
            } elseif {[llength $outputs] && ![dict exists $cells [$inst getName]]} {
                dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [$net getName]]
                lappend nets {*}$outputs
            }
        }
    }
    return [list $cells $sinks]
}

set failures {}

# cells added, removed and moved
set before [cells $start]
set after [cells $revised]
set added [lmap name [dict keys $after] {expr {[dict exists $before $name] ? [continue] : $name}}]
set removed [lmap name [dict keys $before] {expr {[dict exists $after $name] ? [continue] : $name}}]
set moved {}
set resized 0
dict for {name place} $before {
    if {[dict exists $after $name]} {
        if {[lrange [dict get $after $name] 1 end] ne [lrange $place 1 end]} {
            lappend moved $name
        }
        if {[lindex [dict get $after $name] 0] ne [lindex $place 0]} {
            incr resized
        }
    }
}
set counted [expr {[llength $added] + [llength $moved]}]
if {$counted > $cell_limit} {
    lappend failures "$counted cells added or moved, over $cell_limit"
}
if {[llength $removed]} {
    lappend failures "[llength $removed] cells removed (first [lindex $removed 0])"
}

# outline, pins and macros
foreach area {getDieArea getCoreArea} words {die core} {
    if {[box [$start $area]] ne [box [$revised $area]]} {
        lappend failures "$words area [box [$revised $area]], was [box [$start $area]]"
    }
}
set start_pins [pins $start]
set revised_pins [pins $revised]
foreach name [lsort -unique [concat [dict keys $start_pins] [dict keys $revised_pins]]] {
    if {![dict exists $start_pins $name] || ![dict exists $revised_pins $name]
        || [dict get $start_pins $name] ne [dict get $revised_pins $name]} {
        lappend failures "pin $name differs"
    }
}
set start_macros [macros $start]
set revised_macros [macros $revised]
foreach name [lsort -unique [concat [dict keys $start_macros] [dict keys $revised_macros]]] {
    if {![dict exists $start_macros $name] || ![dict exists $revised_macros $name]} {
        lappend failures "macro $name added or removed"
    } elseif {[dict get $start_macros $name] ne [dict get $revised_macros $name]} {
        lappend failures "macro $name at [dict get $revised_macros $name], was [dict get $start_macros $name]"
    }
}

# clock tree
# A new flip-flop may join an existing leaf; any other change of a tree cell
# or of a clock net's sinks fails.
lassign [clock_tree $start $clock_ports] start_cells start_sinks
lassign [clock_tree $revised $clock_ports] revised_cells revised_sinks
foreach name [lsort -unique [concat [dict keys $start_cells] [dict keys $revised_cells]]] {
    if {![dict exists $start_cells $name]} {
        lappend failures "clock tree cell $name added"
    } elseif {![dict exists $revised_cells $name]} {
        lappend failures "clock tree cell $name removed"
    } elseif {[dict get $start_cells $name] ne [dict get $revised_cells $name]} {
        lappend failures "clock tree cell $name is [dict get $revised_cells $name], was [dict get $start_cells $name]"
    }
}
set joined 0
set sink_count 0
foreach net [lsort -unique [concat [dict keys $start_sinks] [dict keys $revised_sinks]]] {
    set was [expr {[dict exists $start_sinks $net] ? [lsort [dict get $start_sinks $net]] : {}}]
    set now {}
    foreach sink [expr {[dict exists $revised_sinks $net] ? [dict get $revised_sinks $net] : {}}] {
        if {[dict exists $before [lindex [split $sink /] 0]]} {
            lappend now $sink
        } elseif {[dict exists $start_sinks $net]} {
            incr joined
        } else {
            lappend failures "new flip-flop $sink is on clock net $net, which the start does not have"
        }
    }
    if {[lsort $now] ne $was} {
        lappend failures "sinks of clock net $net differ"
    }
    incr sink_count [llength $was]
}

set figures [format "%d cells added, %d removed, %d moved (%d of %d), %d resized; %d pins, %d macros, %d clock tree cells and %d clock sinks checked, %d new flip-flops on existing leaves" \
    [llength $added] [llength $removed] [llength $moved] $counted $cell_limit $resized [dict size $start_pins] \
    [dict size $start_macros] [dict size $start_cells] $sink_count $joined]
if {[llength $failures]} {
    puts "FAIL check-eco: [join [lrange $failures 0 4] {; }][expr {[llength $failures] > 5 ? " and [expr {[llength $failures] - 5}] more" : ""}]; $figures"
    exit 1
}
puts "PASS check-eco: outline, pins, macros and clock tree as in the start; $figures"
