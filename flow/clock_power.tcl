source flow/settings.tcl
source flow/lookup.tcl
package require json

# inputs
# The sign-off table, its activity and its report may each be left out by
# an empty setting. A file that is named must exist.
proc input {name {needed 0}} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
    set path $::env($name)
    if {$path eq "" && $needed} {
        error "$name is empty, and the report cannot go without it"
    }
    if {$path ne "" && ![file isfile $path]} {
        error "$name names $path, which does not exist"
    }
    return $path
}
set database [input POWER_DB 1]
set parasitics [input POWER_SPEF 1]
set table_file [input POWER_TABLE]
set activity_file [input POWER_ACTIVITY]
set signoff_file [input POWER_SIGNOFF]

# typical corner
foreach lib $::env(TYP_LIB_FILES) {
    read_liberty $lib
}
read_db $database
read_spef $parasitics
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# activity
# Sign-off's activity file fills an array in a namespace of its own before
# it annotates the pins, so that namespace has to exist first. Without the
# file only the clocks toggle, propagated from the functional constraints.
# The timer would then pass a clock gate's output at the probability that
# its enable logic happens to give with still inputs, so every gate is held
# open and each gated branch runs at the full clock rate.
if {$activity_file ne ""} {
    namespace eval ::so {}
    source $activity_file
    set activity_source "bench workload, from $activity_file"
} else {
    set ::clock_tree_built 1
    read_sdc flow/constraints/kpsd_func.sdc
    set_power_activity -input -density 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == input"] {
                if {![get_property $pin is_clock]} {
                    sta::set_power_pin_activity $pin 0.0 1.0
                }
            }
        }
    }
    set activity_source "clock activity alone, propagated clocks, every clock gate held open"
}

# groups by name
# Copies that the leaf splitting makes keep their original's name with a
# _split suffix. The clock gates are found by their GCLK pin.
set groups {
    root    "root and trunks"       {^clkbuf_(root_clk|root_reg_clk|trunk_branch|trunk_[0-9]+|trunk_[A-Z]+_[0-9]+)$}
    tap     "channel taps"          {^clkbuf_tap_[A-Z]+$}
    early   "early gate feeds"      {^clkbuf_early_[0-9]+(_line_[0-9]+)?$}
    channel "channel buffers"       {^clkbuf_channel_[0-9]+(_line_[0-9]+|_run_[0-9]+|_entry)?$}
    macro   "macro trunk and taps"  {^clkbuf_macro_([A-Z]+|trunk_[A-Z]+_[0-9]+)$}
    leg     "macro legs"            {^clkbuf_macro_[A-Z]+_(west|east)_[0-9]+(_line_[0-9]+|_delay_[0-9]+)?$}
    gate    "clock gates"           {}
    driver  "gate drivers"          {^clkbuf_gate_[0-9]+$}
    level   "tree levels"           {^clkbuf_[0-9]+_|^clkbuf_level_[0-9]+$|^clkbuf_regs_}
    leaf    "leaf drivers"          {^clkbuf_leaf_[0-9]+(_|$)}
    pad     "balancing pads"        {^clkpad_[0-9]+$}
    delay   "tree delay cells"      {^clkdly_}
    other   "other"                 {}
}
proc group_of {inst} {
    global groups
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        return gate
    }
    regsub {(_split[0-9]+)+$} [$inst getName] {} name
    foreach {group label pattern} $groups {
        if {$pattern ne "" && [regexp $pattern $name]} {
            return $group
        }
    }
    return other
}

proc is_sink {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")}
}

# clock network
# Every cell that a clock pin reaches through cells other than flip-flops
# and macros belongs to its tree, and the flip-flops and macros are the
# tree's sinks.
set clock_of {}
set registers {}
set macro_pins {}
foreach port {clk reg_clk} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set name [$inst getName]
            if {[[$inst getMaster] isBlock]} {
                dict lappend macro_pins $port $term
                continue
            }
            if {[is_sink $inst]} {
                dict set registers $name $port
                continue
            }
            if {[dict exists $clock_of $name]} {
                if {[dict get $clock_of $name] ne $port} {
                    error "$name is reached from both [dict get $clock_of $name] and $port"
                }
                continue
            }
            dict set clock_of $name $port
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}

# Cells named as clock cells or attached to a clock net that no clock pin
# reaches are reported under neither clock.
foreach inst [$block getInsts] {
    if {![dict exists $clock_of [$inst getName]] && [group_of $inst] ne "other"} {
        dict set clock_of [$inst getName] none
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![is_sink $inst] && ![dict exists $clock_of [$inst getName]]} {
            dict set clock_of [$inst getName] none
        }
    }
}

