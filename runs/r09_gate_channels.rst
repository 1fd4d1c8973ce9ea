r09: gated registers kept in their channel
==========================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at commit 4ca97be,
where sign-off judges the lock, with an empty build folder. Against r07 it has
three changes: a clock gate's registers that lie in another channel than
the gate hang on a buffer in the spine at their channel's height, the
repairs keep 10% from capacitance limits and run a hold repair with the
shift constraints, and check-clock finds leaf drivers by their timing
objects. A clone at commit 58e88cb (r08), without the first change, was
stopped in placement when the change was ready.

.. image:: route_r09.png

.. image:: clock_r09.png

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow
     - hold WNS, slow / fast
     - cells, area
   * - clock tree
     - +0.642 ns
     - +0.401 / +0.116 ns
     - 48,840, 908,679 um\ :sup:`2`
   * - global route
     - -9.737 ns (see below)
     - +0.016 / -0.062 ns
     - 50,315, 927,897 um\ :sup:`2`
   * - final (extracted)
     - -0.004 ns (1 endpoint)
     - +0.192 / +0.023 ns
     - 51,433, 943,804 um\ :sup:`2` (62.8% of the core with macros)

From ``build/kpsd/reports/route_func.txt``::

    clk slow insertion delay 3.618 to 3.935 ns, skew 0.317 ns over 7370 registers
    clk fast insertion delay 1.527 to 1.702 ns, skew 0.175 ns over 7370 registers
    reg_clk slow insertion delay 0.465 to 0.473 ns, skew 0.009 ns over 55 registers
    labeler loop slack 4.113 ns, u_labeler.label_valid$_DFF_PN0_/Q to u_labeler.label[2]$_DFF_PN0_/D

The gate buffers took the clock-tree database from 3.619 to 3.815 ns (r07)
to 3.443 to 3.656 ns at the slow corner, and the final database from 4.072
to 4.453 ns to 3.618 to 3.935 ns: the insertion delay is now inside its 4.3
ns budget, and the skew 17 ps over its 0.30 ns budget. The macro legs read
1.131 to 1.364 ns slow and 0.488 ns or more fast in the round on the
routed database (``eco_clock.txt``).

The global-route report of -9.737 ns on 4,213 endpoints was the report's
own fault. The shift constraints, read over the functional ones for the
hold repair, left their port delays in the session, and rst_n then timed
through the reset bypass to every flip-flop under the functional 8 ns
bound. Nothing timing-driven followed in that session and the later stages
read their constraints afresh. Commit 0ade7d7 moves that repair after the
report.

Worst endpoints::

    slack      class          endpoint                                  startpoint
    -0.004     labeler        u_labeler.waiting[116]$_DFF_PN0_/D        u_labeler.waiting[184]$_DFF_PN0_/Q
    0.001      labeler        u_labeler.waiting[244]$_DFF_PN0_/D        u_labeler.waiting[184]$_DFF_PN0_/Q
    0.058      clock gate     u_labeler.u_slot_gate.u_cell/GATE         u_labeler.ready_label[7]$_DFFE_PN0P_/Q
    0.189      labeler        u_labeler.waiting[52]$_DFF_PN0_/D         u_labeler.waiting[184]$_DFF_PN0_/Q
    0.320      SRAM write     u_record_store.u_sram.u_macro/A_MEN       u_labeler.waiting[132]$_DFF_PN0_/Q

    0.023      scan data      u_spectrum.g_difference[2].subtrahend[6]$_DFF_P_/SCD   u_spectrum.bank_volume[2]$_DFF_PN0_/Q
    0.036      other          u_spectrum.g_difference[2].subtrahend[37]$_DFF_P_/D    u_spectrum.g_stream[2].high[23]$_SDFF_PP0_/Q

Sign-off
--------

