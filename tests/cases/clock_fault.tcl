# Deliberate fault for sign-off's fault check: in the clock-tree database,
# one labeler register takes its clock through four delay cells behind its
# leaf, so that its insertion delay and the register skew pass their budgets
# and check-clock must fail.
read_db build/kpsd/5_cts.odb
set block [ord::get_db_block]
set flop [$block findInst {u_labeler.seen\[0\]$_DFF_PN0_}]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
if {$flop eq "NULL" || $delay_cell eq "NULL"} {
    error "fault: register or delay cell not found"
}

set clock [$flop findITerm CLK]
set net [$clock getNet]
$clock disconnect
for {set stage 0} {$stage < 4} {incr stage} {
    set delay [odb::dbInst_create $block $delay_cell clock_fault_delay_$stage]
    $delay setLocation {*}[$flop getLocation]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block clock_fault_net_$stage]
    $net setSigType CLOCK
    [$delay findITerm X] connect $net
}
$clock connect $net
write_db build/kpsd/5_cts.odb
