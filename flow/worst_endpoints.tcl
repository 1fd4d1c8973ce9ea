# ten worst endpoints with their path class, setup at the slow corner and
# hold at the fast corner, each corner in a session of its own
set corner $::env(REPORT_CORNER)
set check [dict get {slow max fast min} $corner]
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(BUILD_DIR)/6_final.odb
read_spef $::env(BUILD_DIR)/views/kpsd_$corner.spef
set ::clock_tree_built 1
read_sdc flow/constraints/kpsd_func.sdc

proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    return [get_full_name [get_cells -of_objects $pin]]
}

proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_property [get_property $path startpoint_clock] full_name]
    set end_clock [get_property [get_property $path endpoint_clock] full_name]
    set start_cell [unit_of $start]
    set end_cell [unit_of $end]
    if {[get_property $end is_port] || [get_property $start is_port]} {
        return port
    }
    if {$start_clock ne $end_clock} {
        return crossing
    }
    set end_pin [get_property [get_pins $end] lib_pin_name]
    if {$end_pin in {RESET_B SET_B}} {
        return reset
    }
    if {$end_pin eq "SCD"} {
        return "scan data"
    }
    if {$end_pin eq "GATE"} {
        return "clock gate"
    }
    if {[get_property [get_cells $start_cell] is_memory]} {
        return "SRAM read"
    }
    if {[get_property [get_cells $end_cell] is_memory]} {
        return "SRAM write"
    }
    if {[string match u_labeler.* $start_cell] || [string match u_labeler.* $end_cell] || [string match u_record_store.* $end_cell]} {
        return labeler
    }
    if {[regexp {^(g_six\.)?u_(e|d)[0-9]} $end_cell]} {
        return "stage compare"
    }
    return other
}

set report [open $::env(BUILD_DIR)/reports/worst_${check}_$corner.txt w]
puts $report [format "%-10s %-14s %-60s %s" slack class endpoint startpoint]
set paths [find_timing_paths -path_delay $check -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 9] {
    puts $report [format "%-10.3f %-14s %-60s %s" [get_property $path slack] [path_class $path] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
close $report
