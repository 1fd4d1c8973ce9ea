t1 to t6: clock tree trials on release 1.0's placement
=======================================================

Release 1.0 spends 39.4 mW of its 168.2 mW in the clock network (run r12,
sign-off's power check in the bench workload). ``make clock-power`` on r14's
final database puts 21.1 mW of it in the tool tree builder's levels, where
1,290 sg13g2_buf_16 drive clusters of a few sinks, 11.5 mW in 2,724
sg13g2_buf_4 balancing pads, 2.9 mW in 470 sg13g2_buf_8 leaf drivers and
about 4 mW in the trunks, taps, macro legs, gates and gate drivers.

Each trial reran only the clock-tree stage (``flow/cts.tcl``) on a copy of
r14's ``4_place.odb``, in a build folder of its own, with the flow's fixed
thread count. The clock power below is the clock group of OpenSTA's
``report_power`` at the typical corner with placement estimates, summed over
the tree's buffers and delay cells, which read 36.7 mW on r14's own
``5_cts.odb`` against 39.4 mW signed off on its final database. Skew and
insertion delay are the clock-tree stage report's, with derates.

Natural arrivals
----------------

Before padding, r14's gated registers arrived 2.69 to 3.56 ns after the
clock pin at the slow corner and its 242 ungated registers 2.09 to
2.39 ns. The latest decile came almost only from four gates: the labeler's
table gate (903 registers, 3.56 ns), the spectrum's event and bank gates and
the flag delay's event gate. Every gate's clock input arrived within
1.87 to 2.10 ns, after 16 buffer stages, twelve of them the trunk's at
200 um steps. Every other register was padded up to the table gate's
latest, so the spread cost pads everywhere.

Trials
------

Each trial ``tN`` ran in its own build folder (``kpsd-xN``) from release
1.0's ``4_place.odb``; t7 was stopped at once, since it carried a fault of
t6. Skew and insertion delay are of the 7,370 ``clk`` registers, with
derates. The power is that of the tree's buffers and delay cells, clock
gates aside.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - slow insertion, skew (ns)
     - fast insertion, skew (ns)
     - cells
     - power
   * - r14
     - release 1.0
     - 3.422 to 3.614, 0.192
     - 1.531 to 1.759, 0.228
     - 3,901
     - 36.7 mW
   * - t1
     - tool's tree builder given sg13g2_buf_4 branch and leaf buffers
     - 3.677 to 3.913, 0.236
     - 1.619 to 1.871, 0.252
     - 4,622
     - 37.1 mW
   * - t2
     - sg13g2_buf_8 branches, sg13g2_buf_2 pads
     - 3.446 to 3.671, 0.225
     - 1.545 to 1.737, 0.193
     - 4,447
     - 33.4 mW
   * - t3
     - t2 with the builder's own root buffer at sg13g2_buf_8 too
     - 3.779 to 4.015, 0.236
     - 1.632 to 1.833, 0.201
     - 5,205
     - 26.9 mW
   * - t4
     - builder's root at sg13g2_buf_4, sg13g2_buf_1 pads
     - 4.231 to 4.575, 0.345
     - 1.807 to 1.996, 0.189
     - 6,061
     - 21.8 mW
   * - t5
     - t3 with the trunk at 500 um and an early clock for gates of over 256
       registers
     - 2.965 to 3.164, 0.199
     - 1.377 to 1.535, 0.158
     - 4,360
     - 24.2 mW
   * - t6
     - own clustering tree, clusters by equal counts
     - 3.265 to 3.419, 0.154
     - 1.460 to 1.725, 0.265
     - 7,844
     - 26.8 mW
   * - t8
     - clusters by halving, delay cells ahead of pads
     - 2.828 to 3.093, 0.266
     - 1.351 to 1.658, 0.307
     - 4,024
     - 18.2 mW
   * - t9
     - spine registers of other channels on channel buffers, sg13g2_buf_16
       gate drivers there
     - 3.048 to 3.278, 0.230
     - 1.429 to 1.715, 0.286
     - 5,198
     - 20.2 mW
   * - t10
     - spine runs to channel buffers repeated
     - 3.182 to 3.348, 0.166
     - 1.438 to 1.654, 0.216
     - 5,428
     - 20.8 mW
   * - t11
     - delay cells and pads at the lowest tree level too
     - 3.205 to 3.362, 0.157
     - 1.445 to 1.661, 0.217
     - 3,281
     - 17.3 mW
   * - t12
     - t11 with leaves of four sinks or fewer on sg13g2_buf_2
     - 3.155 to 3.302, 0.146
     - 1.415 to 1.643, 0.228
     - 3,753
     - 17.6 mW
   * - t13
     - review fixes: early runs repeated, sg13g2_buf_8 gate drivers, level
       buffers split for slew
     - 3.130 to 3.264, 0.134
     - 1.394 to 1.626, 0.232
     - 3,412
     - 17.6 mW
   * - t14
     - level buffers sized up in place instead of split
     - 3.127 to 3.298, 0.172
     - 1.406 to 1.624, 0.218
     - 3,219
     - 17.7 mW
   * - t15
     - runs to channel buffers enter the spine through a buffer at the
       gate's height (the tree of run r16)
     - 2.919 to 3.105, 0.186
     - 1.353 to 1.551, 0.198
     - 3,331
     - 18.2 mW

Causes and choices
------------------

The tool's tree builder (t1 to t4) takes its root buffer for every branch
of its binary trees, and with 130 roots, one per tap, gate and channel
buffer, that gave 1,290 sg13g2_buf_16. Its own leaves drove four sinks each
below sg13g2_buf_8 branches. A smaller root buffer cut power but lengthened
the insertion delay past the 4.3 ns budget (t4). A 500 um trunk step took
four buffer stages out of every path, and feeding the five largest gates
from the trunk's end took the latest groups in by about 0.4 ns (t5).

The flow's own tree (t6 onwards) drives at most eight loads from each
buffer, so a gate of 64 registers needs eight leaves and no level. Equal
counts left one register of a cluster far from the rest and split whole
gates into leaves of one or two sinks (t6); halving by count splits only
the part with the outlier (t8). In t8 the fast corner's skew reached
0.307 ns: the flag delay's event gate has registers in three channels, and
its channel buffers, fed by one unrepeated run of up to 1,300 um of spine,
took 0.36 ns at the slow corner with a wire-bound edge that the fast corner
does not speed up. Repeating those runs (t10) brought the fast skew to
0.216 ns. Padding each leaf alone cost 2,900 pads in t10, because within a
large gate the leaves behind the channel buffers are later than the local
ones; a delay at each lowest-level buffer moves its leaves together (t11).

The review of the clock section (design review C1 to C3) found unrepeated
early runs, a sg13g2_buf_16 load on a clock gate, and level buffers with no
slew rule. Splitting slow level buffers and moving the copies towards their
loads lengthened the nets that fed them, to 510 ps of slew at a copy's
input (t13); sizing them up in place left 311 ps, at the first repeater of a
run from a gate to the spine (t14). The gate's run then enters the spine
through a buffer at the gate's height, so that no leg of it is longer than
the trunk's step (t15, and run r16). Its worst slew inside the tree is then
244 ps at the slow corner, at the input of a level buffer that a tap drives
with five others sized up for their own loads. The worst slew at a clock
pin of a register or gate is 90 ps at the slow corner with estimated
wires.

What was not checked
--------------------

The trials ran the clock-tree stage alone, with placement estimates; t8
and t11 also ran global routing, which showed the wires adding about
0.4 ns to the insertion delay, against 0.2 ns in r14, and 1,000 pads more
in the global-route balancing. Their power is the clock group of an
OpenSTA estimate, not sign-off's figure.
