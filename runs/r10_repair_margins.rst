r10: repair margins and removal delay cells
===========================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at commit a494ae3,
where sign-off judges the lock, with an empty build folder. Against r09 it
has the fixes committed after that run: a delay cell ahead of each reset
pin that still misses removal after the shift-mode hold repair, repair
margins of 20% from capacitance and 10% from slew limits, setup repaired
to 0.1 ns in the round on the routed database, and the shift repair after
the global-route report.

.. image:: route_r10.png

Sign-off
--------

``SIGNOFF PASS kpsd: 30 passed; not applicable: frozen, rebuilt, levels,
record``, with the lock judged and the die-area goal met (5,299,282 um\
:sup:`2`). Figures from ``build/signoff_full/report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r10
   * - setup WNS, slow, functional
     - -0.004 ns
     - +0.239 ns
   * - hold WNS, fast, functional / shift
     - +0.023 / -0.086 ns (removal)
     - +0.023 / +0.023 ns
   * - SRAM pins over their limits
     - 2 (72.57 fF, 0.621 ns)
     - 0
   * - DRC, LVS, antenna
     - clean
     - clean
   * - power, bench workload
     - 171.2 mW (clock 42.3)
     - 170.8 mW (clock 42.0)
   * - static IR drop
     - 0.126%
     - 0.126%
   * - planted faults caught
     - 5 of 5
     - 5 of 5

The worst setup endpoint is now the labeler's slot clock gate enable
(+0.239 ns), ahead of the record store's write enable (+0.261 ns); the
waiting-vector paths that failed in r09 have +0.543 ns. The worst hold
endpoint is a scan data input of the spectrum's difference register
(+0.023 ns, ``worst_min_fast.txt``), on the group that the round's
balancing set too late (below).

Own checks
----------

check-floorplan, check-xprop, check-scan (1,052 and 1,053 flip-flops on
clk, 55 on reg_clk), check-tm2 and check-lead on both databases pass (final:
1.125 to 1.395 ns slow, 0.484 ns or more fast). check-clock passes on the
clock-tree database at every corner and on the final one at the typical and
fast corners, and fails at the slow corner of the final one::

    FAIL check-clock slow func clk: register skew 0.328 ns over 0.30 ns; insertion 3.598 / 3.680 / 3.925 ns

Cause: the round on the routed database balanced the leaves by each
group's measured shift. Pads taken by sibling groups in the same pass take
load off the net ahead and speed a group up, so a group's own shift read
small, its step was taken as a quarter pad, and in the next pass it took
three pads at once (``6_eco.log``: latest arrivals 3.495 to 3.700 ns,
then 3.510 to 3.863 ns against a target of 3.699 ns). The spectrum's
difference registers behind that group end at 3.925 ns. This is r09's
miss, unchanged by the fixes of this run.

Fix (262fac5, 01302c1): a group steps by the delay, input to output, of
its own pads, and a group without pads by their median, so that no group
is pushed past the target in the round. The round also sets the macro
legs with the delay cells' measured figures, a guard of 0.05 ns and
resizing either way, since its full reroute moves a lead by up to 38 ps.
Tried on r09's routed database, the round then ends at 3.574 to 3.701 ns
against its target of 3.701 ns, with the least leg margin at 0.043 ns.
These run first in r12.

r11 and the trials
------------------

r11 (commit 262fac5) stopped in global routing on congestion (GRT-0116):
with the measured delay figures in the clock-tree stage too, the legs
found no step and delayed the whole register tree, and the global-route
stage then added about 600 pads. Commit 01302c1 keeps r09's leg figures
before the round.

Two ways of keeping the clock tree's wires through the round's reroute were
tried on r09's routed database and dropped:

- keeping the wires of every clock net whose pins were unchanged: the
  router stopped on a kept macro clock net (DRT-1010, a non-orthogonal
  wire at an SRAM pin's off-grid access); with the macro nets taken up as
  well it left 50,449 violations after its first pass and 36,473 after
  the second, against 14,263 and 3,644 when every net is routed again;
- a stage after the round that resizes only leg delay cells and routes
  their nets again: DRT-1010 on a kept tie net of an SRAM; with the 5,637
  nets whose wires hold an extended point (SRAM pins and block ports)
  taken up too, 426,269 violations after the first pass.

The 8-connectivity stage, whose reroute takes only the nets that it
touches, was tried on r10's final database (``make eco8`` with
``ECO_START``, ``ECO_VIEWS`` and ``ECO_OUT`` naming r10's build and a
folder of its own, at commit 22b98ff). From its ``eco8.txt`` and
``eco8_repaired_func.txt``::

    cells added 40, moved 0, of 300
    nets rerouted 70
    router violations 0
    antenna violations 0
    slow setup: WNS 0.239 ns, TNS 0.000 ns, 0 failing endpoints
    fast hold: WNS 0.050 ns, TNS 0.000 ns, 0 failing endpoints

The router's first pass left
1,765 violations that its later passes cleared. The stage took 26 minutes.
Sign-off was not run on this trial: r10 is not the frozen base.