# sign-off's power per instance
# The table names instances without the escapes of the database.
set table {}
if {$table_file ne ""} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
    }
    set file [open $table_file]
    set header [gets $file]
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        error "$table_file: unexpected header \"$header\""
    }
    set line_number 1
    while {[gets $file line] >= 0} {
        incr line_number
        set fields [split $line \t]
        lassign $fields name cell internal switching leakage total
        if {[llength $fields] != 6 || ![string is double -strict $internal] || ![string is double -strict $switching] \
                || ![string is double -strict $leakage] || ![string is double -strict $total]} {
            error "$table_file:$line_number: cannot read \"$line\""
        }
        if {![dict exists $masters $name]} {
            error "$table_file:$line_number: instance $name is not in $database"
        }
        if {[dict get $masters $name] ne $cell} {
            error "$table_file:$line_number: $name is $cell in the table and [dict get $masters $name] in $database"
        }
        dict set table $name [list $internal $switching $leakage]
    }
    close $file
    set power_source "sign-off's table $table_file, bench workload, typical corner"
} else {
    set power_source "computed by OpenSTA at the typical corner"
}

proc cell_power {inst} {
    global table table_file scene
    if {$table_file eq ""} {
        return [lrange [sta::instance_power [sta::find_instance [$inst getName]] $scene] 0 2]
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $table $name]} {
        error "$name is on a clock net and not in $table_file"
    }
    dict get $table $name
}

# wire and sink pin capacitance of the nets that a cell drives
proc load_caps {inst} {
    global scene
    set wire 0.0
    set pins 0.0
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        set net [sta::find_net [[$term getNet] getName]]
        set net_wire [$net wire_capacitance $scene max]
        if {$net_wire <= 0.0} {
            error "net [[$term getNet] getName] has no wire capacitance in $::parasitics"
        }
        set wire [expr {$wire + $net_wire}]
        set pins [expr {$pins + [$net pin_capacitance $scene max]}]
    }
    list $wire $pins
}

# channels and spine
# A cell belongs to the spine between the macro columns, or else to the
# channel whose middle is nearest in height.
set spine_low {}
set spine_high {}
set channel_middles {}
foreach {channel units} $channel_macros {
    lassign [lmap unit $units {[find_macro $unit] getBBox}] west_lower west_upper east_lower east_upper
    lappend spine_low [$west_lower xMax] [$west_upper xMax]
    lappend spine_high [$east_lower xMin] [$east_upper xMin]
    dict set channel_middles $channel [expr {([$west_lower yMax] + [$west_upper yMin]) / 2}]
}
set spine_low [tcl::mathfunc::max {*}$spine_low]
set spine_high [tcl::mathfunc::min {*}$spine_high]
proc region_of {inst} {
    global channel_middles spine_low spine_high
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $spine_low && $x < $spine_high} {
        return spine
    }
    set nearest ""
    dict for {channel middle} $channel_middles {
        if {$nearest eq "" || abs($y - $middle) < $distance} {
            set nearest $channel
            set distance [expr {abs($y - $middle)}]
        }
    }
    return $nearest
}

# sums by group, clock and region
# Each group's switching power is shared between wire and sink pins in
# proportion to the capacitance of the nets that its cells drive.
proc add {name key values} {
    upvar #0 $name sums
    if {![dict exists $sums $key]} {
        dict set sums $key [lrepeat [llength $values] 0.0]
    }
    dict set sums $key [lmap sum [dict get $sums $key] value $values {expr {$sum + $value}}]
}
set by_group {}
set by_clock {}
set by_region {}
set master_counts {}
set others {}
dict for {name clock} $clock_of {
    set inst [$block findInst $name]
    lassign [cell_power $inst] internal switching leakage
    lassign [load_caps $inst] wire pins
    if {$switching > 0.0 && $wire + $pins <= 0.0} {
        error "$name switches with no load"
    }
    set to_wire [expr {$wire + $pins > 0.0 ? $switching * $wire / ($wire + $pins) : 0.0}]
    set values [list 1 $internal $switching $to_wire [expr {$switching - $to_wire}] $leakage]
    set group [group_of $inst]
    add by_group $group $values
    add by_clock $clock $values
    add by_region [region_of $inst] $values
    dict incr master_counts [list $group [[$inst getMaster] getName]]
    if {$group eq "other"} {
        lappend others [list $name [[$inst getMaster] getName] $clock [expr {$internal + $switching + $leakage}]]
    }
}

# register clock pins
# A flip-flop's internal power holds that of its clock pin together with
# that of its data and output pins, which are held still here at the
# probability that they had, so that what is left is the clock pin's own.
# The table is done with by now, and the cells of the tree are not
# computed again. Every duty is read before any pin is held, since a
# change makes the timer propagate all activities again at the next read.
set flops {}
set held {}
dict for {name clock} $registers {
    set flop [sta::find_instance $name]
    foreach pin [get_pins -of_objects $flop] {
        if {![get_property $pin is_clock] && [$pin net] ne "NULL"} {
            lappend held $pin [lindex [get_property $pin activity] 1]
        }
    }
    lappend flops $flop $clock
}
foreach {pin duty} $held {
    sta::set_power_pin_activity $pin 0.0 $duty
}
set register_power {}
foreach {flop clock} $flops {
    add register_power $clock [list 1 [lindex [sta::instance_power $flop $scene] 0]]
}

