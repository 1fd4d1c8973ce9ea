set corner $::env(LEAD_CORNER)
set limits [dict create slow {1.0 1.4} fast {0.45 {}}]
lassign [dict get $limits $corner] least most

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(LEAD_DB)

# Estimated wires are the flow's: the platform's values with the
# capacitance scaled by corner, as sign-off scales the extracted ones.
set rc_corners [list $corner]
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/kpsd_func.sdc

# The lead is the plain arrival difference. The SDC's 5% derates come on top
# of it in the hold budget, so they are taken out here.
unset_timing_derate
if {[info exists ::env(LEAD_SPEF)] && $::env(LEAD_SPEF) ne ""} {
    read_spef [string map [list "{corner}" $corner] $::env(LEAD_SPEF)]
} else {
    estimate_parasitics -placement
}

proc arrival {pin} {
    get_property $pin arrival_max_rise
}

set core_flops {}
foreach cell [all_registers -clock clk -cells] {
    if {![get_property $cell is_memory]} {
        dict set core_flops [get_full_name $cell] 1
    }
}

# Each port of a macro (A, B) is clocked by its own pin and leads the
# flip-flops that drive its inputs and those that take its DOUT.
set rows {}
set pins 0
foreach macro [get_cells -filter "is_memory == 1" *] {
    foreach clock_pin [get_pins -of_objects $macro -filter "direction == input"] {
        set name [get_property $clock_pin lib_pin_name]
        if {![regexp {^([AB])_CLK$} $name -> port]} {
            continue
        }
        set inputs {}
        set outputs {}
        foreach pin [get_pins -of_objects $macro] {
            set pin_name [get_property $pin lib_pin_name]
            if {![string match ${port}_* $pin_name] || [string match ${port}_BIST* $pin_name] || $pin_name in [list ${port}_CLK ${port}_DLY]} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                lappend inputs $pin
            } else {
                lappend outputs $pin
            }
        }
        set flops {}
        if {[llength $inputs]} {
            lappend flops {*}[get_fanin -to $inputs -flat -startpoints_only -only_cells]
        }
        if {[llength $outputs]} {
            lappend flops {*}[get_fanout -from $outputs -flat -endpoints_only -only_cells]
        }
        set clock_arrival [arrival $clock_pin]
        set count 0
        foreach flop [lsort -unique $flops] {
            if {![dict exists $core_flops [get_full_name $flop]]} {
                continue
            }
            set flop_clock [get_pins -of_objects $flop -filter "is_clock == 1"]
            set lead [expr {[arrival $flop_clock] - $clock_arrival}]
            lappend rows [list $lead [get_full_name $clock_pin] [get_full_name $flop]]
            incr count
        }
        if {$count == 0} {
            puts "FAIL check-lead $corner: [get_full_name $clock_pin] has no clk flip-flop on its inputs or outputs"
            exit 1
        }
        incr pins
    }
}
if {$pins == 0} {
    puts "FAIL check-lead $corner: no macro clock pins in $::env(LEAD_DB)"
    exit 1
}

# leads by macro clock pin, worst first
set rows [lsort -real -index 0 $rows]
set pin_leads {}
set misses 0
foreach row $rows {
    lassign $row lead pin
    dict lappend pin_leads $pin $lead
    if {$lead < $least || ($most ne "" && $lead > $most)} {
        incr misses
    }
}
set worst {}
set failing_pins 0
dict for {pin leads} $pin_leads {
    set shortest [tcl::mathfunc::min {*}$leads]
    set longest [tcl::mathfunc::max {*}$leads]
    set miss [expr {max($least - $shortest, $most eq "" ? 0.0 : $longest - $most)}]
    if {$miss > 0} {
        incr failing_pins
    }
    lappend worst [list $miss $pin $shortest $longest [llength $leads]]
}
foreach row [lrange [lsort -real -decreasing -index 0 $worst] 0 4] {
    lassign $row miss pin shortest longest count
    puts [format "%s %s: lead %.3f to %.3f ns over %d flip-flops" $corner $pin $shortest $longest $count]
}

set range [expr {$most eq "" ? "at least $least ns" : "within $least to $most ns"}]
set figures [format "lead %.3f ns (%s to %s) to %.3f ns (%s to %s) over %d macro clock pins and %d flip-flop pairs" \
    {*}[lindex $rows 0] {*}[lindex $rows end] $pins [llength $rows]]
if {$misses} {
    puts "FAIL check-lead $corner: $misses pairs at $failing_pins pins are not $range; $figures"
    exit 1
}
puts "PASS check-lead $corner: every pair is $range; $figures"
