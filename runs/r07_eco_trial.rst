r07 ECO trial: the 8-connectivity revision on r07's routed database
====================================================================

``make eco-final eco-gds`` with ``ECO_START`` and ``ECO_VIEWS`` naming the
final database and views of run r07, at commit 1443e05 of the ECO stage,
into its own folder, then ``signoff run signoff/kpsd.toml -D
variant=eco --only design,frozen,equiv,rtl,structure,crossings,slack,electrical,goals``
on a copy of the project whose ``build/kpsd`` was r07's build and whose
``build/eco`` held the patched sources, their synthesis and the ECO
layout. r07 is not the frozen base (its clock tree misses its budget), so
this run tried the stage and the revision's sign-off configuration on a
database of the new flow; the revision is built again on the frozen base.

.. image:: route_r07_eco.png

What the stage did
------------------

``flow/eco8.tcl`` found the objects that the patch touches by their
synthesized names, added the 22 gates and 7 flip-flops of the revision
beside the labeler logic, hung each flip-flop on a leaf of its own clock
domain that had room, and spliced it into the nearest chain. From
``build/eco/reports/eco8.txt``::

    u_labeler.connect_mode$_DFFE_PN0P_: leaf clknet_3_3_0_u_labeler.event_clk_split1, 3 sinks before, 73.4 um from the nearest
    u_labeler.north_before_valid$_DFF_PN0_: leaf clknet_3_5_0_u_labeler.event_clk, 4 sinks before, 19.6 um from the nearest
    u_labeler.north_before_seen$_DFF_PN0_: leaf clknet_3_5_0_u_labeler.event_clk, 5 sinks before, 64.3 um from the nearest
    u_labeler.update_pixel$_DFF_PN0_: leaf clknet_2_3_0_clknet_tap_B_regs_split1, 3 sinks before, 22.7 um from the nearest
    u_record_store.second_pixel$_DFF_PN0_: leaf clknet_2_0__leaf_u_record_store.second_clk, 6 sinks before, 28.9 um from the nearest
    u_record_store.third_pixel$_DFF_PN0_: leaf clknet_2_3__leaf_u_record_store.third_clk, 5 sinks before, 12.9 um from the nearest
    u_regs.connect8$_DFFE_PN0P_: leaf clknet_5_26__leaf_clknet_tap_C_regs, 4 sinks before, 44.6 um from the nearest
    cells added 43, moved 0, of 300
    nets rerouted 76
    router violations 0
    antenna violations 0

Right after the new cells were placed, before repair, slow setup read
-0.352 ns on 35 endpoints; the stage's repair brought it to +0.033 ns.
The labeler loop has 1.742 ns of slack after the change, against the 1.5
ns that the base keeps for it. The stage took 21 minutes, most of it in
the detailed router.

Sign-off (partial)
------------------

::

    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
            note: clock_tree: frozen.except allows 7 changes
    PASS  rtl          6 of 6 items passed
    FAIL  electrical   u_flag_delay.u_sram.u_macro/A_DOUT[15] 66.25 fF (at most 64)
    FAIL  slack        removal/shift rst_n to u_rst_sync.stage2_q$_DFF_PN0_/RESET_B, -0.060 ns fast
    figures: cells_added 42, cells_moved 0, cells_removed 0, cells_resized 0, eco_cells 42

The equivalence with the resynthesised patched RTL and the comparison with
the patched RTL were proved with no undecided point, and the frozen check
found outline, pins, pin order, placement and clock tree unchanged but for
the seven new sinks. The two failures are r07's own, carried over
unchanged. The goals other than ``eco_cells`` had no figures, because the
run left out the checks that measure them.

Not run here: the decks, power, IR drop, gate simulation, faults and the
bench (the revision's bench passes on its own, in CI's function checks).
