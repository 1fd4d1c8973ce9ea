t16 to t18: setup trials on run r16's placement
================================================

Run r16 missed release 1.1's setup goal (+0.100 ns on the final database)
with +0.006 ns at one endpoint: the clock gating check of the labeler's slot
gate (``u_labeler.u_slot_gate.u_cell``), whose enable is launched by the
ready-label registers behind the same gate. Such a path has one clock
period less the delay from the gate's clock input to its launching
register. In r16 that delay was 1.87 ns at the slow corner (gate clock
1.420 ns, launch 3.287 ns, with derates), and the enable's logic, through
the free-label priority encoder, took 6.17 ns.

Each trial reran stages from r16's ``4_place.odb`` (which equals release
1.0's) in a build folder of its own (``kpsd-xN``), with the flow's fixed
thread counts. Figures are the stage reports' (``reports/cts_func.txt``,
``grt_func.txt``), slow corner with derates.

Cause
-----

The arrivals of the 400 slot-gate registers on r16's final database with
extracted wires (an OpenSTA session with the slow corner's SPEF and no
derates) split in two groups. 314 registers near the gate arrived at
1.96 to 2.09 ns before padding; 86 in the spine, between 150 and 540 um
from the gate but nearer the middle of the next channel south or north,
arrived at 2.43 to 2.49 ns, because the flow hung them on channel buffers
at those channels' middles: gate driver, level, spine entry, spine line
repeaters, channel buffer and a tree back up to the registers. The gate
step of the balancing pads a gate towards the latest of its registers,
so the near ones took about 0.47 ns of pads behind the gate, on top of
the gate's own, and that is time out of the enable's path.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clock-tree stage
     - global route
   * - t16
     - runs to channel buffers kept off the level buffers, no entry buffer
       near the spine
     - WNS +0.391 ns, slot gate's enable +0.016 ns; worst clock slew
       0.311 ns at a spine line repeater; stopped
     - not run
   * - t17
     - a gate's registers in the spine between the middles of the
       channels next to the gate's stay on the gate's own tree
     - WNS +0.663 ns; slot gate clock 2.040 ns, launch 3.192 ns
       (1.15 ns apart); clk insertion 3.005 to 3.185 ns slow, 1.389 to
       1.610 ns fast; 3,166 tree cells, 17.7 mW
     - WNS +0.085 ns (record store's A_MEN), slot gate's enable
       +0.090 ns
   * - t18
     - t17, and the repair after global routing aimed at 0.2 ns instead
       of 0.05 ns (run on t17's ``6_grt_clock.odb``)
     - as t17
     - WNS +0.109 ns (``u_d4_2.y[0]`` to ``u_d4_3.pair_q[2]``); the
       repair itself reached +0.225 ns before the incremental routes and
       the antenna diodes that follow it

In t17, 1,187 registers of 14 gates moved from channel buffers to their
gates' trees (the labeler's slot, table, vector and event gates, the
spectrum's bank and event gates and its seven hold gates, the flag
delay's event gate); 202 stay on channel buffers. The
slot gate's enable path gained 0.58 ns of clock at global routing against
r16 (launch 3.311 ns, gate 2.021 ns), and its logic read 0.55 ns slower
there, through a sg13g2_sdfrbpq_1 and buf_1 repair buffers at 0.56 ns of
slew, which the repair at 0.05 ns did not touch. With the repair aimed at
0.2 ns (t18) the slot gate's enable left the worst paths. The clock power
is the clock group of OpenSTA's power report at the typical corner with
placement estimates, as in runs t1 to t15 (t15, r16's tree: 3,331 cells,
18.2 mW).

The flow of release 1.1 takes t17's tree, repairs to 0.2 ns after the tree
and after global routing and in the 8-connectivity revision's script, and
to 0.25 ns in the round on the routed database, whose full reroute took
0.119 ns back in r16 (specification, Timing constraints). Run r17 builds
it.

Weakness
--------

The labeler's table gate now drives three level buffers 360 to 590 um
away in the spine from one sg13g2_buf_16 beside the gate, and their inputs
see 0.38 to 0.48 ns of slew at the slow corner with placement estimates
(t17; r16's worst inside the tree was 0.244 ns). This is within every
limit that sign-off and the specification set (the kit's maximum
transition, 150 ps at the registers' clock pins at the typical corner),
but it is the slowest edge of the tree at that stage. On run r17's final
database, with the slow corner's extracted wires, no clock cell's input
sees more than 0.240 ns (r16: 0.238 ns), and the three level buffers'
inputs see 0.208 to 0.240 ns (r17's clock-tree stage reported the same
0.483 ns as t17); the estimate at the clock-tree stage is the pessimistic
one here. Copies of the driver beside it, or a repeated run,
were not tried.

What was not checked
--------------------

The trials stopped at global routing; detailed routing, the round on the
routed database and extraction are those of run r17.
