r12: the frozen base revision
=============================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at commit 01302c1,
where sign-off judges the lock, with an empty build folder and no pull
during the run. Against r10 it changes only the clock tree's balancing and
the macro legs' last setting (below). It passed sign-off and every own
check, and its final database and netlist are the base netlist freeze:
the start of the 8-connectivity revision.

.. image:: route_r12.png

.. image:: clock_r12.png

Cause and fix by class
----------------------

- Clock skew at the slow corner of the final database (r09 0.317 ns, r10
  0.328 ns, budget 0.30 ns). The round on the routed database balanced the
  leaves by each group's measured shift; siblings that took pads in the
  same pass sped a group up, its step read as a quarter pad, and it then
  took three pads at once and passed the target by up to 176 ps. A group
  now steps by the delay of its own pads, or by the median pad delay
  before it has one (262fac5, 01302c1). The round's passes here
  (``6_eco.log``) end at latest arrivals of 3.546 to 3.689 ns against a
  target of 3.689 ns, and the final database reads a skew of 0.231 ns.
- Macro clock lead on the final database (r09 1.402 ns at one pin). The
  round's full reroute moves a lead by up to 38 ps, and the legs' delay
  steps were too coarse to leave more than 10 to 36 ps. The round now sets
  the legs with the delay cells' measured figures, resizes any of them
  either way and keeps a guard of 0.05 ns; its legs read 1.147 to 1.359 ns
  slow and 0.494 ns or more fast (``eco_clock.txt``), and the final
  database 1.152 to 1.395 ns and 0.499 ns or more.
- The legs' tuning in the round toggled one delay cell between two sizes
  from its third pass to its last (``6_eco.log``: least margin 0.041 and
  0.043 ns in turn over 32 passes). The result is within the guard; the
  toggling is a weakness of the tuner, left in the frozen flow.
- Sign-off's setup, removal and SRAM pin limits were closed in r10 by the
  repair margins and the removal delay cells, and stay closed here.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow
     - hold WNS, slow / fast
     - clk register insertion, slow (skew)
   * - clock tree
     - +0.670 ns
     - +0.390 / +0.106 ns
     - 3.422 to 3.614 ns (0.192 ns)
   * - global route
     - +0.103 ns
     - +0.169 / +0.048 ns
     - 3.656 to 3.841 ns (0.185 ns)
   * - final (extracted)
     - +0.016 ns
     - +0.166 / +0.033 ns
     - 3.563 to 3.793 ns (0.231 ns)

From ``build/kpsd/reports/route_func.txt``::

    cells 50645, 932961 um2; utilization 62.6% with macros
    clk slow insertion delay 3.563 to 3.793 ns, skew 0.231 ns over 7370 registers
    clk fast insertion delay 1.517 to 1.687 ns, skew 0.170 ns over 7370 registers
    reg_clk slow insertion delay 0.462 to 0.471 ns, skew 0.009 ns over 55 registers
    labeler loop slack 4.333 ns, u_labeler.label_valid$_DFF_PN0_/Q to u_labeler.label[2]$_DFF_PN0_/D

Ten worst setup endpoints, slow corner, functional mode
(``worst_max_slow.txt``)::

    slack      class          endpoint                                  startpoint
    0.016      labeler        u_labeler.north_label[3]$_DFF_PN0_/D      u_flag_delay.odd$_DFF_PN0_/Q
    0.256      labeler        u_labeler.north_label[6]$_DFF_PN0_/D      u_flag_delay.odd$_DFF_PN0_/Q
    0.297      clock gate     u_labeler.u_slot_gate.u_cell/GATE         u_labeler.ready_label[10]$_DFFE_PN0P_/Q
    0.301      labeler        u_labeler.waiting[118]$_DFF_PN0_/D        u_labeler.waiting[184]$_DFF_PN0_/Q
    0.302      labeler        u_labeler.waiting[246]$_DFF_PN0_/D        u_labeler.waiting[184]$_DFF_PN0_/Q
    0.378      labeler        u_labeler.waiting[54]$_DFF_PN0_/D         u_labeler.waiting[184]$_DFF_PN0_/Q
    0.380      SRAM write     u_record_store.u_sram.u_macro/A_MEN       u_labeler.waiting[140]$_DFF_PN0_/Q
    0.390      labeler        u_labeler.waiting[182]$_DFF_PN0_/D        u_labeler.waiting[184]$_DFF_PN0_/Q
    0.434      labeler        u_labeler.north_label[5]$_DFF_PN0_/D      u_flag_delay.odd$_DFF_PN0_/Q
    0.453      labeler        u_labeler.north_label[1]$_DFF_PN0_/D      u_flag_delay.odd$_DFF_PN0_/Q

The thinnest class is the labeler's north-label load from the flag delay's
odd-line flag: after the round repaired it to 0.1 ns, its full reroute
left one endpoint at +0.016 ns, through a chain of repair buffers on the
flag's fanout (a buf_2 with a 0.69 ns slew on 216 fF in
``route_func_paths.txt``).

