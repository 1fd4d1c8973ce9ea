r13: the 8-connectivity revision on the frozen base
===================================================

The revision's layout is a script on run r12's final database, the base
netlist freeze (``runs/r12_base_freeze.rst``). It was built twice on that
database, each time in a clone whose ``build/kpsd`` held r12's results:

- r12e, in r12's own clone at commit 01302c1, by ``make signoff-eco``;
- r13, in a fresh clone at commit 56c1964, which adds a slew and
  capacitance repair to the stage, by ``make signoff-eco``. Its sign-off
  ran a second time on the same build at commit 7cf9412, which changes only
  the revision's frozen table, and its own checks at commit 69436a9 by
  ``make checks-eco``, which changes only how check-floorplan reads a routed
  database.

The new clone hashes the RTL at its own path, so make synthesized the base
once more and ran the floorplan stage again. The floorplan database came
out byte for byte as r12's, so no later base stage ran again, and the
frozen final database is r12's.

.. image:: route_r13.png

What the stage did
------------------

Synthesis of the patched RTL has 41,093 cells and 7,432 flip-flops against
the base's 40,986 and 7,425 (``synth_stat.txt``): 107 cells and 7
flip-flops more, with ABC's mapping free to differ elsewhere. The stage
itself, from ``build/eco/reports/eco8.txt``::

    u_labeler.connect_mode$_DFFE_PN0P_: leaf clknet_3_3_0_u_labeler.event_clk_split1, 3 sinks before, 73.4 um from the nearest
    u_labeler.north_before_valid$_DFF_PN0_: leaf clknet_3_5_0_u_labeler.event_clk, 4 sinks before, 19.6 um from the nearest
    u_labeler.north_before_seen$_DFF_PN0_: leaf clknet_3_5_0_u_labeler.event_clk, 5 sinks before, 64.3 um from the nearest
    u_labeler.update_pixel$_DFF_PN0_: leaf clknet_2_3_0_clknet_tap_B_regs_split1, 3 sinks before, 6.7 um from the nearest
    u_record_store.second_pixel$_DFF_PN0_: leaf clknet_2_0__leaf_u_record_store.second_clk, 6 sinks before, 29.2 um from the nearest
    u_record_store.third_pixel$_DFF_PN0_: leaf clknet_2_0__leaf_u_record_store.third_clk, 6 sinks before, 12.4 um from the nearest
    u_regs.connect8$_DFFE_PN0P_: leaf clknet_5_26__leaf_clknet_tap_C_regs, 4 sinks before, 38.3 um from the nearest
    cells added 55, moved 8, of 300
    nets rerouted 121
    router violations 0
    antenna violations 0

Of the 55 cells, 7 are the new flip-flops, 16 the buffers of the slew and
capacitance repair and 8 hold buffers; the rest are the revision's gates
and antenna diodes. 18 cells were resized, and 8 of those moved when they
were legalized. The stage took
25 minutes, most of it in the detailed router.

Cause and fix by class
----------------------

- Register read path, r12e. The control read gate stood 470 um from the
  address decode that it taps, which left the decode's nor4_1 driving 98
  fF at a 2.55 ns slew. The stage's setup repair left the path at +0.168 ns
  on its estimate; routed, sign-off read -0.151 ns
  (``u_reg_front.hold_addr[6]`` to ``u_regs.rdata[2]``, the 8 ns crossing
  bound) and three pins over the kit's 2.507 ns slew limit. The stage now
  repairs slew and capacitance with the base's margins before its setup
  repair (56c1964); in r13 the path has slack and the pins are within
  their limits.
- Frozen placement, r13's first sign-off. The frozen table kept the
  placement, so the eight resized cells that legalization moved failed it.
  The requirements keep outline, pins, macros and the clock tree and allow
  300 cells added or moved, which the ``eco_cells`` goal bounds; the table
  now keeps pins, pin order, outline and clock tree (7cf9412), and
  check-eco confirms the macros.
