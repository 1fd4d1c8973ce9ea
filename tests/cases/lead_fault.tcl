# Deliberate fault for sign-off's fault check: in the clock-tree
# database, moves one macro clock pin onto the clock net of a flip-flop of
# its unit, so that the macro no longer leads it and check-lead must fail.
read_db build/kpsd/5_cts.odb
set block [ord::get_db_block]
set macro [$block findInst u_record_store.u_sram.u_macro]
set flop [$block findInst {u_record_store.closed_record\[0\]$_DFF_PN0_}]
if {$macro eq "NULL" || $flop eq "NULL"} {
    error "fault: instance not found"
}
set clock [$macro findITerm A_CLK]
$clock disconnect
$clock connect [[$flop findITerm CLK] getNet]
write_db build/kpsd/5_cts.odb