``SIGNOFF FAIL kpsd``, with the lock judged and the die-area goal met::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst g_six.u_lb_d6_3_d6_4.u_sram.u_macro/A_REN 0.6214 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_flag_delay.u_sram.u_macro/A_DOUT[13] 72.57 fF (at most 64)
    fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_flag_delay.u_sram.u_macro/A_DOUT[13] 65.26 fF (at most 64)
    fail setup/func/slow_1p08V_125C: -0.004477 ns (at least 0), u_labeler.waiting[184]$_DFF_PN0_/Q to u_labeler.waiting[116]$_DFF_PN0_/D
    fail removal/shift/slow_1p08V_125C: -0.053701 ns (at least 0), rst_n to u_rst_sync.stage2_q$_DFF_PN0_/RESET_B
    fail removal/shift/fast_1p32V_m40C: -0.086114 ns (at least 0), rst_n to u_rst_sync.stage2_q$_DFF_PN0_/RESET_B

Causes, and the fixes committed after the run:

- The shift-mode hold repair found the two removal misses of the reset
  synchronizer's flip-flops and left them (``RSZ-0064 Unable to repair all
  hold checks within margin``). The round on the routed database now puts
  a delay cell ahead of each reset pin that still misses; on r09's final
  database that took the check from -0.09 to +0.13 ns (fdb9a4c).
- ``A_DOUT[13]`` drives its capture flip-flop 212 um away, and the last
  reroute left the net 13% over the limit that the estimates had met; the
  read enable of a D6 macro is 4% over its slew limit. The repairs now keep
  20% from capacitance and 10% from slew limits (fdb9a4c).
- The round left the waiting-vector paths at +0.05 ns, and its full
  reroute took 54 ps from them. The round now repairs setup to 0.1 ns
  (d916c78).
- The last 17 ps of skew: the round's balancing on the routed database
  leaves groups above its target after pads shift the wires, as its passes
  show (latest arrivals 3.58 to 3.88 ns against a target of 3.70 ns).

None of these fixes has run through a full flow.

The decks passed (DRC clean, LVS 11 of 11), as did the IR drop, power,
equivalence, the RTL comparison, crossings, gate simulation and all five
planted faults: ``SIGNOFF FAIL kpsd: 28 passed; failed: slack, electrical``.

Own checks: check-floorplan, check-xprop, check-scan (1,052 and 1,053
flip-flops on clk, 55 on reg_clk) and check-tm2 pass. check-lead passes on
the clock-tree database (1.051 to 1.357 ns slow, 0.454 ns or more fast)
and fails by 2 ps on the final one::

    FAIL check-lead slow: 8 pairs at 1 pins are not within 1.0 to 1.4 ns; lead 1.130 ns (...) to 1.402 ns
    (g_six.u_lb_d5_5.u_sram.u_macro/A_CLK to g_six.u_lb_d5_5.g_stage...)

check-clock passes on the clock-tree database at both corners (slow 3.443
to 3.656 ns, skew 0.212 ns) and at the fast corner of the final one, and
fails at the slow corner of the final one::

    FAIL check-clock slow func clk: register skew 0.317 ns over 0.30 ns; insertion 3.618 / 3.692 / 3.935 ns

The leg of that macro (``clkbuf_macro_D_east_2``) read 1.259 to 1.364 ns
in the round on the routed database (``eco_clock.txt``), 36 ps inside the
window, and the full reroute after the round moved it by 38 ps, as it
moved the skew. Metal density of the GDS is within
0.1 point of r07's on every layer.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r09
   * - setup WNS, slow (sign-off)
     - +0.052 ns
     - -0.004 ns
   * - hold WNS, fast, functional
     - +0.035 ns
     - +0.023 ns
   * - removal, shift, fast
     - -0.063 ns
     - -0.086 ns
   * - register insertion, slow, final
     - 4.072 to 4.453 ns
     - 3.618 to 3.935 ns
   * - register skew, slow / fast, final
     - 0.380 / 0.198 ns
     - 0.317 / 0.175 ns
   * - cells after routing
     - 51,417
     - 51,433