- check-floorplan on the routed database. The check was written for the
  placed database: it counted fill cells into the labeler density (100%)
  and lost each chain at its first hold delay cell. It now leaves fill out
  and follows delay cells, and takes the revision's seven spliced
  flip-flops into its chain balance, as the specification now states
  (69436a9). It fails without that allowance (chains 1,052 to 1,059).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - base (r12)
     - r12e
     - r13
   * - setup WNS, slow, functional (flow report)
     - +0.016 ns
     - -0.151 ns
     - +0.229 ns
   * - hold WNS, slow / fast
     - +0.166 / +0.033 ns
     - +0.171 / +0.044 ns
     - +0.173 / +0.037 ns
   * - labeler loop slack
     - 4.333 ns
     - 2.185 ns
     - 2.284 ns
   * - clk insertion, slow (skew)
     - 3.563 to 3.793 ns (0.231)
     - 3.562 to 3.803 ns (0.241)
     - 3.556 to 3.798 ns (0.242)
   * - cells added, moved (of 300)
     - 
     - 40, 0
     - 55, 8
   * - cells, area
     - 50,645, 932,961 um\ :sup:`2`
     - 50,685, 933,815 um\ :sup:`2`
     - 50,700, 934,049 um\ :sup:`2`

The labeler loop keeps 2.284 ns against the 1.5 ns that the specification
asks of it.

Sign-off
--------

``signoff run signoff/kpsd.toml -D variant=eco --record`` at commit
7cf9412 on r13's build, with the lock judged: ``SIGNOFF PASS kpsd: 31
passed; not applicable: rebuilt, levels, record``. From its
``report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - base (r12)
     - r13
   * - setup WNS, slow / typical / fast, functional
     - +0.016 / +2.719 / +3.488 ns
     - +0.229 / +2.717 / +3.485 ns
   * - hold WNS, slow / fast, functional; fast, shift
     - +0.166 / +0.033; +0.033 ns
     - +0.173 / +0.037; +0.037 ns
   * - cells added, moved, resized, removed
     - 
     - 53, 8, 18, 0 (``eco_cells`` 61 of 300)
   * - nets whose wires changed
     - 
     - 618
   * - registers
     - 7,425
     - 7,432
   * - clock skew, slow; clock slew, typical
     - 0.231 ns; 54 ps
     - 0.242 ns; 64 ps
   * - power, bench workload (clock); static IR drop
     - 168.2 mW (39.4); 0.121%
     - 168.1 mW (39.4); 0.120%
   * - coverage, mutants
     - 100% / 99.6%; 29 of 30, 19 of 20
     - 100% / 99.6%; 29 of 30, 19 of 20

Equivalence with the resynthesised patched RTL and the comparison with the
patched RTL passed (6 of 6 items each, no undecided point), the frozen
check passed with the seven new clock sinks as its only clock tree
changes, and DRC, LVS, the IR drop, gate simulation of the revision's
bench and the three planted faults passed. Sign-off counts 53 cells added
where ``check-eco`` counts 55; both are far inside the bound. A later
listing of the cells in r13's final database that r12's lacks (a scratch
odb query, not committed) gave 53 logic cells, 2 antenna diodes
(``sg13g2_antennanp``) and 140 fill cells: ``check-eco`` counts the
diodes, which have a signal pin, and sign-off's figure equals the logic
cells alone. Sign-off counts 618 nets whose wires changed against
the stage's 121 taken up, since the router also moved neighbouring wires.
The first sign-off of r13, at commit 56c1964, failed only frozen placement
(above); its DRC had not finished when it was stopped.

Own checks
----------

``make checks-eco`` at commit 69436a9, all passing:

- check-xprop on the patched RTL: 0 unknown control outputs;
- check-scan on the revision's netlist: chains of 1,052, 1,053, 1,059,
  1,053, 1,053, 1,054 and 1,053 flip-flops on clk and 55 on reg_clk, each
  shifting 128 bits through exactly its length;
- check-tm2: no TopMetal2 shape;
- check-eco: outline, pins, macros and clock tree as in the start; 55
  cells added, 0 removed, 8 moved (63 of 300), 18 resized; 144 pins, 16
  macros, 5,113 clock tree cells and 7,442 clock sinks checked, 7 new
  flip-flops on existing leaves;
- check-floorplan on the final database: outline and starting utilization
  as the base, labeler region density 50.1%, chains within eight;
- check-lead: 1.140 to 1.386 ns slow, 0.497 ns or more fast;
- check-clock: clk at the slow corner 3.556 to 3.798 ns, skew 0.242 ns;
  typical 2.242 to 2.442 ns, 0.199 ns (reported only); fast 1.516 to
  1.691 ns, 0.176 ns; reg_clk within 0.010 ns.

r12e's own checks did not run: its make was stopped during sign-off to
start r13, and its sign-off finished alone (29 passed; failed slack and
electrical as above; DRC, LVS, frozen, equivalence and faults passed).