# sign-off's clock power
if {$signoff_file ne ""} {
    set file [open $signoff_file]
    set figures [json::json2dict [read $file]]
    close $file
    if {![dict exists $figures figures clock_power_mw] || ![dict exists $figures figures power_mw]} {
        error "$signoff_file holds no figures clock_power_mw and power_mw"
    }
    set signoff_clock [dict get $figures figures clock_power_mw]
    set signoff_total [dict get $figures figures power_mw]
}

# report
proc milliwatts {watts} {
    set value [expr {$watts * 1e3}]
    format %.3f [expr {abs($value) < 0.0005 ? 0.0 : $value}]
}
proc row {label values} {
    lassign $values count internal switching to_wire to_pins leakage
    format "%-22s %6d %9s %9s %9s %9s %9s %9s" $label [expr {int($count)}] [milliwatts $internal] [milliwatts $switching] \
        [milliwatts $to_wire] [milliwatts $to_pins] [milliwatts $leakage] [milliwatts [expr {$internal + $switching + $leakage}]]
}
set heading [format "%-22s %6s %9s %9s %9s %9s %9s %9s" "" cells internal switching "wire" "pins" leakage total]

set lines [list "Clock power of $::env(DESIGN_NAME)" ""]
lappend lines "database:    $database" "parasitics:  $parasitics" "power:       $power_source" \
    "activity:    $activity_source" ""
lappend lines "Power in mW. The wire and pins columns share the switching power between the wire and the" \
    "sink pin capacitance of the nets that each group drives." "" $heading
set sum [lrepeat 6 0.0]
foreach {group label pattern} $groups {
    set values [expr {[dict exists $by_group $group] ? [dict get $by_group $group] : [lrepeat 6 0.0]}]
    set cells {}
    foreach key [lsort [dict keys $master_counts [list $group *]]] {
        lappend cells "[dict get $master_counts $key] [lindex $key 1]"
    }
    lappend lines [string trimright "[row $label $values]   [join $cells {, }]"]
    set sum [lmap total $sum value $values {expr {$total + $value}}]
}
lappend lines [row "sum of groups" $sum]
set sum_mw [expr {([lindex $sum 1] + [lindex $sum 2] + [lindex $sum 5]) * 1e3}]
if {$signoff_file ne ""} {
    lappend lines [format "%-22s %76.3f   of %.3f mW in all ($signoff_file)" "sign-off clock power" $signoff_clock $signoff_total]
    set difference [expr {$sum_mw - $signoff_clock}]
    lappend lines [format "%-22s %+76.3f" "difference" [expr {abs($difference) < 0.0005 ? 0.0 : $difference}]]
}

set count 0
set internal 0.0
set split {}
foreach clock {clk reg_clk} {
    if {[dict exists $register_power $clock]} {
        lassign [dict get $register_power $clock] clock_count clock_internal
        incr count [expr {int($clock_count)}]
        set internal [expr {$internal + $clock_internal}]
        lappend split "$clock [expr {int($clock_count)}] [milliwatts $clock_internal]"
    }
}
lappend lines "" "Register clock pins: internal power of the flip-flops' own clock pins, which sign-off counts" \
    "as sequential power and which is not in the sum above. Activity: $activity_source." \
    [format "%-22s %6d %9s   %s" "register clock pins" $count [milliwatts $internal] "by clock: [join $split {, }] mW"]
set macro_split {}
foreach clock {clk reg_clk} {
    if {[dict exists $macro_pins $clock]} {
        lappend macro_split "$clock [llength [dict get $macro_pins $clock]]"
    }
}
lappend lines "Macro clock pins, whose power lies in the macros: [join $macro_split {, }]."

lappend lines "" "By clock" $heading
foreach clock {clk reg_clk none} {
    if {[dict exists $by_clock $clock]} {
        lappend lines [row [expr {$clock eq "none" ? "reached from neither" : $clock}] [dict get $by_clock $clock]]
    }
}
lappend lines "" "By location (channels south to north, spine between the macro columns)" $heading
foreach region [list {*}[dict keys $channel_middles] spine] {
    if {[dict exists $by_region $region]} {
        lappend lines [row [expr {$region eq "spine" ? "spine" : "channel $region"}] [dict get $by_region $region]]
    }
}

if {[llength $others]} {
    lappend lines "" "Other cells on the clock network" \
        [format "%-60s %-22s %-8s %9s" cell master clock total]
    foreach other [lsort -index 0 $others] {
        lassign $other name master clock total
        lappend lines [format "%-60s %-22s %-8s %9s" $name $master $clock [milliwatts $total]]
    }
}

set text [join $lines \n]
set file [open $::env(BUILD_DIR)/reports/clock_power.txt w]
puts $file $text
close $file
puts $text
