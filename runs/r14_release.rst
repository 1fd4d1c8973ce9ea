r14: release 1.0 from one clean checkout
========================================

Run r14 builds and signs off both revisions from one fresh clone of commit
61d7ac1 with an empty build folder and the locked limits judged:

1. ``make signoff SIGNOFF_FLAGS=--record``: the base flow from synthesis
   to GDS and views, sign-off, and the project's own checks;
2. ``make signoff-eco SIGNOFF_FLAGS=--record``: the 8-connectivity
   revision on the base's final database, its views, sign-off with
   ``-D variant=eco``, and ``make checks-eco``;
3. ``signoff run signoff/kpsd.toml --release`` and
   ``signoff run signoff/kpsd.toml -D variant=eco --release`` on that
   build, each after its revision's recorded run; the base's ran beside
   step 2.

Commit 61d7ac1 differs from r12's and r13's commits only in what the
records, the own checks and sign-off's configuration say; the flow scripts
of the base are those of r12, and ``flow/eco8.tcl`` is that of r13. Its one
change for this run names each revision's record ``kpsd-base`` and
``kpsd-eco`` (``name = "kpsd-$variant"``), so that ``runs/signoff.csv``
holds both revisions' figures; the rows were carried from r12 and r13
before the run.

Reproduction
------------

With the flow's fixed thread counts, r14 rebuilt r12 exactly. The
SHA-256 of each base database, from the floorplan to the final one
(``2_floorplan.odb``, ``4_place.odb``, ``5_cts.odb``, ``6_grt.odb``,
``6_route.odb``, ``6_final.odb``), of the final netlist and of the Liberty
and LEF views equals r12's. The synthesis netlist differs only in the
source-path attributes, which name the clone's folder, and the GDS and
SPEF only in their date stamps. The revision's stage database
(``6_eco8.odb``) equals r13's.

Base revision
-------------

``make signoff``: SIGNOFF PASS, 31 checks passed (frozen and levels not
applicable, record written), with the kit's extra DRC rules; the record
came out unchanged. Every own check passed with r12's figures:
check-floorplan, check-xprop, check-scan (8 chains, 1,052 to 1,053 and 55
flip-flops), check-tm2, check-lead (final database 1.152 to 1.395 ns slow,
0.499 ns fast) and check-clock (final database slow 3.563 to 3.793 ns, skew
0.231 ns; fast skew 0.170 ns).

``--release``: SIGNOFF PASS, 32 checks passed (frozen and levels not
applicable), the record compared in 16 of 16 items. At a release of over
10,000 cells, sign-off's DRC leaves the kit's extra rules out; the run
before it ran them and passed.

.. list-table::
   :header-rows: 1

   * - figure
     - base (r14, as r12)
   * - setup slack, slow corner
     - +0.016 ns
   * - hold slack, fast corner
     - +0.033 ns
   * - power, bench workload
     - 168.2 mW
   * - cell area
     - 932,961 um\ :sup:`2`
   * - wire length
     - 3.138 m
   * - synthesis cells
     - 40,970

8-connectivity revision
-----------------------

``make signoff-eco``: the stage added 55 cells (7 flip-flops), moved 8
and rerouted 121 nets, with no router or antenna violation; its database
and the revision's final database and netlist equal r13's. Sign-off: SIGNOFF
PASS, 32 checks passed (levels not applicable, record written), with the
kit's extra DRC rules; the record came out unchanged. Frozen: pins, pin
order, outline and clock tree unchanged but for the 7 new clock sinks;
53 cells added, 8 moved, 18 resized (``eco_cells`` 61 of 300), 618 nets
with changed wires. Every own check passed (``make checks-eco``):
check-xprop, check-scan (chains of 1,052, 1,053, 1,059, 1,053, 1,053,
1,054, 1,053 and 55 flip-flops), check-tm2, check-eco (55 added, the 53
logic cells and 2 antenna diodes, and 8 moved: 63 of 300),
check-floorplan, check-lead (1.140 to 1.386 ns slow, 0.497 ns fast) and
check-clock (slow 3.556 to 3.798 ns, skew 0.242 ns; fast skew 0.176 ns).

``--release``: SIGNOFF PASS, 33 checks passed (levels not applicable),
the record compared in 17 of 17 items, the views rebuilt 7 of 7, the
frozen check 5 of 5 and the three planted faults caught; DRC as at the
base's release, without the extra rules.

.. list-table::
   :header-rows: 1

   * - figure
     - 8-connectivity (r14, as r13)
   * - setup slack, slow corner
     - +0.229 ns
   * - hold slack, fast corner
     - +0.037 ns (+0.173 ns slow)
   * - power, bench workload
     - 168.1 mW (clock 39.4 mW)
   * - cell area
     - 934,049 um\ :sup:`2`
   * - wire length
     - 3.149 m
   * - synthesis cells
     - 41,077
   * - coverage
     - 100% lines, 99.6% branches; mutants 29 of 30, 19 of 20 in control

Verdicts
--------

The last lines of the four sign-off runs (``build/signoff_full``,
``build/signoff_release_base``, ``build/signoff_eco`` and
``build/signoff_release_eco`` in r14's build)::

    SIGNOFF PASS kpsd-base: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS kpsd-base: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS kpsd-eco: 32 passed; not applicable: levels, record
    SIGNOFF PASS kpsd-eco: 33 passed; not applicable: levels

The recorded runs report the record check as not applicable, since they
write the record. The
base's release ran beside the revision's flow and sign-off; the run took
3 h 53 min from the clone to the last verdict (base flow, sign-off and own
checks 2 h 11 min, the revision's 1 h 24 min, its release 18 min; the
base's release took 19 min).

Record
------

``runs/signoff.csv`` holds the rows ``kpsd-base`` and ``kpsd-eco``; r14's
recorded runs rewrote it with the same content as commit 61d7ac1's.
