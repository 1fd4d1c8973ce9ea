r16: release 1.1's clock tree, first full build
===============================================

``make signoff`` in a fresh clone at commit 2a67cae with an empty build
folder, followed by ``make signoff-eco``. Against release 1.0 (r12, r14) the
base flow changes only in the clock-tree stage (``flow/cts.tcl``,
``flow/clock.tcl``, ``flow/settings.tcl``, the tree of trial t15 in
``r15_clock_trials.rst``) and in the legs' tuner of the round on the routed
database. Synthesis, floorplan and placement came out byte for byte as
r14's (``4_place.odb`` SHA-256 036e8bfb...), and the clock-tree database
equals t15's.

.. image:: route_r16.png

.. image:: clock_r16.png

Sign-off
--------

``SIGNOFF FAIL kpsd-base (not signed off): 29 passed; failed: rebuilt,
goals, record; not applicable: frozen, levels``. The three failures:

- rebuilt: the Liberty and SDC views differ from release 1.0's, as the new
  tree changes the port timing and the reference pins; the LEF and the pin
  order passed unchanged. The new views are committed from this run.
- goals: ``setup_slack_ns: 0.005731 (at least 0.1)``, the goal of this
  release, missed (below).
- record: cell area, power and wire length differ from release 1.0's record
  by more than its tolerance (883,845 against 932,961 um\ :sup:`2`, 150.3
  against 168.2 mW, 3.060 against 3.138 m); this run did not write the
  record.

Every own check passed: check-floorplan, check-xprop, check-scan (chains of
1,052 and 1,053 and 55), check-tm2, check-lead on both databases (final:
1.134 to 1.367 ns slow, 0.513 ns or more fast) and check-clock on both
databases.

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (release 1.0)
     - r16
   * - clock power, bench workload
     - 39.4 mW
     - 21.7 mW
   * - total power
     - 168.2 mW
     - 150.3 mW
   * - setup slack, slow corner
     - +0.016 ns
     - +0.006 ns
   * - hold slack, slow / fast corner
     - +0.166 / +0.033 ns
     - +0.190 / +0.041 ns
   * - clk insertion, slow (final)
     - 3.563 to 3.793 ns
     - 3.032 to 3.186 ns
   * - clk insertion, fast (final)
     - 1.517 to 1.687 ns
     - 1.320 to 1.426 ns
   * - clk skew, slow / fast (final)
     - 0.231 / 0.170 ns
     - 0.153 / 0.106 ns
   * - clk skew, slow / fast (clock-tree database)
     - 0.192 / 0.228 ns
     - 0.186 / 0.198 ns
   * - macro lead, final, slow / fast
     - 1.152 to 1.395 / 0.499 ns
     - 1.134 to 1.367 / 0.513 ns
   * - clock-pin slew, typical corner
     - 54 ps
     - 60 ps
   * - cell area
     - 932,961 um\ :sup:`2`
     - 883,845 um\ :sup:`2`
   * - wire length
     - 3.138 m
     - 3.060 m

Clock power by group
--------------------

From ``make clock-power`` (``build/kpsd/reports/clock_power.txt``), which
takes each cell's power from sign-off's table and sums to sign-off's clock
power exactly in both runs:

.. list-table::
   :header-rows: 1

   * - group
     - r14 (as r12)
     - r16
   * - root, trunks and channel taps
     - 0.85 mW, 33 buf_16
     - 0.71 mW, 19 buf_16
   * - channel buffers, their runs and early gate feeds
     - 0.09 mW, 6 cells
     - 0.83 mW, 64 cells
   * - macro trunk, taps and legs
     - 1.30 mW
     - 1.10 mW
   * - clock gates and gate drivers
     - 1.55 mW
     - 2.92 mW (91 drivers sized up to buf_16)
   * - tree levels
     - 21.06 mW, 1,290 buf_16 and 245 buf_8
     - 1.91 mW, 40 buf_16 and 126 buf_8
   * - leaf drivers
     - 2.94 mW, 470 buf_8
     - 7.25 mW, 1,629 buf_4
   * - balancing pads
     - 11.49 mW, 2,724 buf_4
     - 6.96 mW, 2,772 buf_2 and 528 delay cells

The registers' own clock pins draw another 18.9 mW, which sign-off counts as
sequential power in both runs.

Setup
-----

The worst path at the slow corner is the labeler's slot clock gate's enable,
from ``u_labeler.ready_label[10]`` to the gating check at
``u_labeler.u_slot_gate.u_cell``: +0.006 ns. The gate is clocked at 1.420 ns
and its launching register at 3.287 ns, so the enable has the period less
1.87 ns. Behind the gate, the registers that the gate clocks in other
channels pass its driver, a level buffer, the entry buffer, a spine repeater
and the channel buffer before their leaf (0.90 ns), and the local
registers only its driver, one level and a leaf (0.49 ns); the local leaves
are padded behind the gate to meet the far ones, and every pad behind a gate
comes off its enable's budget. In r12 the worst path was the labeler's north
label, loaded from the flag delay's odd-line flag, at +0.016 ns. The round on
the routed database repaired the gate's enable from +0.005 to +0.125 ns with
one buffer and a pin swap (``6_eco.log``), and its full reroute took 0.119 ns
back, as it took 85 ps in r12.

The legs' tuner in the round stopped after two passes (``macro legs pass 1:
least margin 0.055 ns, 0 steps``), where r12's and r14's toggled one delay
cell for all 32.

Not run or not passed
---------------------

- The setup goal of 0.1 ns is missed in this run (first attempt).
- A placement change for the flag delay's odd-line flag and the merge
  table's index nets was tried on release 1.0's clock tree up to global
  route (+0.917 ns on the north label paths, against +0.689 ns), but not
  combined with this tree and not routed; its root buffer drives ten loads,
  over the fanout limit.
- ``signoff run --release`` was not run.

8-connectivity revision
-----------------------

``make signoff-eco`` on this run's base database, with ``flow/eco8.tcl``
unchanged: ``SIGNOFF FAIL kpsd-eco (not signed off): 30 passed; failed:
rebuilt, goals, record; not applicable: levels``. The frozen check, the
equivalence, DRC and LVS passed; 66 cells added and 3 moved (``eco_cells``
69 of 300). The failures: the revision's Liberty and SDC views differ from
release 1.0's (committed from this run, the LEF and pin order unchanged);
``setup_slack_ns: 0.021287 (at least 0.1)``; and release 1.0's record of the
revision (area 885,102 um\ :sup:`2`, power 150.1 mW, setup +0.021 ns,
``eco_cells`` 69 against 61). Clock power 21.7 mW, hold +0.050 ns at the fast
corner, skew 0.169 ns at the slow corner. Every own check of ``make
checks-eco`` passed: check-xprop, check-scan (chains of 1,052 to 1,059 and
55 flip-flops), check-tm2, check-eco (68 cells added, the logic cells and
antenna diodes, and 3 moved: 71 of 300; outline, pins, macros and clock tree
as in the start), check-floorplan, check-lead (1.139 to 1.375 ns slow,
0.513 ns or more fast) and check-clock (slow 3.036 to 3.205 ns, skew
0.169 ns; fast 1.320 to 1.429 ns).
