r04: ECO round on the routed database, first GDS through DRC and LVS
=====================================================================

The flow of commit 7340383 from the floorplan to the views: clock tree,
global route with the tree balanced again, detailed routing, the ECO round
(registers balanced and macro legs set again against extracted wires,
repair, every signal wire routed again), the final database, the GDS from
KLayout and the hand-off views. Sign-off ran on it in full except that the
run was stopped during DRC; DRC then ran alone on the same GDS
(``signoff run --only drc``).

.. image:: route_r04.png

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r04
   * - setup WNS after the clock tree (flow)
     - +0.462 ns
     - +0.508 ns
   * - setup WNS at global route (flow)
     - -0.461 ns
     - +0.081 ns
   * - setup WNS after routing (sign-off)
     - -1.402 ns, 110 endpoints
     - -1.060 ns, 6 endpoints, TNS -3.25 ns
   * - hold WNS (sign-off)
     - -0.108 ns slow, -0.060 ns fast
     - met at both corners (+0.036 ns fast in the flow's report)
   * - slew and capacitance violations, slow corner
     - 32 and 20
     - 1 and 1
   * - clock pin slew at the typical corner (limit 150 ps)
     - 227.6 ps on 4 pins
     - 236.3 ps on 3 pins
   * - parasitics, power, IR drop
     - 32 nets without parasitics; power and IR not run
     - every net extracted; worst static drop 0.13% (VDD) and 0.10% (VSS)
   * - DRC and LVS
     - not run
     - both clean
   * - router and antenna violations
     - 0 and 0
     - 0 and 0

Macro clock lead on the final database with extracted wires
(``check-lead``): 1.211 to 1.466 ns at the slow corner, outside 1.0 to
1.4 ns at 2 pins (4 pairs), and 0.482 to 0.654 ns at the fast corner, which
passes.

The worst setup path ran through ``fanout23151``, a one-drive buffer that
the ECO's repair inserted on a net of 304 fF: the repair ran with extracted
wires for the nets that existed, but with no wire at all for the nets that
it created, so the new buffer looked strong enough. The same net carried
the capacitance miss. The three clock pins over 150 ps hung on tree nets
among buffers, up to 540 um from their driver. Two macro legs kept leads
above 1.4 ns because no delay cell fitted the band left between the guard
at 1.4 ns and the guard above the fast floor.

Commit 7351740 answers each of these: the ECO estimates new nets from
placement before reading the extracted wires, registers left among buffers
get buffers of their own within 150 um, and the legs choose the delay that
keeps the largest least margin.
