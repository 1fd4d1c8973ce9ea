Runs
====

Each row is one run of the flow on the committed scripts. The figures are
from that run's reports; slack is at the slow corner for setup and at the
fast corner for hold, in the functional mode. Records of the runs that
decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um\ :sup:`2`)
   * - `r01 <r01_trial_placement.rst>`_
     - 8433e4e
     - placement, ideal clocks
     - +0.270
     - 0.00
     - -0.286 (no tree yet)
     - 0 (trial global route)
     - not routed
     - 782,576 (placed, tie cells and repair buffers in)
   * - `r02 <r02_first_route.rst>`_
     - 8433e4e RTL, flow scripts revised before commit
     - detailed route, sign-off without DRC and LVS
     - -2.059
     - -73.19
     - -0.077 (slow), -0.031 (fast)
     - 0
     - 0 router violations
     - 873,195
   * - `r03 <r03_route_revised_floorplan.rst>`_
     - 4336681
     - detailed route, sign-off without DRC and LVS
     - -1.402
     - -26.38
     - -0.108 (slow), -0.060 (fast)
     - 0
     - 0 router violations
     - 875,230
   * - `r04 <r04_eco_on_routed.rst>`_
     - 7340383
     - final database, GDS and views; sign-off in full but DRC, which ran alone
     - -1.060
     - -3.25
     - met (+0.036 fast in the flow's report)
     - 0
     - clean (sign-off DRC)
     - 897,085
   * - `r05 <r05_first_full_signoff.rst>`_
     - d8a2a8e (flow), 90ef3f1 (sign-off configuration)
     - make signoff from a clean checkout: flow, sign-off and own checks
     - +0.054
     - 0.00
     - +0.135 (slow), +0.014 (fast)
     - 0
     - clean (sign-off DRC)
     - 895,813

   * - r06 (in `r07 <r07_clock_trunk.rst>`_)
     - 7fb67bd
     - global route, stopped in detailed routing
     - +0.092 (global route)
     - 0.00
     - +0.068 (slow), -0.037 (fast, before the ECO round)
     - 0
     - not routed
     - 925,564 (global route)
   * - `r07 <r07_clock_trunk.rst>`_
     - fb4102b
     - sign-off: FAIL (shift removal, one macro output capacitance, a check-clock error in a fault run)
     - +0.052
     - 0.00
     - +0.127 (slow), +0.035 (fast); shift removal -0.063 (fast)
     - 0
     - clean (sign-off DRC)
     - 941,793
   * - r08
     - 58e88cb
     - placement, stopped for r09
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not reached
   * - `r09 <r09_gate_channels.rst>`_
     - 4ca97be
     - sign-off: FAIL (setup -0.004, shift removal, two macro pins' capacitance and slew)
     - -0.004
     - -0.00
     - +0.192 (slow), +0.023 (fast); shift removal -0.086 (fast)
     - 0
     - clean (sign-off DRC)
     - 943,804
   * - `r10 <r10_repair_margins.rst>`_
     - a494ae3
     - sign-off: PASS; own checks: check-clock fails at the slow corner of the final database (skew 0.328 ns)
     - +0.239
     - 0.00
     - +0.194 (slow), +0.023 (fast); shift +0.023 (fast)
     - 0
     - clean (sign-off DRC)
     - 943,546
   * - r11 (in `r10 <r10_repair_margins.rst>`_)
     - 262fac5
     - global route, stopped on congestion (GRT-0116)
     - not reached
     - not reached
     - not reached
     - overflow
     - not routed
     - not reached
   * - `r12 <r12_base_freeze.rst>`_
     - 01302c1
     - sign-off: PASS; every own check passes; the base netlist freeze
     - +0.016
     - 0.00
     - +0.166 (slow), +0.033 (fast); shift +0.033 (fast)
     - 0
     - clean (sign-off DRC)
     - 932,961
   * - r12e (in `r13 <r13_eco8.rst>`_)
     - 01302c1, 8-connectivity revision on r12
     - sign-off: FAIL (a register read path -0.151 ns and three pins over the slew limit)
     - -0.151
     - -0.15
     - +0.171 (slow), +0.044 (fast)
     - 0
     - clean (sign-off DRC)
     - 933,815
   * - `r13 <r13_eco8.rst>`_
     - 56c1964 (layout), 7cf9412 (sign-off), 69436a9 (own checks); 8-connectivity revision on r12
     - sign-off: PASS; every own check passes
     - +0.229
     - 0.00
     - +0.173 (slow), +0.037 (fast); shift +0.037 (fast)
     - 0
     - clean (sign-off DRC)
     - 934,049
   * - `r14 <r14_release.rst>`_
     - 61d7ac1; both revisions from one clean checkout
     - release 1.0: sign-off PASS with --record and with --release on both revisions; every own check passes; databases equal r12's and r13's
     - +0.016 (base), +0.229 (8-connectivity)
     - 0.00
     - +0.033 (base), +0.037 (8-connectivity), fast
     - 0
     - clean (sign-off DRC, with the extra rules in the recorded runs)
     - 932,961 (base), 934,049 (8-connectivity)
   * - `t1 to t15 <r15_clock_trials.rst>`_
     - clock-tree stage alone on r14's placement, commits 3356762 to 2a67cae
     - clock tree (t8 and t11 to global route); trials of release 1.1's clock tree
     - +0.367 to +0.588 (clock-tree stage, estimates)
     - 0.00
     - +0.098 to +0.137, fast (clock-tree stage)
     - not routed
     - not routed
     - not reported (clock cells only)
   * - `r16 <r16_clock_power.rst>`_
     - 2a67cae
     - make signoff and make signoff-eco from a clean checkout: sign-off FAIL in both revisions on rebuilt views, the setup goal and the record; every own check passes in both; clock power 21.7 mW, total 150.3 mW
     - +0.006 (base), +0.021 (8-connectivity)
     - 0.00
     - +0.041, fast
     - 0
     - clean (sign-off DRC, with the extra rules)
     - 883,845
   * - `t16 to t18 <r17_setup_trials.rst>`_
     - clock-tree stage and global route on r16's placement, before commit 0c18030
     - setup trials: spine registers on their gate's tree (t17), repair at global route to 0.2 ns (t18); t16 stopped
     - +0.391 (t16), +0.663 (t17) at the clock-tree stage; +0.085 (t17), +0.109 (t18) at global route
     - 0.00
     - +0.013, fast (global route)
     - not routed
     - not routed
     - 869,486 (t18, global route)
   * - `r17 <r17_release.rst>`_
     - 0c18030 (base flow), 6565534 (8-connectivity script); both revisions from one clean checkout
     - release 1.1: sign-off PASS with --record and with --release on both revisions; every own check passes; clock power 20.8 mW, total 149.5 mW (base)
     - +0.333 (base), +0.271 (8-connectivity)
     - 0.00
     - +0.039 (base), +0.050 (8-connectivity), fast
     - 0
     - clean (sign-off DRC, with the extra rules in the recorded runs)
     - 878,696 (base), 879,884 (8-connectivity)
