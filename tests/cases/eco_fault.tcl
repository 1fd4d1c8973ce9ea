# Deliberate fault for sign-off's fault check: in the 8-connectivity
# revision's final database, the leaf buffer that clocks the labeler's N
# register moves one row up, so that check-eco must fail on the clock tree.
read_db build/eco/6_final.odb
set block [ord::get_db_block]
set flop [$block findInst {u_labeler.north_valid$_DFF_PN0_}]
if {$flop eq "NULL"} {
    error "fault: register not found"
}

set buffer ""
foreach term [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$term isOutputSignal]} {
        set buffer [$term getInst]
    }
}
if {$buffer eq ""} {
    error "fault: the register's clock has no buffer"
}
lassign [$buffer getLocation] x y
$buffer setLocation $x [expr {$y + [[$buffer getMaster] getHeight]}]
write_db build/eco/6_final.odb
