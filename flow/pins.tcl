set block [ord::get_db_block]
set die_box [$block getDieArea]

# channel B and the spine, from the macros that bound them
set flag_delay_box [[find_macro u_flag_delay] getBBox]
set record_store_box [[find_macro u_record_store] getBBox]
set west_box [[find_macro u_lb_e1_e2] getBBox]
set channel_middle [expr {([$flag_delay_box yMax] + [$record_store_box yMin]) / 2}]
set spine_middle [expr {([$west_box xMax] + [$flag_delay_box xMin]) / 2}]

# pin order, one interface a line
set edge_pins [dict create west {} east {} north {} south {}]
set edge_groups [dict create west 0 east 0 north 0 south 0]
set last_interface [dict create]
set order_file [open $pin_order_file]
foreach line [split [read $order_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set pins [lassign $line edge interface]
    if {![dict exists $edge_pins $edge]} {
        error "pin order: unknown edge $edge"
    }
    if {[dict exists $last_interface $edge] && [dict get $last_interface $edge] ne $interface} {
        dict lappend edge_pins $edge {}
    }
    dict set last_interface $edge $interface
    foreach pin $pins {
        if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pin -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                dict lappend edge_pins $edge "$bus\[$bit\]"
            }
        } else {
            dict lappend edge_pins $edge $pin
        }
    }
}
close $order_file

# every signal port exactly once
set ordered {}
foreach pins [dict values $edge_pins] {
    foreach pin $pins {
        if {$pin eq ""} {
            continue
        }
        if {[$block findBTerm $pin] eq "NULL"} {
            error "pin order: $pin is not a port of [$block getName]"
        }
        if {[dict exists $ordered $pin]} {
            error "pin order: $pin is listed twice"
        }
        dict set ordered $pin 1
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $ordered [$bterm getName]]} {
        error "pin order: port [$bterm getName] is missing"
    }
}

# Pins stand on every fourth track of their layer, an empty entry marks a
# gap between interfaces, and each edge is centred on channel B or the spine.
set layers [dict create west $horizontal_pin_layer east $horizontal_pin_layer north $vertical_pin_layer south $vertical_pin_layer]
dict for {edge pins} $edge_pins {
    set layer [[ord::get_db_tech] findLayer [dict get $layers $edge]]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {$edge in {north south}}]
    if {$vertical} {
        set tracks [$grid getGridX]
        set middle $spine_middle
    } else {
        set tracks [$grid getGridY]
        set middle $channel_middle
    }
    set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set slots 0
    foreach pin $pins {
        incr slots [expr {$pin eq "" ? $pin_gap_tracks : $pin_pitch_tracks}]
    }
    set first [expr {round(($middle - [lindex $tracks 0]) / double($track_pitch)) - $slots / 2}]
    set pin_width [ord::dbu_to_microns [$layer getWidth]]
    set slot $first
    foreach pin $pins {
        if {$pin eq ""} {
            incr slot $pin_gap_tracks
            continue
        }
        set position [ord::dbu_to_microns [expr {[lindex $tracks 0] + $slot * $track_pitch}]]
        set inset 0.36
        switch $edge {
            west {set location [list $inset $position]}
            east {set location [list [expr {[ord::dbu_to_microns [$die_box xMax]] - $inset}] $position]}
            north {set location [list $position [expr {[ord::dbu_to_microns [$die_box yMax]] - $inset}]]}
            south {set location [list $position $inset]}
        }
        if {$vertical} {
            set size [list $pin_width 0.72]
        } else {
            set size [list 0.72 $pin_width]
        }
        place_pin -pin_name $pin -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
        incr slot $pin_pitch_tracks
    }
}