Ten worst hold endpoints, fast corner (``worst_min_fast.txt``)::

    0.033      scan data      u_spectrum.g_difference[5].subtrahend[34]$_DFF_P_/SCD   u_spectrum.bank_difference[34]$_DFF_PN0_/Q
    0.035      scan data      u_spectrum.g_difference[5].subtrahend[29]$_DFF_P_/SCD   u_spectrum.bank_volume[29]$_DFF_PN0_/Q
    0.042      scan data      u_spectrum.g_difference[5].subtrahend[39]$_DFF_P_/SCD   u_spectrum.bank_difference[36]$_DFF_PN0_/Q
    0.046      other          u_flag_delay.current_history[10]$_DFF_PN0_/D            u_flag_delay.capture_history[10]$_DFF_PN0_/Q
    0.047      other          u_spectrum.bank_volume[50]$_DFF_PN0_/D                  u_spectrum.g_difference[1].subtrahend[10]$_DFF_P_/Q
    0.048      scan data      u_pixel_in.lines_q[0]$_DFFE_PN0P_/SCD                   g_six.u_e6.first_q$_DFF_PN0_/Q
    0.050      scan data      u_spectrum.g_difference[5].subtrahend[36]$_DFF_P_/SCD   u_spectrum.bank_volume[75]$_DFF_PN0_/Q
    0.050      scan data      u_spectrum.g_stream[1].low[9]$_SDFF_PP0_/SCD            u_spectrum.g_difference[1].subtrahend[8]$_DFF_P_/Q
    0.051      other          u_spectrum.g_difference[3].subtrahend[7]$_DFF_P_/D      u_spectrum.g_stream[3].low[7]$_DFF_P_/Q
    0.052      scan data      u_lb_d2_2_d3_1.g_stage[0].odd_hold_q[3]$_DFF_P_/SCD     u_lb_d2_2_d3_1.g_stage[1].capture_q[19]$_DFF_P_/Q

Sign-off
--------

``SIGNOFF PASS kpsd: 30 passed; not applicable: frozen, rebuilt, levels,
record``, with the lock judged and the die-area goal met. From
``build/signoff_full/report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r10
     - r12
   * - setup WNS, slow, functional
     - +0.054 ns
     - +0.239 ns
     - +0.016 ns
   * - hold WNS, fast, functional / shift
     - +0.014 / +0.014 ns
     - +0.023 / +0.023 ns
     - +0.033 / +0.033 ns
   * - register insertion, slow, final (check-clock)
     - 3.529 to 4.018 ns (flow report)
     - 3.598 to 3.925 ns
     - 3.563 to 3.793 ns
   * - register skew, slow / fast, final
     - 0.489 ns / not recorded here
     - 0.328 / 0.187 ns
     - 0.231 / 0.170 ns
   * - macro lead, final, slow / fast
     - 1.079 to 1.410 ns / not recorded here
     - 1.125 to 1.395 / 0.484 ns
     - 1.152 to 1.395 / 0.499 ns
   * - clock slew at the typical corner
     - not recorded here
     - 52 ps
     - 54 ps
   * - power, bench workload (clock)
     - 161 mW (32.4)
     - 170.8 mW (42.0)
     - 168.2 mW (39.4)
   * - static IR drop
     - 0.135%
     - 0.126%
     - 0.121%
   * - cells after routing, area
     - 48,302, 895,813 um\ :sup:`2`
     - 51,375, 943,546 um\ :sup:`2`
     - 50,645, 932,961 um\ :sup:`2`
   * - DRC, LVS, antenna, planted faults
     - clean; the lead fault taken out
     - clean, 5 of 5
     - clean, 5 of 5

The r05 figures are those of its record.

Own checks
----------

All pass, from the run's log:

- check-floorplan, check-xprop (0 unknown control outputs), check-scan
  (chains 0 to 6 of 1,052 and 1,053 flip-flops, chain 7 of 55) and
  check-tm2 (0 TopMetal2 shapes);
- check-lead on the clock-tree database (1.059 to 1.369 ns slow, 0.454 ns
  or more fast) and on the final one (1.152 to 1.395 ns slow, 0.499 ns or
  more fast);
- check-clock at every corner and in both modes on the clock-tree
  database (slow 3.422 to 3.614 ns, skew 0.192 ns; fast 1.531 to 1.759
  ns, skew 0.228 ns) and on the final one (slow 3.563 to 3.793 ns, skew
  0.231 ns; typical 2.244 to 2.436 ns, 0.192 ns, reported only; fast 1.517
  to 1.687 ns, 0.170 ns); reg_clk within 0.010 ns on the final database.

Metal density of the GDS (``make metal-density``): Metal1 28.08%, Metal2
20.81%, Metal3 23.00%, Metal4 24.05%, Metal5 9.66%, TopMetal1 5.83%,
TopMetal2 0 of the die, each below the kit's minimum as in r09.

What failed or went unchecked
-----------------------------

Nothing failed. Sign-off's rebuilt, frozen, levels and record checks had
nothing to judge in this run (no committed views listed yet, no frozen
start, one level, the run wrote the record). Metal density is measured
and not judged (integration notes).
