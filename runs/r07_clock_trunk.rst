r07: clock trunk, per-pin macro legs and the written pin order
==============================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at commit fb4102b,
where sign-off judges the lock, with an empty build folder, from synthesis to
the views, then ``signoff run`` in full and the project's own checks. No
commit was pulled during the run. A first clone at commit 7fb67bd (trial
r06) was stopped in detailed routing once its global-route figures were
read, and is described below because it decided the trunk.

.. image:: route_r07.png

.. image:: clock_r07.png

The second picture is the clock routing: the register trunk and the macro
trunk up the spine from the clk pin at the south edge, the taps at the
height of each channel, the gated trees in the channels and the spine, and
the reg_clk tree at the north end.

Causes and fixes
----------------

Macro clock lead. In r05 the record store's port A shared its leg with the
flag-delay macro, and the 431 flip-flops that it talks to spread over
0.33 ns of the 0.4 ns window. Each macro clock pin now has a leg of its
own, tuned for the largest least margin to both ends of the window. The
register spread came from the gated trees: a gate's registers were
balanced as one group, and registers hanging on inner buffers of a gate's
tree arrived up to 0.3 ns early. The tree is now balanced towards the
latest register in two steps, gates and then every leaf behind them. On
the clock-tree database the registers spread 0.184 ns instead of 0.526 ns.
check-lead reads its wire estimates with the flow's corner-scaled values,
as the flow sets the legs. Both databases now pass: 1.143 to 1.365 ns
slow on the clock-tree database and 1.147 to 1.394 ns on the final one,
at least 0.484 ns fast.

Register skew against global routes (trial r06). With the tree of 7fb67bd
the registers read 3.10 to 3.28 ns with placement estimates and 3.88 to
4.67 ns against the global routes. The growth was in the tree builder's
upper nets, which crossed macro rows. The macros block Metal1 to Metal4
and Metal5 runs east to west, so such a net is routed round through the
spine::

    [INFO GRT-0237] Net delaynet_36_clk global route wire length: 1879.20um    (739 um between its pins)
    [INFO GRT-0237] Net delaynet_37_clk global route wire length: 2001.60um    (693 um)
    [INFO GRT-0237] Net clknet_4_12__leaf_clk_regs global route wire length: 2224.80um    (1220 um)

Repeating the long nets instead (tried on the same placement) made the
tree slower still, 3.45 to 5.10 ns before balancing, and was dropped. In
r07 the clk sinks hang on a tap at each channel's height, fed by a trunk
up the spine with equal repeater counts on its branches, and the tree
builder works below the taps. The same placement then read 3.58 to 4.10
ns against the global routes, 99% of the registers within 3.60 to 3.90 ns.

Pins. The pins follow ``flow/pin_order.txt`` and are placed by the
floorplan, centred on channel B and on the spine. The pin view
``kpsd_pins.txt`` is written with the views.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow
     - hold WNS, slow / fast
     - cells, area
   * - clock tree
     - +0.665 ns
     - +0.404 / +0.114 ns
     - 48,768, 905,990 um\ :sup:`2`
   * - global route
     - +0.037 ns
     - +0.068 / -0.034 ns (10 endpoints, repaired in the ECO round)
     - 50,253, 925,408 um\ :sup:`2`
   * - final (extracted)
     - +0.052 ns
     - +0.127 / +0.035 ns
     - 51,417, 941,793 um\ :sup:`2` (62.8% of the core with macros)

From ``build/kpsd/reports/route_func.txt``::

    clk slow insertion delay 4.072 to 4.453 ns, skew 0.380 ns over 7370 registers
    clk fast insertion delay 1.745 to 1.943 ns, skew 0.198 ns over 7370 registers
    reg_clk slow insertion delay 0.465 to 0.474 ns, skew 0.009 ns over 55 registers
    labeler loop slack 4.128 ns, u_labeler.label_valid$_DFF_PN0_/Q to u_labeler.label[3]$_DFF_PN0_/D

The router and the antenna checker reported 0 violations. The tree holds
1,626 pad buffers (sg13g2_buf_4) against r05's 293, and its power rose
from 32.4 to 41.7 mW.

Worst endpoints (``worst_max_slow.txt`` and ``worst_min_fast.txt``, written
by ``flow/worst_endpoints.tcl``)::

    slack      class          endpoint                                  startpoint
    0.052      labeler        u_labeler.waiting[246]$_DFF_PN0_/D        u_labeler.waiting[52]$_DFF_PN0_/Q
    0.054      labeler        u_labeler.waiting[244]$_DFF_PN0_/D        u_labeler.waiting[52]$_DFF_PN0_/Q
    0.059      labeler        u_labeler.waiting[118]$_DFF_PN0_/D        u_labeler.waiting[52]$_DFF_PN0_/Q
    0.073      labeler        u_labeler.waiting[116]$_DFF_PN0_/D        u_labeler.waiting[52]$_DFF_PN0_/Q
    0.164      labeler        u_labeler.waiting[182]$_DFF_PN0_/D        u_labeler.waiting[52]$_DFF_PN0_/Q
    0.189      labeler        u_labeler.waiting[54]$_DFF_PN0_/D         u_labeler.waiting[52]$_DFF_PN0_/Q
    0.192      clock gate     u_labeler.u_slot_gate.u_cell/GATE         u_labeler.ready_label[7]$_DFFE_PN0P_/Q
    0.280      labeler        u_labeler.table_root[450]$_DFFE_PN0P_/D   u_labeler.north_label[1]$_DFF_PN0_/Q
    0.289      labeler        u_labeler.waiting[52]$_DFF_PN0_/D         u_labeler.waiting[52]$_DFF_PN0_/Q
    0.315      labeler        u_labeler.waiting[180]$_DFF_PN0_/D        u_labeler.waiting[52]$_DFF_PN0_/Q

    0.035      scan data      u_lb_d3_2_d3_3.g_stage[0].capture_q[23]$_DFF_P_/SCD   ...odd_hold_q[8]$_DFF_P_/Q
    0.037      scan data      u_spectrum.g_stream[1].low[12]$_SDFF_PP0_/SCD          u_regs.record_count[6]$_DFFE_PN0P_/Q
    0.038      scan data      u_lb_d3_2_d3_3.g_stage[0].capture_q[28]$_DFF_P_/SCD   ...odd_hold_q[14]$_DFF_P_/Q

