# Wire parasitics for the estimates: the platform's values, with the
# capacitance scaled at each corner as sign-off scales the extracted values,
# so that repairs before routing see the wires that sign-off will.
# A session that defines other corners names them in rc_corners first.
set rc_scale {slow 1.12 typ 1.0 fast 0.88}
if {![info exists rc_corners]} {
    set rc_corners {slow fast}
}
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $platform_rc] "\n"] {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
        continue
    }
    foreach corner $rc_corners {
        set scale [dict get $rc_scale $corner]
        set scaled {}
        set words $arguments
        while {[llength $words]} {
            set words [lassign $words option]
            lappend scaled $option
            if {$option in {-clock -signal -data}} {
                continue
            }
            set words [lassign $words value]
            if {$option in {-capacitance -h_capacitance -v_capacitance}} {
                set value [expr {$value * $scale}]
            }
            lappend scaled $value
        }
        $command {*}$scaled -corner $corner
    }
}
close $platform_rc
