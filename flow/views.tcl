source flow/settings.tcl

# One corner in each session: with several loaded, the fast view would take
# the slow corner's clock-to-output. The drivers at the pins are left out,
# because the chip's own timing supplies them.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(BUILD_DIR)/6_final.odb
read_spef $::env(BUILD_DIR)/views/kpsd_$corner.spef
set ::clock_tree_built 1
set ::block_model 1
read_sdc flow/constraints/kpsd_func.sdc
write_timing_model -library_name kpsd_$corner -cell_name kpsd $::env(BUILD_DIR)/views/kpsd_$corner.lib

# abstract, once
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/views/kpsd.lef
}

# pin order with placed centres, once
if {$corner eq "typ"} {
    set block [ord::get_db_block]
    set die_box [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] == [$die_box xMin]} {
            set edge west
            set position $y
        } elseif {[$box xMax] == [$die_box xMax]} {
            set edge east
            set position $y
        } elseif {[$box yMax] == [$die_box yMax]} {
            set edge north
            set position $x
        } else {
            set edge south
            set position $x
        }
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        lappend rows [list $edge $position [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
    }
    set view [open $::env(BUILD_DIR)/views/kpsd_pins.txt w]
    puts $view "# pin order of kpsd, written by flow/views.tcl from the final database"
    puts $view "# edge order pin direction layer x_um y_um (pin centres, west and east from south, north and south from west)"
    foreach edge {west east north south} {
        set order 0
        foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
            lassign $row edge position name direction layer x y
            incr order
            puts $view [format "%-6s %3d %-14s %-6s %-7s %8.2f %8.2f" $edge $order $name $direction $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
    close $view
}