The worst setup endpoints are the labeler's waiting vector, all fed from
``waiting[52]``, whose fan-out reaches the whole vector through the
closure engine's pick of the lowest waiting slot, and one clock-gate
enable. A copy of that register would cut the fan-out, but it is an RTL
change and the RTL is frozen, so the class is left at +0.052 ns. The worst
hold endpoints are scan data inputs in functional mode, which the hold
repair left at 0.05 ns and the final reroute brought to 0.035 ns. No port,
SRAM or crossing path is among either ten.

Sign-off
--------

``SIGNOFF FAIL kpsd: 27 passed; failed: slack, electrical, faults``::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_flag_delay.u_sram.u_macro/A_DOUT[15] 66.23 fF (at most 64)
    fail removal/shift/slow_1p08V_125C: -0.000739 ns (at least 0), rst_n to u_rst_sync.stage2_q$_DFF_PN0_/RESET_B
    fail removal/shift/typ_1p20V_25C: -0.037303 ns (at least 0), rst_n to u_rst_sync.stage2_q$_DFF_PN0_/RESET_B
    fail removal/shift/fast_1p32V_m40C: -0.063312 ns (at least 0), rst_n to u_rst_sync.stage2_q$_DFF_PN0_/RESET_B
    error register_behind_delay_chain: the command fails without the fault: Error: check_clock.tcl, 185 invalid command name "NULL"

The lock was judged (PASS) and the die-area goal met (5,299,282 um\
:sup:`2`). The removal check is a scan-test path: in shift mode rst_n acts
directly through the reset bypass and is timed as a port, while every
repair read the functional constraints, which leave it out. The macro
output was 3.5% over its limit after the last reroute, where the ECO
round's estimates had met it. The fault error was check-clock's own: it
looked a leaf buffer up by its printed name, which holds brackets that the
database keeps escaped. Commits 740feb5 and 58e88cb fix the three: a hold
repair with the shift constraints after global routing and in the ECO
round, a 10% capacitance margin in the repairs, and the lookup by timing
object.

Own checks: check-floorplan, check-xprop, check-scan (chains of 1,052 and
1,053 flip-flops and 55 on reg_clk), check-tm2 and check-lead on both
databases pass. check-clock passes at the fast corner on both databases
and at the slow corner on the clock-tree database (3.619 to 3.815 ns, skew
0.196 ns), and fails at the slow corner on the final database::

    FAIL check-clock slow func clk: register skew 0.380 ns over 0.30 ns, register insertion 4.453 ns over 4.30 ns

Two registers cause both misses. ``g_six.u_d6_2.y[4]`` sits in channel C,
435 um below the leaf of its gate's tree in channel D, and arrives at
4.453 ns; its leaf mate arrives at 4.394 ns. Without them the registers
span 4.072 to 4.302 ns. The tree builder clustered the two registers of
one gate across a macro row, and the final reroute took that net round
through the spine.

Metal density of the final GDS (``metal_density.txt``)::

    layer          area um2   die %  outside macros %  kit global %
    Metal1          1490931   28.13             19.95     35 to 60
    Metal2          1102230   20.80              6.98     35 to 60
    Metal3          1217620   22.98              8.22     35 to 60
    Metal4          1274897   24.06              5.15     35 to 60
    Metal5           512542    9.67              2.37     35 to 60
    TopMetal1        308813    5.83              5.89     25 to 70

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r07
   * - setup WNS, slow (sign-off)
     - +0.054 ns
     - +0.052 ns
   * - hold WNS, fast, func (sign-off)
     - +0.014 ns
     - +0.035 ns
   * - hold WNS, shift
     - met
     - -0.063 ns fast (removal of rst_n)
   * - register skew, slow, final
     - 0.489 ns
     - 0.380 ns (0.230 ns without two registers)
   * - register insertion, slow, final
     - 3.529 to 4.018 ns
     - 4.072 to 4.453 ns
   * - macro lead, slow, final
     - 1.079 to 1.410 ns (fails)
     - 1.147 to 1.394 ns (passes)
   * - clock power
     - 32.4 mW
     - 41.7 mW
   * - total power
     - 161.0 mW
     - 170.5 mW
   * - cells after routing
     - 48,302
     - 51,417
   * - IR drop
     - 0.135%
     - 0.224%

Not checked: the metal density rules (no fill in the block, left to the
chip); the SRAMs' insides in LVS.
