# register skew and insertion delay budgets of the specification (Clock
# tree budget), in ns; the typical corner and reg_clk's insertion delay are
# reported without one
set budgets {
    clk {
        slow {skew 0.30 insertion 4.3}
        fast {skew 0.30 insertion 2.3}
    }
    reg_clk {
        slow {skew 0.30}
        fast {skew 0.30}
    }
}

set corner $::env(CLOCK_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# wires
# Estimates take the flow's wire values at this corner.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef [string map [list "{corner}" $corner] $::env(CLOCK_SPEF)]
} else {
    set rc_corners [list $corner]
    source flow/rc.tcl
    estimate_parasitics -placement
}

proc figures {arrivals} {
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    list $least $mean $most [expr {$most - $least}]
}

# leaf driver of a clock pin, with its cell and the centre of its box
proc leaf {pin} {
    global block microns
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
        return "no cell driver"
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set box [$inst getBBox]
    format "%s (%s at %.1f, %.1f um)" [$inst getName] [[$inst getMaster] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
}

# first sinks of distinct leaves, walking the sorted sinks from one end
proc leaves {rows count} {
    set seen {}
    set found {}
    foreach row $rows {
        set driver [leaf [lindex $row 1]]
        if {[dict exists $seen $driver]} {
            continue
        }
        dict set seen $driver 1
        lappend found [list {*}$row $driver]
        if {[llength $found] == $count} {
            break
        }
    }
    return $found
}

set registers {}
foreach cell [all_registers -cells] {
    if {![get_property $cell is_memory]} {
        lappend registers $cell
    }
}
set macro_pins {}
foreach macro [get_cells -filter "is_memory == 1" *] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} {
            lappend macro_pins $pin
        }
    }
}

set failures 0
foreach mode {func shift} {
    # The shift constraints are read over the functional ones. Both define
    # the same clocks on the same ports and set the same case analysis pins,
    # so the clock network is timed as in a session of its own.
    set ::clock_tree_built 1
    read_sdc flow/constraints/kpsd_$mode.sdc
    unset_timing_derate

    # Every register and macro clock pin must be reached by a clock, or the
    # groups below would lose it without a trace.
    set clocked {}
    foreach clock {clk reg_clk} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            dict set clocked [get_full_name $pin] $clock
        }
    }
    set unclocked {}
    foreach pin [concat [get_pins -of_objects $registers -filter "is_clock == 1"] $macro_pins] {
        if {![dict exists $clocked [get_full_name $pin]]} {
            lappend unclocked [get_full_name $pin]
        }
    }
    if {[llength $unclocked]} {
        puts "FAIL check-clock $corner $mode: [llength $unclocked] clock pins are reached by no clock (first [lindex $unclocked 0])"
        incr failures
    }

    foreach clock {clk reg_clk} {
        set register_rows {}
        set macro_rows {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set row [list [get_property $pin arrival_max_rise] $pin]
            if {[get_property [get_cells -of_objects $pin] is_memory]} {
                lappend macro_rows $row
            } else {
                lappend register_rows $row
            }
        }
        if {[llength $register_rows] == 0} {
            puts "FAIL check-clock $corner $mode $clock: no register clock pins in $::env(CLOCK_DB)"
            incr failures
            continue
        }
        set register_rows [lsort -real -index 0 $register_rows]

        lassign [figures [lsearch -all -inline -index 0 -subindices $register_rows *]] least mean most skew
        set register_figures [format "insertion %.3f / %.3f / %.3f ns (min / mean / max), skew %.3f ns over %d registers" \
            $least $mean $most $skew [llength $register_rows]]
        puts "$corner $mode $clock registers: $register_figures"
        set macro_figures ""
        if {[llength $macro_rows]} {
            set macro_rows [lsort -real -index 0 $macro_rows]
            lassign [figures [lsearch -all -inline -index 0 -subindices $macro_rows *]] macro_least macro_mean macro_most macro_skew
            set macro_figures [format "; macro pins %.3f / %.3f / %.3f ns, skew %.3f ns over %d pins" \
                $macro_least $macro_mean $macro_most $macro_skew [llength $macro_rows]]
            puts [format "%s %s %s macro pins: insertion %.3f / %.3f / %.3f ns (min / mean / max), skew %.3f ns over %d pins (%s to %s)" \
                $corner $mode $clock $macro_least $macro_mean $macro_most $macro_skew [llength $macro_rows] \
                [get_full_name [lindex $macro_rows 0 1]] [get_full_name [lindex $macro_rows end 1]]]
        }

        # leaves of the latest and the earliest registers
        foreach row [leaves [lreverse $register_rows] 5] {
            lassign $row time pin driver
            puts [format "%s %s %s late  %.3f ns %s on %s" $corner $mode $clock $time [get_full_name $pin] $driver]
        }
        foreach row [leaves $register_rows 5] {
            lassign $row time pin driver
            puts [format "%s %s %s early %.3f ns %s on %s" $corner $mode $clock $time [get_full_name $pin] $driver]
        }

        if {![dict exists $budgets $clock $corner]} {
            puts "REPORT check-clock $corner $mode $clock: no budget at this corner; $register_figures$macro_figures"
            continue
        }
        set budget [dict get $budgets $clock $corner]
        set misses {}
        set limits {}
        if {[dict exists $budget skew]} {
            lappend limits [format "register skew within %.2f ns" [dict get $budget skew]]
            if {$skew > [dict get $budget skew]} {
                lappend misses [format "register skew %.3f ns over %.2f ns" $skew [dict get $budget skew]]
            }
        }
        if {[dict exists $budget insertion]} {
            lappend limits [format "insertion within %.2f ns" [dict get $budget insertion]]
            if {$most > [dict get $budget insertion]} {
                lappend misses [format "register insertion %.3f ns over %.2f ns" $most [dict get $budget insertion]]
            }
        }
        if {[llength $misses]} {
            puts "FAIL check-clock $corner $mode $clock: [join $misses {, }]; $register_figures$macro_figures"
            incr failures
        } else {
            puts "PASS check-clock $corner $mode $clock: [join $limits { and }]; $register_figures$macro_figures"
        }
    }
}
if {$failures} {
    exit 1
}
